# Sarzana-VFU

Sarzana-VFU is the stochastic-rounding fused multiply-add vector unit of a
training processor. It computes a x b + c in 16 lanes, one 16-lane operation a
cycle, on BF16, FP8 E4M3 and FP8 E5M2 inputs with four FP32 accumulators a
lane, and writes results as FP32 (nearest even) or as BF16, E4M3 or E5M2 with
stochastic rounding. It is built for ASAP7 at 850 MHz (SS, 0.63 V, 100 C) as a
top level, `vfu`, that places one hardened partition, `vfu_slice`, four times.

![routed vfu, r26](runs/vfu_route_r26.png)

The specification is [doc/spec.rst](doc/spec.rst), the port and register
behaviour is [doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst), which also lists the known
weaknesses.

## Status

The figures below come from the runs of 23 December 2026 (r25 and r26,
flow commits a119488 and da39c53, recorded in
runs/r25_r26_top_eco.rst), in which both levels and both revisions were
rebuilt from the checkout with an empty build folder, on the frozen RTL
with the clock gates behind their wrapper (792d280).

- The partition, revision A, is SIGNOFF PASS. The rebuild gave r20's
  layout figures again.
- Revision B's partition, the E5M2 saturation as a layout ECO on revision
  A's, is SIGNOFF PASS. It is proved equivalent to revision B's synthesis,
  keeps revision A's ports, pins, outline and clock tree, adds 53 cells
  and moves none, and its chains flush.
- The top, revision A (r26), is SIGNOFF PASS in a whole run after the
  partition's (29 passed): setup +24.7 ps at SS, hold +9.8 ps at
  FF, port-register skew 53.6 ps at SS, worst signal slew 308.7 ps, in both
  modes at every corner. Its first whole run was SIGNOFF FAIL on levels
  only, since this session's partition sign-off had first been run into
  another folder than the one beside the top's, where levels reads it.
- Revision B's top (r26's layout with revision B's partition) gives the
  same: its whole run is SIGNOFF FAIL on levels only, for the same reason,
  and levels and power pass when run alone after the partition's run.
- Flat timing passes on both revisions (setup +24.7 ps at SS, hold +2.1 ps
  at FF inside a slice, every path across the slice boundary passing), and
  the scan shift simulation flushes every chain of both levels of both
  revisions.
- signoff/pending has no rows: nothing is known to fail.
- `make signoff` has not been run as one command on these databases, and
  release 1.0 is not made: its stages, the sign-off runs and the project's
  scripts ran one by one on the same databases.

The RTL is frozen at commit c09a09e, with three later changes that a report,
a failing test or the requirements called for, listed in the specification's
Freeze section: the scan lockup latches between slices (b6d2302), the APB
count handshake, whose halves now both reset on either reset (6ba70eb,
d1b386d), after a second review of the plan (doc/design_review.rst, R10 to
R14), and the clock gates, which now stand in the RTL behind a wrapper
(`vfu_clock_gate`, 792d280) where synthesis used to insert them. The
outlines are those of the specification's Freeze section and pass the
locked goals: the slice is 131.922 x 171.450 um (22,618 um2, height over
width 1.2996) and the top 568.008 x 284.040 um (161,337 um2, width over
height 1.9997).

Revision B adds the E5M2 saturation behind the operation's `sat` bit as a
functional ECO (doc/eco_e5m2_saturation.rst). Its RTL, model and test
changes stand in eco/ as patches that `make eco-tree` applies to a copy.

