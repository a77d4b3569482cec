r08: vfu again to GDS on the r07 partition
==========================================

The top was run again from synthesis (RTL c09a09e, flow c3d49b3, 12 threads)
on the views of the routed r07 partition, with the changes that r06 called
for:

- the store head (``st_data``) and the load port's two holding registers
  keep their enables as muxes instead of clock gates, since their enables come
  from ``st_ready`` and ``ld_valid`` late in the cycle (synthesis: 11 clock
  gates, 20,612 cells)
- the slices' clock pins aim at an advance of 280 ps at SS (324 ps in r06)
- clock gates and buffers that drive clock pins are upsized to 55 ps at SS
- M5 straps of the core grid every 2.7 um (5.4 um in r06) against the IR
  drop, hold margin 20 ps and slew margin 10% in repair

================================ ==========================================================
stage                            result
================================ ==========================================================
synthesis, floorplan, placement  0.7, 0.3 and 7.2 min
clock tree, repair               16.5 min; 7 drivers upsized, two still over 55 ps (180.6 and
                                 134.6 ps); -114.0 ps setup at SS, -8.6 ps hold at FF
slice advance after the tree     289.3 to 290.7 ps at SS after 5 register delay buffers
memories against the registers   -4.7, -1.7 and +2.3 ps (-48.5 to -23.0 in r06)
global route                     37.6 min; 0 overflow; setup -176.4 ps after repair (999
                                 endpoints), 1,688 hold buffers
detailed route                   59.0 min, 0 markers at the end
final report, GDS                9.2 and 9 min; setup -47.3 ps at SS, hold -21.6 ps at FF
================================ ==========================================================

Setup. With its gate gone, ``st_ready`` selects 512 muxes in front of the
``st_data`` flops, whose clocks arrived 92 ps before the registers' mean that
the port budget counts from (after the tree):

::

  Startpoint: st_ready (input port clocked by clk)
  Endpoint: u_store_port/st_data[373]$_DFF_P_
                        590.0 1262.1 v input external delay
     1    8.1  115.2   41.7 1790.9 ^ u_store_port/_08232_/Y (OAI22x1_ASAP7_75t_SL)
                      580.4 1756.4   clock network delay (propagated)
                            -114.0   slack (VIOLATED)

The worst miss at sign-off is -58.1 ps on 489 endpoints (r06: -67.2 ps on the
gate alone), so the change did not close the path: a gate clocked ahead of
its subtree and a 512-way select both miss. A next pass needs the head's
enable from a register, or gate clones placed at the leaves with the
enable's fanout kept small.

Sign-off r08a: every check but ``drc``, whole otherwise, both modes (DRC ran
beside it as r08-drc, with its own folder, to save time):

=============================== =============================================================
check                           r08a
=============================== =============================================================
lock, design, bench, coverage   pass
size, structure, crossings      pass
placement, grid, power, lvs     pass
corners, parasitics, sdc        pass
constrained, exceptions         pass
gatesim                         pass (the final top with four r07 slices)
macros                          pass; failed only on its pending row, now removed (the top
                                is laid out on the final views)
clocks                          clock-pin slew 118.4 ps at TT at ``u_core_reset/stage1_q``, one
                                pin; skew at port registers passes (66.3 ps in r06)
slack                           setup -58.1 ps at SS (489 endpoints); hold -17.2 ps at FF on
                                141 store-ring endpoints, ``rd_staged`` to ``ring_q``
electrical                      43 pins over 320 ps at SS, worst 379.7 ps
ir                              1.06% on VSS and 1.11% on VDD against the top's 1.0% share
                                (1.33% and 1.20% in r06b), worst over ``u_slice1`` and
                                ``u_slice2``, where the slices draw from the M7 straps
rtl, equiv                      could not run: the new [[inserted]] entry for
                                ``u_slice*/scan_in*`` matches no port; taken out and run
                                again as r08-logic
