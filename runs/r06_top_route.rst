r06: vfu to GDS and its first whole sign-off run
================================================

The top was taken from synthesis (c09a09e) to GDS on the views of the routed
partition of r05, one corner a session. Its floorplan was redone first: at
the top's global route, pin access stopped on ``u_slice1..3/clk``
(DRT-0073), because the slices' M5 pins sat 18 nm off the top's M5 tracks,
and the memories' rows were on the 0.27 um site grid but not on the 48 nm M4
tracks of their pins. The slices now stand 143.904 um apart (channels 11.982
um) and the memories on 2.16 um rows.

Clock tree. The slices' and memories' clock pins are taken off before the
tree. The slices get a branch of their own from the trunk's first split, and
delay buffers at the split make the top's registers trail the slices' pins by
the slices' own insertion delay (324 ps at SS, the partition's mean register
arrival at its tree stage). The memories hang on the ungated net that clocks
them nearest the registers' mean.

======================================== ===============================================
figure, SS after the tree                value
======================================== ===============================================
top registers (5,001), min, mean, max    628.3, 675.4, 801.9 ps
slice clock pins                         348.5 to 350.0 ps (advance 325.5 to 326.9 ps)
memories against the registers' mean     -48.5, -44.6 and -23.0 ps
same at FF                               registers 426.1 ps mean, slice advance 181.6 to
                                         183.0 ps against the slice's 217 ps
setup and hold after repair, SS          -121.0 ps, +3.2 ps (FF hold +0.9 ps)
======================================== ===============================================

The worst setup paths run from ports into clock-gate enables:

::

  Startpoint: st_ready (input port clocked by clk)
  Endpoint: u_store_port/_10029_ (rising clock gating-check end-point clocked by clk)
                        712.0  712.0   clock network delay (propagated)
                        590.0 1302.0 v input external delay
                              1630.6   data arrival time
                        421.5 1597.5   clock network delay (propagated)
                               -121.0   slack (VIOLATED)

The port budget counts from the registers' mean arrival (712 ps), but the
gate that Yosys made from the store head's enable is clocked 290 ps earlier,
ahead of its own gated subtree. The delay buffers that give the slices their
advance make the top's tree deep, which widens that gap. ``ld_valid`` into the
load port's gate misses the same way by less. Gate cloning was tried at the
tree and made both worse, because the enables come from the east edge and the
middle of the strip. The fix needs the store head out of clock gating in
synthesis, or its gate clocked later with its subtree shortened by as much.

Global route: 0 overflow, 8.7% of resources, 1,812 hold buffers added by its
repair, 27.1 min.

Detailed route: 62 min on 10 threads, 0 markers at the end, 502,851 um of
wire. The ECO renamed nothing at the top on this pass, since the top's stitch
already used plain names, and joined the supplies of the cells added after
the grid.

First whole sign-off run (r06a). The shift simulation of the final netlists
(``tests/scan/run.sh``) passed: chains 0 to 7 of 3,236 to 3,241 flops each,
through the top's own flops, four slices and their lockup latches, and chain 8
of 46 ``pclk`` flops, all flush at their lengths.

=============================== ========================================================================
check                           r06a
=============================== ========================================================================
lock, design, bench, coverage   pass
size, mutants, sdc              pass
constrained, exceptions         pass
placement, grid, corners        pass (their pending rows had nothing left to hold)
rtl, structure, crossings,      could not run: ``Cannot add cell \\register_clock_delay9847 because a
equiv, power, ir, gatesim       signal with the same name was already created``. The top's tree hook
                                named its delay buffers and their nets alike through insert_buffer.
