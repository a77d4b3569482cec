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
(e638f5d). The ECO was started again with 14 threads, with the partition's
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