| target | specification | measured | run, commit |
|---|---|---|---|
| FMA issues a cycle, sustained workload | at least 0.98 | 0.9844 | sign-off bench, r20 and r26 (both levels, RTL 792d280) |
| issue to register write | at most 12 cycles | 12 | sign-off bench, r20 and r26 |
| dependent accumulate interval | exactly 2 cycles | 2 | sign-off bench, r20 and r26 |
| port traces against the trial RTL (6c33f6d) | identical, every cycle | 10 of 10 cases, the reset races left out | `make lockstep`, 792d280 |
| slice setup at SS, routed, 5% OCV | not negative | +26.2 ps | r20, rebuilt in r23 (e3025d9) |
| slice hold at FF, TT and SS, routed | not negative | +6.1, +9.7 and +13.2 ps | r20 |
| slice clock-pin slew at TT | at most 60 ps | 41.0 ps | r20 |
| slice signal slew | at most 320 ps | 279.6 ps (worst pin, SS) | r20 |
| slice skew at port registers | within 58.8 ps of the mean | 31.4 ps | r20 |
| slice static IR drop | at most 2.0% (its share of 3%) | 0.55% VDD, 0.65% VSS | r20 |
| slice power, sustained workload | (reported) | 41.4 mW | r20 |
| slice DRC, LVS, routing | clean but stock-block classes | pass, pass, pass (51 of 252 windows) | r20 |
| slice scan chains | 8 chains that flush | 8 of 8 flush (654 and 655 flops) | `tests/scan/run.sh`, r20 |
| slice cells, placed | ceiling 54,000 | 51,368 | r20 |
| top's own cells, synthesized | planned 19,000, ceiling 24,000 | 20,756 | r26, 792d280 |
| slice starting utilization | 52% | 51.94% | `scripts/targets.sh`, r20 |
| slice and top aspect | 1.3:1 and 2:1 | 1.30 and 2.00 | `scripts/targets.sh`, r20 and r26 |
| channels between slices | at most 12 um | 11.982 um | `scripts/targets.sh`, r26 |
| no wire on M1 to M4 in the monitor keep-out | none | none at either level | `scripts/targets.sh`, r20 and r26 |
| SLVT share | at most 25% of cells | 2.52% (slice), 1.11% (top), 2.31% (whole unit) | `scripts/targets.sh`, r20 and r26 |
| mutants caught, both levels | 26 of 30, 14 of 20 in control | slice 30 of 30 and 19 of 20, top 30 of 30 and 20 of 20 | r20 and r26 |
| coverage, both levels | 90% of lines and branches | slice 100% and 100%, top 100% and 99.7% | r20 and r26 |
| top setup at SS, routed | not negative | +24.7 ps (r24: -19.8 ps on 3 scan inputs fed from lockup latches); +136.5 and +185.7 ps at TT and FF | r26, da39c53 |
| top hold at SS, TT and FF, routed | not negative | +36.3, +23.7 and +9.8 ps (r24: -1.7 ps at FF into `u_load_port/second_q[386]`) | r26 |
| top skew at port registers | within 58.8 ps of the mean | 53.6 ps at SS, 47.0 ps at TT, 44.4 ps at FF (the store head) | r26 |
| top clock-pin slew at TT | at most 60 ps | 48.2 ps | r26 |
| top signal slew | at most 320 ps | 308.7 ps at SS (r24: 712.1 ps at `scan_out[7]`) | r26 |
| top RTL comparison, equivalence | pass | pass, pass | r26 |
| top LVS, routing, DRC | clean but stock-block classes | pass, pass, pass | r26 |
| top scan chains | 9 chains that flush | 9 of 9 (3,240 and 3,245 flops through four slices, and 46) | `tests/scan/run.sh`, r26 with r20 |
| paths across the slice boundary, flat | not negative | setup +266.2 ps into and +93.3 ps out of the slices at SS; hold +35.5 ps into and +23.9 ps out of them at FF; whole unit setup +24.7 ps at SS and hold +2.1 ps at FF | `scripts/flat_timing.sh`, r26 with r20 |
| static IR drop, top | at most 1.0% (its share of 3%) | 0.69% VDD, 0.79% VSS | r26 |
| static IR drop, both levels added | at most 3% a rail | 1.24% VDD, 1.44% VSS | `scripts/targets.sh`, r20 and r26 |
| top power, sustained workload | (reported) | 187.8 mW | r26 |
| revision B: partition sign-off | SIGNOFF PASS | pass, 29 checks; equivalence with revision B's synthesis | r22, rebuilt in r23 (e3025d9) |
| revision B: cells added and moved | at most 3% (1,541), none moved | 53 added (58 with the 5 renamed spare flops), 0 moved | r22 |
| revision B: slice setup and hold | not negative | +23.9 ps at SS, +6.1 ps at FF | r22 |
| revision B: slice scan chains | 8 chains that flush | 8 of 8 (chain 3 at 658 flops) | `tests/scan/run.sh`, r22, rebuilt in r23 |
| revision B: top sign-off | SIGNOFF PASS | whole run SIGNOFF FAIL on levels only (the partition's run was in another folder); slack, electrical and clocks pass, and levels and power pass alone after the partition's run; not run whole again | r26 with r22, da39c53 |
| revision B: top scan chains | 9 chains that flush | 9 of 9 (7,026 shift cycles) | `tests/scan/run.sh`, r26 with r22 |
| revision B: flat timing | pass | pass: setup +23.9 ps at SS, hold +1.1 ps at FF inside a slice, every path across the slice boundary passing | `scripts/flat_timing.sh`, r26 with r22 |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from it counts as signed off. It also uses
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its built-in
`read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3 (standard
library only).

## Use

| command | what it does |
|---|---|
| `make ci` | every CI check (the test command; `.ci/run` calls it) |
| `make bench` | the testbench's ten cases on the RTL |
| `make lockstep` | the testbench on the current and trial RTL side by side |
| `make slice-place`, `make top-place` | the flow of each level through placement |
| `make slice-route`, `make top-route` | clock tree and routing |
| `make slice-eco`, `make top-eco` | the timing ECO on the routed database: slew and hold on extracted wires (at the top also a threshold swap on setup paths, clock buffers for far registers, slew repair by `repair_design` with rows of buffers to the output ports that it leaves, lockup latches moved beside their loads, clock pins of port registers moved nearer the mean, hold buffers taken off paths short of setup, the store head's hold met off `st_ready`'s paths and deep hold misses met in up to eight rounds; changed nets are timed on placement parasitics), every net routed again along its guides (`ECO_INCREMENTAL_ROUTE=1`: only the changed nets) |
| `make slice-final`, `make top-final` | final report, GDS and the routed picture, from the ECO's database |
| `make slice-views`, `make top-views` | LEF and Liberty of a routed level, one corner a session |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels of both revisions in build/handoff/A and build/handoff/B |
| `make signoff` | both levels of both revisions from a clean checkout to GDS, `signoff` on each, the scan shift simulation, flat timing and the target scripts |
| `make slice-sat-eco`, `make slice-sat-views` | revision B's partition: the saturation as a layout ECO on revision A's final partition (flow variant `sat`), and its views in build/vfu_slice/views_b |
| `make eco-slice-synth`, `make top-sat-views`, `make top-sat-gds` | revision B's synthesis in the patched copy (for `equiv`), the top's views with revision B's partition views, and the top's GDS with revision B's partition |
| `make top-head-clock` | where the top's store head is clocked against the registers' mean at each stage that has a database (a report, not a stage) |
| `make slice-check`, `make top-check` | the floorplan and scan targets on a placed database |
| `make eco-tree` | revision B (the E5M2 saturation): the checkout copied to build/revision_b with eco/rtl.patch, eco/model.patch and eco/tests.patch applied |
| `make eco-function` | revision B's model test, case check, lane bench, testbench, four-state run and both lockstep runs, each in build/revision_b (also one at a time: `eco-cases`, `eco-model-test`, `eco-lane-test`, `eco-bench`, `eco-xcheck`, `eco-lockstep`, `eco-lockstep-sat`) |
| `make eco-faults` | each deliberate fault of revision B's tests/faults/list, planted in a copy, fails the test named beside it |

Each flow stage runs again only when the content of its inputs or of the
stage before it changes (scripts/stage.sh), so a fresh checkout over an old
build/ folder redoes nothing that is current. Build results go to `build/`,
which may be a link to a scratch disk.
