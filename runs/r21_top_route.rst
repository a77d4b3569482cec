r21: the top on r20's partition, to GDS and sign-off
=====================================================

r21 is the top of the flow that r18 introduced (the store head and its
private gates held beside the east-edge port, the head clocked 10 ps after
the registers' mean by the tree hook, commit 13ebfb2 and later) on RTL
792d280, with r20's partition views, the last of the three attempts at the
store head that the plan allows (r16/r17, r18, r21). It ran with 12
threads (``make top-final``, started 16:39 on 2026-12-22), beside revision
B's layout ECO for most of its routing. The timing ECO ran with the full
reroute (e836e94).

Stages
------

================ ============== ====================================================
stage            wall time      result
================ ============== ====================================================
synthesis        0.5 min        20,756 cells, 2,905.4 um2, 5,054 flops, 11 clock
                                gates
placement        about 5 min    global placement 3.5 min
clock tree       7.1 min        the hook read the head's first register on each of
                                its 40 leaves at +0.3 to +30.9 ps from the mean and
                                added no buffer
global route     12.0 min       0 overflow, 694,246 um; after repair, setup -118.5
                                ps on scan inputs fed from lockup latches
                                (``u_apb/count_hold_q[3]/SI``), which sign-off's
                                func mode does not time; 659 hold buffers; slice
                                pins 400.8 to 409.4 ps at SS, the pairs 2.2 ps apart
detailed route   33.2 min       0 violations, peak 19.1 GB
timing ECO       about 29 min   full reroute, 26.2 min in the router
final            about 6 min    34,635 cells, 4,820 hold buffers, 490 clock
                                buffers, 384 SLVT cells (1.1%)
================ ============== ====================================================

The timing ECO
--------------

Its report, on the routed layout's extraction::

  routed, slow: worst setup -32.6 ps, worst hold 9.3 ps, setup TNS -120.9 ps
  routed, fast: worst setup 181.4 ps, worst hold -10.0 ps, setup TNS 0.0 ps
  after the threshold swap, slow: worst setup -17.6 ps, worst hold 9.3 ps, setup TNS -23.6 ps
  clock: clknet_leaf_22_u_load_port\/stage_clk, 4 register clock pins over 58 ps, 1 buffer
  slew: 118 nets over 256 ps, 41 buffers from repair_design
  hold round 1: 423 pins under 15 ps (25 ps at blocks), 423 delay cells
  hold round 2: 66 pins under 15 ps (25 ps at blocks), 66 delay cells
  cells: 648 added, 23 resized, 0 moved
  route: full reroute, 1299 nets changed, 34667 lost their wires here
  after the ECO, slow: worst setup -102.6 ps, worst hold 32.2 ps, setup TNS -1467.9 ps
  after the ECO, fast: worst setup 180.7 ps, worst hold 10.6 ps, setup TNS 0.0 ps

Before the ECO the worst setup path ran from ``u_store_port/ring_read_q[1]``
through its fan-out tree (three buffers) and three of global route's hold
buffers (234 ps in all) into ``st_data[487]``: -32.6 ps at SS. The
threshold swap took it to -17.6 ps. The ECO's hold step then put delay cells
on the head's data pins to reach its 15 ps margin at FF, and, where a data
pin lacked setup slack, on the multiplexer's input: on the worst path after
the ECO, ``st_ready`` to ``st_data[479]``, two of its cells
(``eco_hold_cell_621`` and ``_542``, 117 ps) and one of global route's
(102 ps) stand in a path whose setup then misses by 102.6 ps. The step
checks setup slack at each pin on the routed extraction before it inserts a
cell, but the cells of later rounds and of other pins add to the same paths.

Where the head's clock stands
-----------------------------

``make top-head-clock`` (flow/vfu/head_clock.tcl) reads the clock arrival at
SS of the 512 head registers against the mean of the top's registers (5,032,
clock gates and blocks left out), each arrival midway between early and late,
with the tree hooks' own procedures (flow/vfu/cts_procs.tcl), at each stage
with the parasitics that the flow has there::

  4_cts (placement estimates): mean 774.1 ps; head -17.6 to +37.7 ps from it, mean +12.8 ps
  5_1_grt (global-route estimates): mean 681.0 ps; head -5.9 to +38.8 ps from it, mean +13.1 ps
  5_route (extracted wires): mean 590.1 ps; head +13.1 to +57.3 ps from it, mean +30.6 ps
  6_final (extracted wires): mean 590.9 ps; head +13.0 to +58.9 ps from it, mean +32.6 ps

The head sits near the hook's aim of +10 ps through global routing, moves
about 17 ps later against the mean in detailed routing, and 2 ps more in the
ECO, which takes its latest register to the edge of the 58.8 ps limit. On the
final database the mean (590.9 ps) is within 0.5 ps of the one that
sign-off's port-skew check reads (591.4 ps), which found no head register
over the limit.

