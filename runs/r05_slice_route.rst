r05: vfu_slice to GDS and its first whole sign-off run
=====================================================

The partition was taken from its r04-2 floorplan to GDS with three changes
that r04 called for: the scan chains stitched after global placement, clock
gates whose registers spread over more than 30 um cloned (32 clones), and the
HB hold buffers freed for repair after the tree. RTL c09a09e, flow as at
commit cbc215c, 6 threads up to global route and 12 in detailed routing.

====================================== ============================================
stage                                  result
====================================== ============================================
placement                              10.6 min (global placement to detailed)
clock tree, repair                     14.0 min; +10.5 ps setup at SS, +8.8 ps hold at FF
hold buffers at the tree               46 (6,933 in r04-2)
global route                           17.8 min; 0 overflow, 19.9% of resources, +10.4 ps
detailed route                         96.7 min, 5 passes, 10,605 markers after the first, 0 at the end
antenna check                          0 violations (the kit's LEF has no antenna rules)
cells after routing                    50,547, 57.2% of the core, SLVT 2.5%, 3,341 hold buffers
====================================== ============================================

The tree's worst setup read -553.9 ps before repair, all at the scan flops'
``SE`` pins: ``scan_en`` reaches every flop, and the flow times it with the
scan controls free at the functional period. Repair buffered it in 50 steps.

First whole sign-off run (r05a), on the routed database before the ECO:

::

  SIGNOFF FAIL vfu_slice (not signed off): 10 passed; failed: gatesim, equiv,
  rtl, placement, macros, routing, antenna, drc, lvs, corners; open: structure,
  grid, power, ir, parasitics, slack, clocks, electrical, record

Every check in the failed list passed its own items and failed only because
its pending row had nothing left to hold (bench, coverage, mutants, gatesim,
equivalence, RTL match, crossings, routing, DRC, LVS, exceptions, constraints
and SDC all pass). The real misses were:

======================== ================================================================= ==========================================
check                    sign-off's line                                                   cause and fix
======================== ================================================================= ==========================================
parasitics, power, ir    32 of 51,099 nets without parasitics; ``instance                 the stitch named its port buffers after the
                         scan_out\[6\]_scan_buffer:A not found``                           port bit, and the brackets read as bus bits;
                                                                                           renamed by the ECO, named plainly since
grid                     176 supply pins on no net (spare cells)                           cells added after the grid; ECO joins them
structure                unread inputs ``op_sat``, ``scan_mode``                           listed with reasons under [[allow]]
slack                    hold -4.9 ps at FF, ``scan_in[0]`` to ``wr_data_q[6]/SI``          open
electrical               28 pins over the 320 ps slew limit, worst 335.5 ps at SS          open; repair keeps a 10% slew margin next
                         (collector)
clocks                   clock-pin slew 74.9 ps at TT (limit 60) at 12 ``rd_data`` flops   open; leaf driver too small for its wire
======================== ================================================================= ==========================================

Sign-off's figures for r05a: setup +26.6 ps at SS, hold -4.9 ps at FF, mean
clock arrival 262 ps at SS, clock skew 65.6 ps, skew at port registers 42.4
ps (within the bar), 50,963 placed cells, 266,000 um of wire, 0 DRC markers
outside the 16 rules that stock blocks break too (15,139 markers there, on 51
of 252 windows).

ECO. The first scripted ECO renamed the scan buffers, joined the supplies,
repaired hold and slew with extracted parasitics and upsized two clock leaf
drivers, then rerouted the 648 nets it touched. Its detailed routing showed
556,075 markers after 30% of the first pass and was stopped. The ECO that
was kept changes no geometry: it renames and joins supplies only, so the
hold, slew and clock-slew misses above stay open for the next pass.

The ECO was then run once more with the spare gates' dont-touch flag lifted
around ``global_connect``, since the first left their supply pins off their
nets and sign-off's IR check could not count their current (r05b). The run
kept as the partition's result is r05c, on the database after that ECO:

::

  SIGNOFF OPEN vfu_slice (not signed off): 25 passed; open: clocks,
  electrical; not applicable: frozen, antenna, rebuilt, levels, goals,
  faults, record

==================================== =================== =====================
figure (sign-off, r05c)              value               limit
==================================== =================== =====================
setup slack, func, SS                +26.6 ps            0
hold slack, func, FF and SS          +3.8 ps, +13.3 ps   0
mean clock arrival, SS, TT, FF       262, 196, 160 ps
clock skew, port-register skew       65.6 ps, 42.4 ps    port registers 58.8 ps
clock-pin slew at TT                 74.9 ps             60 ps (open)
signal slew at SS                    335.5 ps            320 ps (open)
placed cells, utilization            50,963, 57.7%       54,000
power on the sustained workload      41.4 mW (33.8 mW banks)
static IR drop                       0.83% (5.8 mV)      2.0% share of 3%
DRC, LVS, routing                    0 markers, pass     stock-block classes
bench, coverage, mutants             pass, 100%/100%, 100%
==================================== =================== =====================

The shift simulation of the final netlist (``tests/scan/run.sh``) passed: 8
chains of 654 and 655 flops flush at their lengths with the inversion their
parity gives. The picture after routing is vfu_slice_route.png, made by
flow/save_image.tcl and scaled to 600 pixels.
