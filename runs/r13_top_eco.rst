r13 and r14: the top's timing ECO again on r12's routed layout
===============================================================

r12's sign-off run left setup -13.5 ps at SS, hold -11.0 ps at SS, 75 pins
over the slew limit and two register clock pins over 60 ps at TT, all after
its timing ECO. The causes lay in the ECO: it had no setup step; it put hold
cells only at the data pin, where 17 ``st_data`` pins had no setup slack to
give; its slew split put one buffer at the centre of each group of loads, so
the operand nets that run to all four slices kept their long wire from the
driver; and it had no clock step. On r12's routed database, in the flow's
extraction, the operand nets already had 400 to 870 ps at the slice pins
(the global route's own estimate read 680 ps at one of them). The slew limits
that the flow's repair reads come from Liberty and the SDC: the slice's
views give its input pins no max_transition and the top's SDC sets none, so
nothing limited the slew at those pins until sign-off.

Both runs redo only the ECO stage and the final stage on r12's routed
database (RTL b6d2302, 12 threads, the r11 partition's views). The new ECO
steps are in ``flow/timing_eco.tcl`` and the top turns them on from its ECO
command line (``top_ECO_ARGS`` in the Makefile):

- setup: cells on the worst path into each endpoint under 5 ps of setup at SS
  go from LVT to SLVT (ASAP7's LVT and SLVT layouts differ only in the
  threshold layer, so no wire moves)
- clock: register clock pins over 58 ps at SS get a clock buffer among them
- hold: a data pin that lacks the setup slack for a delay cell gets it at the
  first pin back on its hold path that has the slack
- slew: nets over the target are rebuffered by ``repair_design`` on placement
  parasitics, with every other net held; a net that it leaves alone, or that
  a port drives (``scan_mode``), gets a chain of BUFx12f cells from its driver
  along its loads

The partition's ECO runs without these steps. Before each of the two commits
(76843af, c516409) the script was run with its default settings on the r11
partition's routed database up to detailed routing, and its DEF, guides and
report lines were compared with the previous script's: identical byte for
byte, and the report lines identical to r11's own ECO report. The
partition's ECO, final and view stamps were then renewed without running
those stages again.

r13 (flow 76843af)
------------------

================================ ==========================================================
step                             result
================================ ==========================================================
routed (r12)                     setup -13.6 ps and hold -8.9 ps at SS, hold -20.8 ps at FF
setup                            3 endpoints under 5 ps; 38 cells to SLVT; setup +6.3 ps
clock                            3 buffers for 5 register clock pins over 58 ps
                                 (``ring_q[282]`` and ``[290]``, ``rd_staged[309]``,
                                 ``wr_data[97]`` and ``[99]``)
hold                             301 delay cells in four rounds; the 17 ``st_data`` pins
                                 of r12 took theirs at the ``rd_staged`` input of the head's
                                 multiplexer
slew (after the hold cells)      128 nets over 272 ps: 268 buffers from ``repair_design``,
                                 a chain of 5 on ``scan_mode`` and 47 chain cells on 38 nets
                                 that it left alone
route                            1,019 nets changed, 32,204 routed again, 0 markers; about
                                 66 min, final stage 10 min
after the ECO (flow extraction)  setup +8.7 ps and hold +10.6 ps at SS, hold -8.5 ps at FF
final report                     31,907 cells, 4,664.9 um2, 2.9% SLVT
================================ ==========================================================

Sign-off of slack, electrical and clocks only (``signoff run signoff/vfu.toml
--only slack,electrical,clocks -j 4 --out build/signoff/vfu_r13_timing``):
setup +7.5 ps at SS and every setup item passes; hold -8.4 ps at FF
(``rd_staged[502]`` into ``ring_q[502]``, 3 endpoints); 2 pins over 320 ps at
SS (``u_gen_state/_1929_/A2`` 339.6 ps and ``_1926_/Y`` 331.4 ps, one net);
clocks: every item passes, so its pending row was stale.

The hold misses at FF came from the order of the steps: the hold cells were
placed while the slow nets still had their slow wires, and the chains then
sped those paths up (the miss runs through a chain cell on ``rd_staged[502]``'s
net), while the clock buffers' new nets had no parasitics when hold was read.
The slew misses are on a net that read 260.8 ps before the ECO, under the
272 ps target, and 339.6 ps after it was routed again.

r14 (flow c516409)
------------------

The slew step now runs before the hold cells, and hold is then read with the
nets that the ECO left as routed on a copy of the routed extraction (the
changed nets' sections left out) and the changed and new nets on placement
parasitics; with nothing changed that copy gives the routed figures exactly.
The top marks nets slow from 256 ps (80% of the limit).

================================ ==========================================================
step                             result
================================ ==========================================================
setup, clock                     as r13: 38 cells to SLVT (setup +6.3 ps), 3 clock buffers
slew (before the hold cells)     149 nets over 256 ps: 291 buffers from ``repair_design``,
                                 a chain of 5 on ``scan_mode`` and 72 chain cells on 59 nets
                                 that it left alone; then 152 changed nets on placement
                                 parasitics and the rest on the routed extraction: setup
                                 +14.0 ps and hold -8.9 ps at SS, hold -20.8 ps at FF
hold                             310 delay cells in four rounds, 18 of them back on the hold
                                 path; no pin left
route                            1,099 nets changed, 32,181 routed again, 0 markers; detailed
                                 routing 56.6 min, the stage about 65 min
after the ECO (flow extraction)  setup +18.1 ps and hold +8.1 ps at SS, hold -7.8 ps at FF
final report                     31,964 cells, 4,675.2 um2, 2.9% SLVT
================================ ==========================================================

In the flow's extraction after the ECO, two kinds of miss are left:

- hold at FF: -7.8 and -6.9 ps into ``u_load_port/wr_data[99]`` and ``[97]``,
  whose clock pins the clock step had buffered. Their new clock buffer's delay
  came to 35.3 ps at FF once routed (the wire from the leaf buffer about 50 um
  away), more than its placement parasitics gave when hold was read, so hold
  at those pins was not seen to miss. Also -1.7 to -0.5 ps from four
  ``wr_data`` registers into ``u_slice2``'s pins.
- slew: ``u_gen_state/_1829_/A2`` at 324.9 ps at SS, on a net that read
  239.3 ps before the ECO, under the 256 ps target. Nets that the ECO does
  not change are still routed again, and this one lost 85 ps of slew doing so.

Sign-off (``signoff run signoff/vfu.toml -j 12 --record``, one whole run, r14
with the r11 partition's views, netlist and GDS; 65 minutes, DRC
finishing last at 3,903 s): SIGNOFF OPEN, 27 checks pass and slack and electrical are
open under their pending rows.

======================= ============================================================
check                   r14
======================= ============================================================
slack                   setup +15.4 ps at SS; hold +8.1 ps at SS, +3.9 ps at TT and
                        -6.0 ps at FF (``first_q[99]`` into ``wr_data[99]``, and
                        ``wr_data[97]``: 2 endpoints)
electrical              1 pin over 320 ps at SS (``u_gen_state/_1829_/A2``, 324.9 ps),
                        7 at TT and 19 at FF on ``u_store_port/net8004`` behind its
                        chain cell (up to 338.3 ps at FF)
clocks                  16 of 16: port-register skew 55.1 ps at SS (``st_data[85]``),
                        clock-pin slew 49.8 ps at TT
DRC                     pass: 0 markers outside the 17 rules that stock blocks break
                        too, on 331 of the die's 1,653 windows
LVS, routing, IR        pass; IR 0.76% VSS and 0.69% VDD
power                   188.1 mW
others                  lock, design, bench, coverage, size, structure, parasitics,
                        corners, placement, crossings, equiv, rtl, gatesim, grid,
                        macros, exceptions, constrained, sdc, mutants, levels, goals
                        pass
======================= ============================================================

The store port's net ``u_store_port/net8004`` (62 loads, 379.9 ps before the
ECO) was one of the nets that ``repair_design`` left alone on placement
parasitics; its loads all lie within the chain's 60 um span of distance from
the driver, so it got a single BUFx12f beside the driver. It passes at SS and
misses at TT and FF, which the ECO does not read.

On the same layout: the shift simulation (``tests/scan/run.sh``) flushes 9
of 9 chains in 7,002 shift cycles; ``scripts/targets.sh`` passes, the IR
split included (top 0.76% VSS and 0.69% VDD, with the slice 1.86% and 1.07%
against 3%; SLVT 2.87% of the top's cells); flat timing
(``scripts/flat_timing.sh``, out ``build/targets/flat_r14``) fails on hold at
FF into the slices:

========================== ======================================================================
row                        r14 with r11
========================== ======================================================================
setup, SS                  +7.4 ps from ``ld_valid`` to ``u_load_port/second_q[357]``
setup into / out of slices +399.7 ps / +218.8 ps at SS
hold, SS                   +8.1 ps, ``rd_staged[440]`` into ``st_data[440]``
hold into slices           +67.6 ps at SS; -12.7 ps at FF, ``u_load_port/wr_data[360]`` into
                           ``u_slice2`` (r12: -0.4 ps), in func and shift mode
hold out of slices         +85.5 ps at SS, +28.9 ps at FF
slice clock pins           311.7, 308.3, 334.4 and 334.0 ps at SS; 216.9, 213.8, 242.1 and
                           241.7 ps at FF: the second pair 23 to 28 ps late (r12: 17 ps at SS)
========================== ======================================================================

Left for the next ECO: read slew at every corner and cap the loads of a
chain cell; read hold at pins behind a new clock buffer with a margin for its
unrouted wire, or place that buffer nearer its leaf; balance the slice pairs
again on the extracted wires.