parasitics                      6 of 31,286 nets partly annotated, the same six
electrical                      41 pins over 320 ps at SS, worst 381.5 ps
slack                           setup -67.2 ps at SS (``st_ready`` into the store head's gate), hold
                                -16.1 ps at FF on 80 store-ring endpoints, -6.7 ps at TT
clocks                          port-register skew 66.3 ps against 58.8 (64 of 1,628, ``port_op_q``
                                latest); clock-pin slew 123.0 ps at TT at 13 ``wr_data`` flops
macros                          the slice's LEF differs in its obstructions from the one the top was
                                laid out with
=============================== ========================================================================

Its verdict, once its DRC had run on 331 of the die's 1,653 windows (69
minutes of the run's 88):

::

  SIGNOFF FAIL vfu (not signed off): 10 passed; failed: placement, grid,
  routing, antenna, drc, lvs, corners, record; open: gatesim, equiv, rtl,
  structure, crossings, macros, power, ir, parasitics, slack, clocks,
  electrical, levels

Each check in the failed list passed its own items and failed only on a
stale pending row, which the pending file no longer has. DRC found no marker
outside the 18 rules that stock blocks break too (88,873 markers there).
``levels`` stays open while the partition's run is OPEN.

The ECO now renames any cell named like a net, and the tree hook names the
delay nets apart. The top's final report and GDS were made again from the
renaming ECO, and the checks that r06a could not run were run on them (r06b,
below).

Flat timing (``scripts/flat_timing.sh``) on the routed netlists and the
flow's extracted parasitics of both levels:

====================================== =================== ===================
item                                   SS                  FF
====================================== =================== ===================
setup, worst                           -22.5 ps            (not judged)
hold, worst                            -36.3 ps            -16.6 ps
setup into and out of the slices       +63.0 ps, +186.3 ps
hold into and out of the slices        +100.2 ps, +47.6 ps +2.9 ps, +34.5 ps
top registers, mean clock arrival      617.6 ps            392.2 ps
slice registers, mean                  545.6 to 589.8 ps   358.1 to 395.7 ps
all levels, spread                     162.2 ps            98.4 ps
====================================== =================== ===================

Every path across the slice boundary passes. The setup miss is the store
head's gate again, and the hold misses are ``scan_in`` port paths inside the
top, whose input delay counts from the registers' mean while the first flops
of the chains are clocked early. The slices' registers run 30 to 70 ps ahead
of the top's at SS: the advance was set from the partition's tree stage (324 ps),
while the routed partition's registers sit 239 to 244 ps past its clock pin.

Targets (``scripts/targets.sh``): SLVT 2.44% of the slice's cells, 0.93% of
the top's and 2.24% of the unit's; no top or slice cell in the monitor's
keep-out at 227.203 um; starting utilization 51.99%; aspect 1.300 and 0.500;
channels 11.982 um. The floorplan check's ``slice_hole`` item fails by the
18 nm that the slices moved to the track pitch, and its routed-wire items are
not checked, because this OpenROAD's Tcl cannot walk a wire's shapes. The IR
split could not be judged, since r06a gave no IR figure for the top.

r06b: the checks that r06a could not run, on the final report and GDS made
again from the renaming ECO (``signoff run --only`` with its own folder):

::

  SIGNOFF FAIL vfu (not signed off): 0 passed; failed: gatesim, crossings,
  power, parasitics; open: equiv, rtl, structure, ir, slack, clocks,
  electrical

Gate-level simulation of the final top with four slices, crossings, power and
parasitics passed (each failed only on its stale pending row). The misses:

======================= ===========================================================================
check                   r06b
======================= ===========================================================================
structure               33 unread inputs: ``apb_addr[1:0]`` and ``apb_wdata[31:1]``, which no
                        register reads; now allowed with that reason
equiv                   ``32 of 1564 macro inputs differ from the synthesised netlist:
                        u_slice3/scan_in[0]`` and the rest, fed by the lockup latches that the
                        layout adds, which have no partner in the synthesized netlist
rtl                     ``4201 of 5022 registers' next states differ from the RTL:
                        u_gen_state.seed_q[0]``; ``630 of 1564 macro inputs differ from the RTL:
                        u_slice3/op_rd_addr[4]``. Equivalence with the synthesized netlist finds
                        only the scan rewiring, so the difference lies between the RTL and the
                        synthesized top, or in how the check models the slices; not found yet
ir                      1.33% on VSS and 1.20% on VDD against the top's 1.0% share, worst at
                        ``u_scoreboard`` in the strip's middle, just above the slices
slack, clocks,          as r06a
electrical
======================= ===========================================================================

The IR split (``scripts/ir_split.py``) on both levels' reports:

::

  PASS ir_vfu_slice_VDD        0.468%, its share at most 2.0%
  PASS ir_vfu_slice_VSS        0.829%, its share at most 2.0%
  FAIL ir_vfu_VDD              1.201%, its share at most 1.0%
  FAIL ir_vfu_VSS              1.330%, its share at most 1.0%
  PASS ir_sum_VDD              1.669% (slice 0.468 + top 1.201), at most 3.0%
  PASS ir_sum_VSS              2.158% (slice 0.829 + top 1.330), at most 3.0%
