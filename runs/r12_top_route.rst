r12: vfu on the r11 partition's views, staging registers at the mean, slice pairs balanced after global route
==============================================================================================================

The top was run again from synthesis (RTL b6d2302, flow 952d0b1 and
dcaa639, 12 threads) on the views of the routed and ECO'd r11 partition, with
the changes that r09 called for:

- ``cts_post.tcl`` clocks the ``rd_staged`` registers at the registers' mean
  (``TOP_STORE_STAGING_CLOCK_LATE_PS = 0``) with the same per-leaf buffers that
  clock the store head late; in r09 they sat about 59 ps before the mean, and
  their paths into ``st_data`` and the store ring missed hold after routing
- every register clock pin over ``CLOCK_GATE_SLEW_PS`` (55 ps at SS) once the
  drivers are sized gets a buffer of its own, behind clock gates too; r09
  looked only on the ungated tree for registers beside buffers
- ``global_route_post.tcl`` reads the slice pairs' clock arrival on the global
  routes and puts delay buffers before the early pair
- the timing ECO (``flow/timing_eco.tcl``) runs in the chain before the final
  stage, as it did for the partition's r11

================================ ==========================================================
stage                            result
================================ ==========================================================
synthesis, floorplan, placement  20,740 cells synthesized, as r09 (same RTL)
clock tree, repair               16.0 min; 18 registers over 55 ps of clock-pin slew at SS
                                 get their own buffers (r09's ``ring_q[1479]`` among them,
                                 at 60.7 ps); slice advance 250.5 to 251.8 ps at SS after 3
                                 register delay buffers; store head: 75 clock buffers on 56
                                 leaf nets, +23.1 to +45.1 ps from the mean; staging
                                 registers: 18 clock buffers on 40 leaf nets, -11.9 to +32.2
                                 ps from the mean (r09: down to about -59); setup -119.5 ps
                                 and hold -105.2 ps at SS once the tree was built, -40.2 ps
                                 setup at SS and +6.2 ps hold at FF after repair (r09:
                                 -39.2 and -1.1)
global route                     55.5 min (r09: 25.4), of which repair 53.8 min: setup
                                 -79.0 ps at SS after repair (r09: -85.4), 784 endpoints,
                                 all ``st_data``; 844 hold buffers (r09: 587), mostly on
                                 ``rd_staged``'s inputs from the slices now that it is
                                 clocked later. The hook read the slice pairs at 340.0 and
                                 358.9 ps at SS and put one delay buffer before the first
                                 pair: 4.2 ps apart
detailed route                   62.5 min, 0 markers
timing ECO                       about 68 min; routed: setup -13.6 ps at SS, hold -8.9 ps at
                                 SS and -20.8 ps at FF; 213 slew buffers on 115 nets, 279
                                 hold cells in four rounds, 17 ``st_data`` pins left under 60
                                 ps of setup slack (the worst -8.9 ps hold, 49.8 ps setup);
                                 749 nets changed, 32,342 routed again, 0 markers after
                                 its passes; after the ECO: setup -13.5 ps at SS, hold -11.0 ps
                                 at SS and -3.8 ps at FF, and 75 pins of the new slew
                                 buffers over 320 ps, up to 917.1 ps
final report, GDS                8.5 min; 31,775 cells, 4,641.3 um2, 2.8% SLVT
================================ ==========================================================

The ECO's slew split does not serve the operand nets that the top sends to all
four slices (``op_*``, four or eight slice pins each, on every slice): it
puts a buffer at the centre of each group of loads, so the driver's wire to
those buffers stays as long as before and, with the buffers' inputs in place
of the slice pins, their slew rose (917.1 ps at ``eco_slew_buffer_190/A``).
Those nets need repeaters along their length from the driver, which the flow's
repair at global route did not place at its 10% slew margin.

The first route stage of this run (r12, 01:08) stopped after 58 minutes of
global routing and repair: the hook read ``CTS_BUF_LIST``, which the flow's
global route step erases. It had measured the pairs at 340.0 and 358.9 ps on
the global routes (the second pair late this time, where r09's first pair was
late). The hook was mended (the new buffers take the pair buffers' master,
dcaa639) and the route stage ran again from the clock tree's database.

Flat timing (``scripts/flat_timing.sh`` with the top's final netlist and the
flow's extraction, and the r11 partition's sign-off netlist and parasitics;
func mode at SS and FF and shift mode at FF):

========================== ======================================================================
row                        r12 with r11
========================== ======================================================================
scan_in_held               25,986 SI pins, every flop's SE held at 0 in func mode
setup, SS                  -13.5 ps from ``u_issue/port_op_q[26]`` to the queue memory's
                           ``addr_in[0]``, inside the top
setup into / out of slices +336.1 ps / +219.4 ps at SS
hold                       -11.0 ps at SS and -0.7 ps at FF, ``rd_staged[444]`` into
                           ``st_data[444]``, inside the top
hold into slices           +82.9 ps at SS; -0.4 ps at FF, ``u_load_port/wr_data[363]`` into
                           ``u_slice2`` (r09 with r11: -13.8 ps into ``u_slice0``)
hold out of slices         +79.1 ps at SS, +32.6 ps at FF
shift mode, FF             as func at FF: -0.7 ps inside the top, -0.4 ps into ``u_slice2``
slice clock pins, SS       307.1, 304.8, 322.3 and 324.2 ps: the second pair 17 ps late after
                           routing, where the hook had the pairs 4.2 ps apart on the global
                           routes (r09: the first pair 43 ps late)
========================== ======================================================================

Sign-off (``signoff run signoff/vfu.toml -j 10 --record``, one whole run, r12
with the r11 partition's views, netlist and GDS) printed a result for every
check but DRC, which was still running, with about 440 window files written,
when the work landed, and was stopped unfinished; so the run has no verdict
and wrote no report or record row. From its log: lock, design, bench, size,
coverage, structure, placement, parasitics, corners, crossings, equiv, rtl,
grid, gatesim, exceptions, constrained, power, sdc, macros, mutants, IR, LVS
and routing pass; slack (32 of 39 items), electrical (7 of 13) and clocks
(14 of 16) are open under their pending rows. From its timing reports: setup
-13.5 ps at SS (``u_issue/port_op_q[26]`` into the queue memory's address,
then -2.3 ps from the ``ld_valid`` port into ``second_q``), hold -11.0 ps at
SS (``rd_staged[444]`` into ``st_data[444]``), -2.3 ps at TT and -0.7 ps at
FF, 75 pins over the
320 ps slew limit at SS, worst 917.1 ps at ``eco_slew_buffer_190/A``.

The shift simulation (``tests/scan/run.sh`` on the top's and the partition's
final databases) flushes 9 of 9 chains in 7,002 shift cycles.