Sign-off
--------

``signoff run signoff/vfu.toml -j 12 --record`` (24 min)::

  SIGNOFF OPEN vfu (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

  fail setup/func/SS: -0.11004 ns (at least 0), st_ready to u_store_port/st_data[479]$_DFFE_PP_/D; 39 of 11671 endpoints miss, by 1.727 ns in all
  fail port_skew/func/SS/clk: 0.12654 ns (at most 0.0588), u_load_port/second_q[386]$_DFFE_PP_/CLK at 0.7179, mean 0.5914; 1 of 1629 port registers over
  fail slew/func/SS: 4 pins over; worst scan_out[7] 0.7121 ns (at most 0.32), u_store_port/ring_q[617]$_DFF_P_/D 0.3281 ns (at most 0.32)
  fail slew/func/TT: 1 pins over; worst scan_out[7] 0.7076 ns (at most 0.32)

=================================== ============== ============== ==============
figure                              r17            r18, no ECO    r21
=================================== ============== ============== ==============
setup at SS                         +3.9 ps        +20.4 ps       -110.0 ps (39
                                                                  endpoints,
                                                                  st_ready into
                                                                  the head)
hold at FF                          -5.7 ps (head) -9.4 ps        +10.1 ps
hold at SS and TT                   +19.6, +8.4 ps n/a            +32.2, +22.7 ps
port-register skew at SS            71.1 ps        58.5 ps        126.5 ps (one
                                    (413 regs)                    load-port
                                                                  register)
clock-pin slew at TT                50.2 ps        79.3 ps        48.3 ps
signal slew                         336.0 ps       n/a            712.1 ps
                                    (3 pins)                      (scan_out[7])
                                                                  and 328.1 ps
static IR drop, VDD and VSS         0.69%, 0.60%   n/a            0.69%, 0.79%
power, sustained workload           187.9 mW       n/a            187.8 mW
placed cells                        33,721         n/a            34,655
mutants, coverage                   all, 99.7%     n/a            30 of 30 and
                                                                  20 of 20,
                                                                  lines 100%,
                                                                  branches 99.7%
=================================== ============== ============== ==============

Hold at every corner, which r17 missed, now passes, and the head is no
longer the register furthest from the mean. What fails:

- setup: the hold cells that the ECO put on the head's paths, as above;
- clocks: ``u_load_port/second_q[386]`` is 126.5 ps after the port
  registers' mean at SS. Traced on the final database with its SPEF: its
  clock pin is on ``far_register_clock_net15675``, a net of the tree hook's
  own buffer for registers far out on their clock nets
  (flow/vfu/cts_post.tcl), and its clock latency at SS, 764.6 ps, is the
  largest of any register (the smallest is 316.6 ps). The hook's far-register
  buffer, not the ECO, makes it late;
- electrical: ``scan_out[7]`` is driven by ``wire3480`` (BUFx24), which the
  flow's wire repair placed at (262.9, 176.6) um, while the port sits on the
  west edge at (0, 177.4) um: the last 263 um of wire, with no buffer,
  give 712 ps. ``ring_q[617]/D`` reads 328.1 ps at SS.

``scripts/flat_timing.sh`` on r21 with r20, read flat: setup -101.1 ps at
SS from ``st_ready`` into ``st_data[479]``, the same miss; every path across
the slice boundary passes (setup +282.2 ps into and +237.1 ps out of the
slices at SS, hold +36.1 ps into and +18.4 ps out of them at FF), and hold
at FF passes (+2.1 ps, inside a slice), so the slices' clock advance of
235 ps still serves the new partition. The other checks of the project on
r20 and r21: ``tests/scan/run.sh vfu``
flushes 9 of 9 chains (3,240 and 3,245 flops through four slices, and 46;
7,002 shift cycles), and ``scripts/targets.sh`` passes every target (SLVT
2.31% of the whole unit, static IR drop summed over both levels 1.24% on
VDD and 1.44% on VSS, channels 11.982 um, keep-out clean at both levels).

Judgement of the three attempts
-------------------------------

r17 (head clocked 35 ps late) failed the port skew on the head and hold
into it; r18 (head and its gates held at the port, 10 ps late) passed both
before its ECO but never completed one; r21, the same approach as r18,
passes hold and keeps the head inside the skew limit after a whole ECO, but
its ECO's hold cells break setup from ``st_ready`` by 110 ps. The best
setup figure of the three after a whole ECO is r17's +3.9 ps, and the best
hold figure r21's +10.1 ps at FF. The head's setup and hold paths meet at the
same data pins, and the hold margin of 15 ps at FF (chosen after r14's
sign-off read hold 11 ps worse than the ECO) leaves the ECO no room there.
