r18: the top routed, its first incremental timing ECO, and sign-off
===================================================================

r18 is the top of flow 13ebfb2 on RTL d1b386d and r15's partition views
(runs/r17_top_route.rst gives its placement, tree and global route). Its
detailed routing ran again from the tree's database, since the last session
had stopped it, and its timing ECO is the first that routes only the nets
that it changes (e2c9330). Routing ran with 12 threads, the ECO and final
stage with 7, beside the partition's r19 run with 8.

Routing
-------

The global route ran again (20.8 min, 0 overflow, the same result as
before) and detailed routing took 77.9 min with 0 violations (r17: 54 min
alone on the machine), with a peak of 18.1 GB.

The incremental timing ECO
--------------------------

Up to r17 the timing ECO took every net's wires away and routed the level
again along its guides, because the router had not been able to route the
changed nets among kept wires. On the partition's r07 layout, with only the
changed nets' wires removed, its first pass had 578,953 markers at 40%. The
cause is in the ECO itself. It extracted the routed layout in the session
that then routed, and ``extract_parasitics`` rewrites every wire that it
reads. On r17's routed top, read before and after an extraction in one
session:

=================================== ============ ===========
wire encoding (dbWireDecoder)       before       after
=================================== ============ ===========
operations                          1,939,637    854,649
rectangles (the router's patches)   48,893       0
=================================== ============ ===========

Every kept net had therefore lost its patches, and the router found faults
wherever it looked. The same loss is why the database has been written
before the ECO's final extraction since r10.

The ECO now extracts the routed layout in an OpenROAD session of its own
(flow/extract_routed.tcl) and reads the SPEF. Only the nets whose pins
changed or whose cells moved lose their wires, and a net on whose pin the
router stops with DRT-1231 would lose its wires too before the route runs
again. ``ECO_FULL_REROUTE=1`` keeps the old behaviour.

A trial on r17's routed top, with 2 threads beside r18's routing, changed
2,329 nets and had 119 violations at 10% of the first pass and 1,651 at 20%
(r17's full route: 364 and 1,448). It was stopped there to free the cores.

r18's first ECO attempt (7 threads) changed 842 nets and added 436 cells
(0 resized, 0 moved). Its router's first pass ended with 5,502 violations
(r18's full route: 10,332), its second with 621, and in its third it
stopped after 72 minutes::

  [ERROR DRT-1231] Pin u_load_port/wr_data\[124\]$_DFF_P_/SI does not have access point
  Error: timing_eco.tcl, 606 DRT-1231

The pin's net (``u_load_port/_01929_``, the scan path from
``wr_data[121]``) was not among the changed ones. The script was meant to
give such a net up and route again, but the Tcl error carries only the
message ID, so it found no pin and stopped. The script now keeps the
route's log lines (``utl::teeStringBegin``) and reads the pins from them
(7f9157f). The ECO was started again with 14 threads, with the partition's
run held (SIGSTOP) meanwhile.

The second attempt stopped on the same pin at the start of the router's
third pass. Its net then lost its wires and the route ran again from the
beginning, and that route no longer converged::

  pass   0      1      2    3    4    5 to 63
  left   5,996  1,115  903  501  494  494

  [ERROR FLW-0942] the ECO's routing left 494 markers

Of the 494 markers, 293 are between a net that the ECO made and a kept net,
and the rest between two old nets, one of them rerouted because its pins
had changed. By kind they are 157 cut-spacing-table, 155 metal-spacing,
83 shorts, 78 end-of-line keep-out, 19 end-of-line spacing and 2 cut
shorts, 180 of them on M2 and 138 on V5. The router did not move the kept
wires that the new ones ran into in 60 passes.

Both attempts at routing only the changed nets therefore failed, and the
ECO keeps the full reroute by default (``ECO_INCREMENTAL_ROUTE=1`` gives the
incremental one). What was learnt stays in the script: the routed layout is
extracted in a session of its own, so no wire loses its patches, and a net
that the router stops on with DRT-1231 is given up and routed again. A third
attempt would give up the kept nets that the markers name and route once
more, which costs a whole pass of the router each time (45 minutes at the
top with 14 threads).

r18 therefore has no timing ECO and no final database in this session. Its
routed database (before the ECO) was judged by sign-off's timing checks
alone, with ``-D stage=5_route``.

Sign-off timing on the routed layout
------------------------------------

``signoff run signoff/vfu.toml -D stage=5_route --only
parasitics,corners,slack,clocks,electrical -j 6`` (14 minutes) read r18's
routed database before any ECO. The store head now stays inside the
port-skew limit, and the register furthest from the mean is an early one in
the load port::

  port_skew/func/SS/clk  pass  0.058463 ns (at most 0.0588), u_load_port/wr_data[157]$_DFF_P_/CLK
                               at 0.4946, mean 0.5531; 0 of 1629 port registers over
  port_skew/func/TT/clk  pass  0.041776 ns (at most 0.0588), u_load_port/first_q[109]$_DFF_P_/CLK
  port_skew/func/FF/clk  pass  0.03788 ns (at most 0.0588), u_load_port/first_q[109]$_DFF_P_/CLK
  slew/func/TT           fail  79.339 ps (at most 60), _23_/CLK; 2 of 5082 pins over
  hold/func/SS           fail  -0.013744 ns, u_load_port/wr_data[497]$_DFF_P_/QN to
                               u_store_port/credit_q[2]$_SDFFE_PN1P_/SI; 1 of 11664 endpoints miss

================================== ================ =====================
figure                             r17, sign-off    r18, routed, no ECO
================================== ================ =====================
port-register skew, SS             71.1 ps (fail)   58.5 ps (pass)
port-register skew, TT             59.9 ps (fail)   41.8 ps
setup, SS                          +3.9 ps          +20.4 ps
hold, FF                           -5.7 ps (head)   -9.4 ps (a scan input)
hold misses into the head          2                0
clock-pin slew, TT                 50.2 ps          79.3 ps (2 pins)
signal slew over 320 ps, SS        3 pins           41 pins
================================== ================ =====================

r17's figures are after its timing ECO, and r18's before one. r18's
misses are those that the ECO is there for: one scan input's hold, two
register clock pins (the ECO's clock step buffered three leaves in both
attempts), and slew on ``scan_mode`` into the slices (up to 1,174 ps, which
the ECO's chain along its loads repairs) and on nets that the ECO's slew
step reads. None of r17's misses on the head is left, so r18's approach
holds: the two levels of gates beside each head register and the enable
trees let the head be clocked 10 ps after the mean instead of 35.

The head's clock, stage by stage
--------------------------------

A script of its own in a scratch folder read the clock arrival at SS of
every register on a ``clk`` port path (1,624 of them) on each database,
against their mean. The first two rows time the tree on estimated wires,
the last on the routed extraction.

================================== ================= =============================
database (parasitics)              mean arrival      head, from the mean
================================== ================= =============================
tree (placement estimate)          765.8 ps          +26.1 to +66.4 ps
global route (route estimate)      686.4 ps          +15.8 to +32.8 ps
detailed route (extracted)         591.3 ps          +13.6 to +48.0 ps
sign-off on the routed layout      553.1 ps          worst port register -58.5 ps
================================== ================= =============================

The head gains about 15 ps of spread from global route to the extracted
wires, where r17 gained 26 ps from the tree to sign-off. The limit is now
set by the load port's early registers as much as by the head, so r18 has
0.3 ps of the 58.8 ps left at SS before its ECO.

Open after this session
-----------------------

- r18's timing ECO with the full reroute, its final stage and a whole
  sign-off run, to see whether the ECO's clock buffers and hold cells keep
  the port skew within 58.8 ps.
- The top is then laid out again on r19's partition, whose RTL has the
  clock-gate wrapper (the last planned top run).