=============================== =============================================================

Its verdict, with DRC left to its own run:

::

  SIGNOFF FAIL vfu (not signed off): 20 passed; failed: macros; open: equiv,
  rtl, ir, slack, clocks, electrical, levels; not applicable: antenna,
  faults, record; not run: frozen, drc, rebuilt

r08-drc (``--only drc``, own folder, 55.5 min) passes: no marker outside the
17 rules that stock blocks break too (134,247 markers there), on 331 of the
die's 1,653 windows.

``levels`` stays open while the partition's r07b is OPEN. Routing and mutants
pass as well. Placed cells 34,215, cell area 4,896.6 um2, 520,041 um of wire,
power 187.5 mW on the sustained workload with four slices.

r08-logic (``--only rtl,equiv``, own folder): equivalence with the
synthesized netlist differs only at the 32 slice scan inputs that the lockup
latches drive. The RTL comparison still finds 4,204 of 5,016 registers and 630
of 1,564 macro inputs differing, and its list of unproved points gives the
cause for the first time: registers that synthesis merged because they hold
equal values have no partner, namely the context bits that ``op_rd_addr``
repeats in each of its four bytes, ``op_fire`` with ``last_fire_q``, and the
first stage of the scoreboard's result pipelines (``result_valid_q[0]``,
``result_bank_q[0]``, ``result_word_q[0]``). What they feed then differs. A
run that listed them under [[retimed]] (r08-rtl) still found 4,179 registers
differing, with the load port's ``first_q`` now unmatched too, so the entry
was not kept.

The hold misses lie between registers behind different clock gates of the
store port: at FF, ``rd_staged[474]`` is clocked at 362.6 ps and
``ring_q[474]`` at 445.1 ps, 82.5 ps later, behind a deeper gated subtree.
The flow's hold repair (margin 20 ps) left 17.2 ps of that after routing; the
gated subtrees need balancing at the tree.

Scan shift simulation of the final top with four slices: 9 of 9 chains flush
(3,236 to 3,241 flops through the slices, and 46), 6,994 shift cycles.

Flat timing (``scripts/flat_timing.sh`` on the flow's netlists and
parasitics of r07 and r08):

====================================== =================== ===================
item                                   SS                  FF
====================================== =================== ===================
setup, worst                           -28.5 ps            (not judged)
hold, worst                            -10.6 ps            -28.3 ps
setup into and out of the slices       +52.3 ps, +202.9 ps
hold into and out of the slices        +127.3 ps, +53.3 ps +32.5 ps, +30.0 ps
top registers, mean clock arrival      580.0 ps            371.3 ps
slice registers, mean                  523.3 to 534.7 ps   342.4 to 352.0 ps
slice registers past their pin         233.9 to 237.5 ps   141.0 to 142.8 ps
all levels, spread                     134.8 ps            94.7 ps
====================================== =================== ===================

Every boundary path passes. The worst setup is ``port_op_q`` into the load
port's ``first_q`` muxes, and the hold misses are ``scan_in`` port paths. The
slices' registers still run 45 to 57 ps ahead of the top's: the advance held
at about 287 ps from the tree to the routed layout, where r06 lost 34 ps, and
the routed partition's registers sit 234 to 238 ps past its pin, not 246. A
next pass should aim the advance at the routed partition's figure alone.

Targets (``scripts/targets.sh`` on r07 and r08): the slice's hole now covers
the monitor keep-out (``slice_hole`` passes), channels 11.982 um, aspect 1.300
and 0.500, SLVT 1.83% of the slice's cells, 2.43% of the top's and 1.92% of
the unit's. The IR split fails on the top's share only (1.06% and 1.11%
against 1.0%; with the slice's 1.09% and 0.38% the rails sum to 2.15% and
1.49%). ``keep_out_wires`` is reported as failed at both levels, since the
routed wires' shapes cannot be read from this OpenROAD's Tcl.
