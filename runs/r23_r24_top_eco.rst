r23 and r24: both levels rebuilt, and the top's timing ECO off the store head's paths
=====================================================================================

The build folder was lost with the machine, so both levels were rebuilt from
the checkout with an empty build folder, at 12 threads (``make slice-route``
from 63e9524, then ``make top-route`` and the ECO stages from e3025d9 on),
starting 20:44 on 2026-12-22. The partition and the top through detailed
routing are the same runs as r20 and r21: every figure below that they share
came out the same, so the flow repeats on another machine at a fixed thread
count.

Rebuild
-------

================ =========== ==============================================
stage            wall time   result
================ =========== ==============================================
slice, to route  about 48    routed, slow: setup +8.0 ps; fast: hold -4.3 ps,
                 min         as r20 (detailed route 31.5 min)
slice ECO, final about 40    44 hold cells; after the ECO setup +26.2 ps at
and views        min         SS and hold +4.7 ps at FF, as r20
slice sign-off   25 min      SIGNOFF PASS, 28 checks, setup +26.24 ps, hold
(-j 3)                       +6.14 ps, 41.43 mW; runs/signoff.csv unchanged
revision B ECO   about 45    53 cells added, 5 spare flops renamed, 0 moved,
and views        min         117 nets changed, as r22
revision B sign- 27 min      SIGNOFF PASS, 29 checks, setup +23.88 ps, hold
off (-j 3)                   +6.15 ps
top, to route    about 45    routed, slow: setup -32.6 ps; fast: hold -10.0
                 min         ps, as r21 (detailed route 26.1 min)
================ =========== ==============================================

``tests/scan/run.sh vfu_slice`` flushes 8 of 8 chains on both revisions'
partitions (1,822 and 1,828 shift cycles).

r23: the new ECO steps, first try
---------------------------------

Three steps joined the top's timing ECO (e3025d9), after its slew repair and
before its hold cells: a port-skew step that moves the clock pin of a port
register standing too far from the port registers' mean to a leaf net whose
nearby registers arrive nearer it, a setup-recovery step that takes hold
buffers off the worst paths of endpoints under the setup margin, and hold
cells that read hold and setup again as each goes in. Output ports now also
count as loads in the resizer's slew repair.

