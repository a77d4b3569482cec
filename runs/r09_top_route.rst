r09: vfu to GDS with the scan lockups in the RTL and the store head clocked late
==================================================================================

The top was run again from synthesis (RTL and flow b6d2302, 12 threads) on the
views of the routed r07 partition, with the changes that r08 called for:

- every register of the top is marked keep before synthesis
  (``flow/vfu/keep_registers.tcl``), so that registers holding equal values
  are no longer merged; 5,050 flops against 5,021 in r08, 20,740 cells
- the RTL runs each scan chain from ``scan_in[k]`` through the four slices
  with a lockup latch between two slices, and the stitch adds the top's flops
  after the last slice behind one more lockup latch
- the store head's leaf nets get clock buffers until the ``st_data`` flops sit
  within half a buffer delay of 35 ps after the registers' mean at SS
- a register alone on a net of tree buffers gets a buffer of its own (none
  was found on the root tree in this run)
- the slices' clock pins aim at an advance of 235 ps at SS (280 in r08)
- M7 straps every 5.4 um (10.8 um in r08)

================================ ==========================================================
stage                            result
================================ ==========================================================
synthesis, floorplan, placement  1.0, 1.4 and 8.3 min
clock tree, repair               10.5 min; slice advance 250.5 to 251.9 ps at SS after 3
                                 register delay buffers; store head: 91 clock buffers on 57
                                 leaf nets, the head registers +23.5 to +47.6 ps from the
                                 mean; memories -7.5 to +6.5 ps from it; after repair -39.2
                                 ps setup at SS (-114.0 in r08), -1.1 ps hold at FF
global route                     25.4 min; 0 overflow; setup -85.4 ps after repair (-176.4
                                 in r08), 587 hold buffers
detailed route                   73.3 min (beside the partition's ECO), 0 markers
final report, GDS                8.7 min; flow's extraction: setup +4.4 ps at SS, hold -20.6
                                 ps at SS and -12.5 ps at FF on 139 endpoints
================================ ==========================================================

The final stage ran from the routed database. The timing ECO joined the
chain while this run was routing (commit 461cb9b); for this run's final stage
the Makefile in the working tree held the earlier recipe until that stage had
started, so the top's ECO has not run on r09. A trial of it by hand (the
ORFS ``run`` target with ``flow/timing_eco.tcl``, 12 threads) split 108 slow
nets and put 252 delay cells on hold misses in three rounds, but left 61
``st_data`` data pins, whose setup slack in the flow's extraction was under
the 60 ps that the script asks of a pin before it takes a delay cell: the
hold paths from ``rd_staged`` and the setup paths from ``st_ready`` meet at
those pins. It was stopped in detailed routing once r10 had shown that the
ECO's closing extraction dropped the router's patches.

Sign-off ran in parts, for time, with the views, netlist and GDS of the r11
partition (the top's GDS merged again with r11's before DRC and LVS):

=============================== =============================================================
check                           r09
=============================== =============================================================
rtl, equiv                      pass (r09-logic); each failed only on its pending row, now
                                removed: the kept registers and the lockup latches in the
                                RTL closed both
bench, coverage, mutants        pass (r09-logic): lines 100% (732), branches 99.7% (374 of
                                375), mutants 30 of 30 and 20 of 20 in control
size, structure, crossings,     pass (r09-logic); 20,740 cells synthesized, 19,024 of them
placement, grid, routing        logic; 31,256 placed; the scan latches' allow entry matches
gatesim, corners, parasitics,   pass (r09a)
sdc, constrained, exceptions
slack                           setup +4.4 ps at SS (r08: -58.1 ps); hold -20.6 ps at SS
                                (13 endpoints), -14.0 ps at TT (23) and -12.5 ps at FF (137),
                                ``rd_staged`` into ``st_data`` and into the store ring
                                (r09a)
clocks                          skew at port registers 53.9 ps at SS (``st_data[376]``,
                                limit 58.8); clock-pin slew 109.3 ps at TT at
                                ``u_store_port/ring_q[1479]``, one pin (r09a)
electrical                      38 pins over 320 ps at SS, worst 376.2 ps (r09a)
power, ir                       pass (r09b): 188.0 mW on the sustained workload, each slice
                                at its own run's 41.45 mW; drop 0.69% on VDD and 0.71% on
                                VSS (1.11% and 1.06% in r08), worst in the top's strip
macros, lock, design            pass (r09-drc)
lvs                             pass (r09-drc), on the GDS merged with r11's
drc                             stopped unfinished at the session's end: with four jobs
                                beside the other runs it had written about 90 window
                                reports in 37 min (r08-drc: 331 windows with markers,
                                55.5 min)
levels                          pass (r09-levels): the partition's r11b is PASS; r09b
                                failed it only on the pending row, removed before r09-levels
=============================== =============================================================

In r09a the partition's own sign-off run was still going, so its report was
missing and the slices counted 0 W in the top's power and drop (r08 took
41.4 mW a slice from the partition's report); power and IR were therefore
run again once the partition's run had ended (r09b).

The clock-pin slew miss is a register left alone on a net of tree buffers
behind the store ring's clock gate, which the tree hook's check does not
reach. Flat timing (``scripts/flat_timing.sh`` on r09 and r11):

====================================== =================== ===================
item                                   SS                  FF
====================================== =================== ===================
setup into the slices                  -45.2 ps            not timed
hold into the slices                   +38.5 ps            -13.8 ps
setup out of the slices                +182.4 ps           not timed
hold out of the slices                 +71.1 ps            +37.7 ps
clock at u_slice0..3 from the top      336.4, 333.0,
                                       291.7, 292.0 ps
slice registers past their pin         234.8 to 236.5 ps
====================================== =================== ===================

The setup miss runs from a lockup latch between two slices, half a cycle
through the latch, into ``u_slice3``'s first scan flop, which matters only
in the functional mode's timing of a scan path. The hold miss runs from the
load port's ``wr_data`` into ``u_slice0``. Both come with the slices' clock
pins after routing: ``u_slice0`` and ``u_slice1`` get the edge about 43 ps
after ``u_slice2`` and ``u_slice3``, where the tree had all four within
1.4 ps, so the branch to the first two slices needs balancing on the routed
layout.

Scan shift simulation of the final top with the four r11 slices: 9 of 9
chains flush (3,240 and 3,245 flops, and 46), 7,002 shift cycles.
