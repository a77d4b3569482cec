r20: the partition with its clock gates, to GDS on a new machine
================================================================

r20 builds the partition from RTL 792d280 (the clock gates behind
``vfu_clock_gate``) with the flow of r19, on a machine with 15 cores and
48 GB, 12 threads pinned (36c9141). The build folder of r19 was lost with its
machine, and a first start of r20 on the same RTL and flow was lost with the
next one before its detailed routing ended, so this run starts from an empty
build folder (``make slice-views``, started 14:54 on 2026-12-22).

Stages
------

Every figure through detailed routing repeats r19's exactly (r19 ran with 8
threads): synthesis 44,734 cells, 5,459.8 um2, 5,227 flops and 70 clock gates;
global route 0 overflow, 41 repair buffers, 121 hold buffers, 349,836 um of
global wire; detailed routing 0 violations and 267,335 um of wire.

================ ============== ====================================================
stage            wall time      result
================ ============== ====================================================
synthesis        1.2 min        as r19
floorplan        0.7 min        131.922 x 171.450 um, as the specification's Freeze
                                section gives
placement        3.0 min        global placement 2.0 min
clock tree       4.8 min        setup +9.8 ps and hold +17.8 ps at SS, hold +8.8 ps
                                at FF after the tree's repair (as r19); the
                                registers' mean clock arrival at SS on placement
                                parasitics is 327.5 ps (5,338 sequential cells,
                                190.7 to 393.9 ps)
global route     3.1 min        0 overflow, 31.2% of M2 and 34.9% of M3 used
detailed route   31.3 min       0 violations; read by the timing ECO on the
                                extracted wires: setup +8.0 ps and hold +12.7 ps at
                                SS, hold -4.3 ps at FF (as r19)
================ ============== ====================================================

The top's tree aims the slices' clock pins 235 ps ahead of its registers
(flow/vfu/config.mk), from the partition's mean register arrival of 324 ps
at SS measured after the tree on an earlier partition. r20's mean reads
327.5 ps, 3.5 ps later, so the setting stays.

The timing ECO's incremental route
----------------------------------

The timing ECO was first started routing only the nets that it changes
(flow/timing_eco.tcl with ECO_INCREMENTAL_ROUTE=1, 5a66e05). It added 37
and then 7 delay cells for hold at FF (44 cells, 0 resized, 0 moved) and
changed 57 nets, whose wires the global route's incremental end had
already removed ("0 lost their wires here"). The router then read::

  pass 0   797 violations (metal spacing 292 on M1 and 452 on M2, shorts 13
           on M2 and 8 on M3, the rest end-of-line and recheck), 6.3 min
  pass 1   744
  pass 2   743 at 70% of the pass, when the run was stopped

To find where the markers come from, the router was run on r20's routed
database with nothing changed (fillers removed, as in the ECO, 3 threads)::

  [INFO DRT-0199]   Number of violations = 743.
  Viol/Layer          M1     M2
  Metal Spacing      292    451

So the 743 markers at which the ECO's route stayed are there before any
change: the router, reading the layout that it had finished with 0
violations, finds them again in its first pass and cannot clear them among
the kept wires. They come from routing the layout again, not from the ECO's
cells or nets, which is why r18's top (494 markers) and r07's partition
failed alike. The rip-up rounds that eco_route now has (the nets named at
the markers lose their wires, at most three rounds) were not run on the
partition: each costs several of the router's passes at six minutes each.
The timing ECO and revision B's layout ECO therefore keep the full reroute
by default (e836e94, 0f38cf8). Sign-off's DRC deck has passed every routed
partition since r05, so whether these 743 markers are real rule breaks or
artefacts of reading the routed layout back was not settled.

A second pass of the router on the unchanged layout stood at 743 markers at
half of it when it was stopped.

The full reroute
----------------

The ECO was started again with the full reroute at 16:01 and ended at
16:33 (its router 32.5 min on 12 threads, peak 20.3 GB), from its report::

  routed, slow: worst setup 8.0 ps, worst hold 12.7 ps, setup TNS 0.0 ps
  routed, fast: worst setup 265.8 ps, worst hold -4.3 ps, setup TNS 0.0 ps
  hold: 44 delay cells
  cells: 44 added, 0 resized, 0 moved
  route: full reroute, 57 nets changed, 51449 lost their wires here
  after the ECO, slow: worst setup 26.2 ps, worst hold 13.2 ps, setup TNS 0.0 ps
  after the ECO, fast: worst setup 289.2 ps, worst hold 4.7 ps, setup TNS 0.0 ps

The final stage (GDS and the routed picture, runs/vfu_slice_route_r20.png)
took 3 min and the views of the three corners, one corner a run, 2 min.

Sign-off
--------

``signoff run signoff/vfu_slice.toml -j 3 --record`` (25 min, beside the
top's r21 and revision B's layout ECO)::

  SIGNOFF PASS vfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ============== ==============
figure                              r15            r20
=================================== ============== ==============
setup at SS                         +21.3 ps       +26.2 ps
hold at FF, TT and SS               +3.5 ps (FF)   +6.1, +9.7 and +13.2 ps
signal slew, worst pin              301.8 ps       279.6 ps (SS, place7755/A)
clock-pin slew at TT                42.8 ps        41.0 ps
port-register skew at SS            33.1 ps        31.4 ps
static IR drop, VDD and VSS         0.38%, 1.09%   0.55%, 0.65%
power, sustained workload           41.4 mW        41.4 mW
placed cells                        51,527         51,368
router violations, DRC              0, pass        0, pass
mutants, control mutants            30 of 30,      30 of 30,
                                    20 of 20       19 of 20
=================================== ============== ==============

The one control survivor is mutant 105, ``u_ctrl.drain[1]`` stuck at 1 in
the chip enable of bank 1's memory, which no port can show (the saturation
ECO's document, which draws the same mutant, gives the reason); the control
bar is 70%.

``tests/scan/run.sh vfu_slice`` on r20's final database: 8 of 8 chains
flush (654 and 655 flops, 1,822 shift cycles), SCAN PASS.