The first run, with the port-skew step at 45 ps, found 190 of 1,621 port
registers beyond it (the store head up to +57 ps after the mean on purpose,
the load port's first registers to -49 ps), moved 162 clock pins, emptied
and removed the leaf buffer ``clkbuf_leaf_23_clk_regs``, and stopped::

  [WARNING STA-0349] instance '_b09be41fab550000_p_Instance ...' not found.
  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

``remove_buffers`` passes its whole argument to ``get_cells`` as one name,
finds nothing and then removes every buffer; under the incremental global
route that stops with GRT-0703. A scratch run on the routed top showed
GRT-0703 for three hold buffers removed by name under the incremental route,
and none when the route was ended before and started again after.

The second run (r23) moved only the registers beyond 57 ps, one of them::

  port skew: 1621 registers of clk on port paths, mean 590.5 ps at SS, 1 more than 57 ps from it
  port skew: u_load_port/second_q\[386\]$_DFFE_PP_/CLK from far_register_clock_net15675 (+126.9 ps)
    to clknet_leaf_66_clk_regs, whose 1 register pins within 15 um arrive at +5.6 ps
  setup recovery: 3 endpoints under 5 ps, 6 hold buffers on their worst paths, 6 removed
  hold round 1: 426 pins under 15 ps (25 ps at blocks), 426 delay cells
  after the ECO, slow: worst setup -112.8 ps, worst hold 19.8 ps, setup TNS -1616.9 ps
  after the ECO, fast: worst setup 180.9 ps, worst hold -9.1 ps, setup TNS 0.0 ps

Its worst path after the ECO ran from ``st_ready`` through the enable tree
into ``st_data[473]``, through ``eco_hold_cell_624`` (55 ps) on the AO21
that joins the enable and the ring's data, global route's ``hold17567``
(HB4, 111 ps) at the data pin and ``eco_hold_cell_539`` (63 ps) after it.
The hold step logs only the cells that it moves back along the path, so
539 went in at the data pin where the step read at least 60 ps of setup,
and 624 one gate back, where it read 50.8 ps at the pin::

  hold: u_store_port/st_data\[473\]$_DFFE_PP_/D, 12.8 ps hold, 50.8 ps setup: delay cell at u_store_port/_07531_/B2

So the ECO read over 100 ps more setup on that path than the routed result
had. The nets that its cells change are timed on the routed extraction of
their old pins, or on none, until the final extraction, and the margin of
60 ps does not cover that. Setup recovery at 5 ps found only three
endpoints, and none of their hold buffers stood on the ``st_ready`` paths.

r24: hold at the head off st_ready's paths
------------------------------------------

A fourth step (b0700b2, flow/vfu/eco_head_hold.tcl) meets hold at the 512
head data pins before the ECO's own hold cells, putting each delay cell on
the first pin back along the hold path that ``st_ready`` does not reach
(from ``get_fanout -from st_ready``) and that keeps 60 ps of setup. Setup
recovery now reads endpoints under 60 ps, and ``remove_buffers`` gets the
names one by one, outside the incremental route, with a count check. From
the ECO's report::

  setup recovery: 73 endpoints under 60 ps, 8 hold buffers on their worst paths, 8 removed
  after the setup recovery, slow: worst setup -17.6 ps, worst hold -50.1 ps, setup TNS -23.6 ps
  head hold round 1: 169 head data pins under 15 ps, 169 delay cells off st_ready's paths
  head hold round 4: 15 head data pins under 15 ps, 15 delay cells off st_ready's paths
  hold round 1: 264 pins under 15 ps (25 ps at blocks), 264 delay cells
  cells: 704 added, 23 resized, 0 moved
  after the ECO, slow: worst setup -19.8 ps, worst hold 20.2 ps, setup TNS -30.7 ps
  after the ECO, fast: worst setup 179.4 ps, worst hold -8.8 ps, setup TNS 0.0 ps

The flow's worst setup after the ECO, -19.8 ps, is from the lockup latch
``scan_top_lockup_6`` into ``u_apb/count_hold_q[3]``'s scan input, a path
that the flow times with ``scan_en`` free and sign-off's func mode does not
time; no ``st_ready`` path is among the flow's three worst. The hold miss,
-8.8 ps at FF, is from ``ld_data[386]`` into ``u_load_port/second_q[386]``
(and -1.0 ps into ``first_q[386]``), the register whose clock pin the
port-skew step moved: its new leaf net was timed on its routed extraction,
which does not contain the moved pin, and the likely result is that the
hold step read that register's hold on an early clock.

``signoff run signoff/vfu.toml -j 8 --record`` on r24 (34 min, beside
revision B's top)::

  SIGNOFF FAIL vfu (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

  fail setup/func/SS: -0.019755 ns (at least 0), scan_top_lockup_6/Q to u_apb/count_hold_q[3]$_DFF_P_/SI; 3 of 11671 endpoints miss, by 0.03067 ns in all
  fail hold/func/FF: -0.001666 ns (at least 0), ld_data[386] to u_load_port/second_q[386]$_DFFE_PP_/D; 1 of 11664 endpoints miss
  pass port_skew/func/SS/clk: 0.053569 ns (at most 0.0588), u_store_port/st_data[503]$_DFFE_PP_/CLK at 0.6449, mean 0.5913; 0 of 1629 port registers over
  fail pending/*: nothing fails under the pending row vfu:clocks: remove the row
  fail slew/func/SS: 1 pins over; worst scan_out[7] 0.7121 ns (at most 0.32)

The clocks class fails only on its stale pending row, which is now removed:
every port register stands within the limit at every corner, the store
head the furthest (53.6 ps at SS). The three setup misses are half-cycle
scan paths in func mode, from a lockup latch through about 250 ps of
wire-repair buffers (``wire15423`` to ``wire15427``) to the top's first
flop of chains 6 and 7, and from the lockup latch ``_21_`` into
``u_slice3``. A lockup latch beside the flop that it feeds would give those
paths the latch's open phase; it is not done. The slew miss is the same
unbuffered wire as in r21: the ECO now reads output ports, but
``repair_design`` left the net as it was and the ECO's own buffer chains
serve only cell loads.

``scripts/flat_timing.sh`` on r24 with r20: setup +17.7 ps at SS, every
path across the slice boundary passes (setup +278.2 ps into and +234.8 ps
out of the slices at SS, hold +34.2 ps into and +19.8 ps out of them at
FF), and hold fails at FF into ``second_q[386]`` (-7.3 ps in func mode,
-0.8 ps in shift mode). ``tests/scan/run.sh vfu`` flushes 9 of 9 chains
(7,002 shift cycles) and ``scripts/targets.sh`` passes every target (SLVT
2.31% of the whole unit, static IR drop summed over both levels 1.24% on
VDD and 1.44% on VSS, channels 11.982 um, keep-out clean at both levels).

Revision B's top
----------------

Revision B's top is r24's layout with revision B's partition: ``make
top-sat-views`` wrote the top's Liberty views with revision B's partition
views, and ``make top-sat-gds`` streamed the top's GDS again with revision
B's partition. ``signoff run signoff/vfu_eco.toml -j 14 --record`` (29
min)::

  SIGNOFF OPEN vfu_eco (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its misses are revision A's, on the same paths and with the same figures
(setup -19.8 ps at SS, 29.6 ps in all, hold -1.7 ps at FF, ``scan_out[7]``
at 712.1 ps). The first run of this configuration, with a ``[frozen]``
table whose start was revision A's top database, stopped on
``frozen.start is the final layout itself``, and a copy of the database
gave the same error; since revision B leaves the top's layout as it is, the
configuration now has no ``[frozen]`` table. ``tests/scan/run.sh vfu`` with
revision B's partition flushes 9 of 9 chains (7,026 shift cycles, chain 3
grown from 3,245 to 3,257 flops). Flat timing on revision B gives revision
A's figures (hold -7.3 ps at FF in func mode and -0.6 ps in shift mode into
``second_q[386]``, every path across the slice boundary passing), and
``scripts/targets.sh`` passes every target on revision B. ``make handoff``
wrote both revisions' views.

Figures
-------

=============================== ================ ================ ================
figure                          r21              r23 (ECO's own)  r24
=============================== ================ ================ ================
setup at SS                     -110.0 ps        -112.8 ps        -19.8 ps (scan
                                (``st_ready``)   (``st_ready``)   inputs from
                                                                  lockup latches)
worst ``st_ready`` path         -110.0 ps        -112.8 ps        met
hold at FF                      +10.1 ps         -9.1 ps          -1.7 ps
                                                                  (``second_q
                                                                  [386]``)
port-register skew at SS        126.5 ps         not read         53.6 ps
signal slew                     712.1 ps, 4 pins not read         712.1 ps, 1 pin
cells added by the ECO          648              657              704
placed cells                    34,655           n/a              34,702
=============================== ================ ================ ================

Not run or not checked
----------------------

- r23 was not signed off; its figures are the ECO's own, after its final
  extraction.
- ``make signoff`` was not run as one command: the stages, the four
  sign-off runs (``-j 3`` for the partitions, ``-j 8`` and ``-j 14`` for
  the tops) and the project's scripts ran one by one on the same databases.
- The slack at revision B's ``op_sat`` pins was not read out of the top's
  sign-off; the check found no miss there.
- The lockup-latch paths, the hold miss into ``second_q[386]`` and
  ``scan_out[7]``'s slew were not fixed: each needs another ECO run and
  sign-off, which did not fit in the session.
