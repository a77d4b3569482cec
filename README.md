# Sarzana-VFU

Sarzana-VFU is the stochastic-rounding fused multiply-add vector unit of a
training processor. It computes a x b + c in 16 lanes, one 16-lane operation a
cycle, on BF16, FP8 E4M3 and FP8 E5M2 inputs with four FP32 accumulators a
lane, and writes results as FP32 (nearest even) or as BF16, E4M3 or E5M2 with
stochastic rounding. It is built for ASAP7 at 850 MHz (SS, 0.63 V, 100 C) as a
top level, `vfu`, that places one hardened partition, `vfu_slice`, four times.

![routed vfu, r36](runs/vfu_route_r36.png)

The specification is [doc/spec.rst](doc/spec.rst), the port and register
behaviour is [doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst), which also lists the known
weaknesses.

## Status

The figures below come from the runs of 23 and 24 December 2026 on the RTL
of 684cda6: the partitions r32 and r34 (runs/r30_r34_closure.rst, flow of
84669ba) and the top r36 (runs/r36_top_eco.rst), whose timing ECO and
clean-up stage ran again on r33's routed database with the flow of commit
39277ef: the ECO moves the loads beside an input port's buffer behind it and
aims at 40 ps of hold at block pins, and the clean-up stage strengthens the
drivers of nets that the ECO's routing left over 300 ps of slew.

- The partition, revision A (r32), is **SIGNOFF PASS**, 28 checks passed.
- The top, revision A (r36 on r32), is **SIGNOFF PASS**, 29 checks passed:
  setup +7.0 ps at SS, hold +10.5 ps at FF, slew 306.5 ps at SS, port skew
  55.9 ps.
- Revision B's partition (r34, the saturation ECO on r32) is **SIGNOFF
  PASS**, equivalence, frozen layout and goals included.
- Revision B's top (r36 with r34) is **SIGNOFF PASS**, 29 checks passed:
  setup +6.3 ps at SS, hold +10.5 ps at FF, equivalence with the top's
  synthesis.
- Flat timing passes on both revisions (hold +22.5 and +21.4 ps into the
  slices at FF). The target scripts pass on both; every scan chain of both
  levels of both revisions flushes.
- Every level of both revisions is therefore signed off, with the project's
  own checks passing on the same layouts.
- signoff/pending is empty: no sign-off item is open.
- Each sign-off first ran on its own (`signoff run signoff/NAME.toml
  --record`: the partitions' early on 24 December, before r36, the tops'
  after it). Then `make signoff NUM_CORES=12 SIGNOFF_JOBS=10
  SIGNOFF_ARGS=--record` ran as one command at commit c03a33b over the
  build folder, where every flow stage was up to date. It took 100 minutes,
  gave SIGNOFF PASS on all four levels and passed all twelve of its checks
  (four sign-offs, four scan flushes, flat timing and targets on both
  revisions), with the same figures. No sign-off ran with `--release`.
- From an empty build folder, at commit 0bd85a1, the partition was built
  (`make slice-final NUM_CORES=12`, 3 h 01 min) and `make signoff`'s first
  check, the partition's sign-off, was run as `scripts/signoff_all.sh` runs
  it, before `build/signoff` existed: PASS, SIGNOFF PASS with 29 checks and
  every figure equal to r32's (runs/r37_slice_rebuild.rst). Revision B's
  partition built on it then passed its sign-off (30 checks, every figure
  equal to r34's), and both partitions' scan checks passed. The rest of
  `make signoff` (both tops and the other eight checks) has not been run
  from an empty build folder on this machine: it takes longer than one
  session.

Scripts and patches of earlier ECOs stay in the tree and in the flow; none
was dropped by this layout.

The RTL is frozen at commit c09a09e, with the later changes that a report,
a failing test or the requirements called for listed in the specification's
Freeze section, the last of them 684cda6. The outlines are those of the
specification's Freeze section: the slice is 131.922 x 171.450 um and the top
568.008 x 284.040 um.

Revision B adds the E5M2 saturation behind the operation's `sat` bit as a
functional ECO (doc/eco_e5m2_saturation.rst). Its RTL, model and test
changes stand in eco/ as patches that `make eco-tree` applies to a copy.

| target | specification | measured | run |
|---|---|---|---|
| FMA issues a cycle, sustained workload | at least 0.98 | 0.9844 | sign-off bench, r27 and r28 |
| issue to register write | at most 12 cycles | 12 | sign-off bench, r27 and r28 |
| dependent accumulate interval | exactly 2 cycles | 2 | sign-off bench, r27 and r28 |
| port traces against the trial RTL (6c33f6d) | identical, every cycle | 10 of 10 cases, the trial RTL's known faults and the reset races left out | `make lockstep` |
| slice setup at SS, routed, 5% OCV | not negative | +17.9 ps | r32 |
| slice hold at FF, TT and SS, routed | not negative | +5.6, +9.7 and +12.7 ps | r32 |
| slice clock-pin slew at TT | at most 60 ps | 40.1 ps | r32 |
| slice signal slew | at most 320 ps | pass (electrical) | r32 |
| slice skew at port registers | within 58.8 ps of the mean | 50.9 ps | r32 |
| slice static IR drop | at most 2.0% (its share of 3%) | 0.49% VDD, 0.76% VSS | r32 |
| slice power, sustained workload | (reported) | 41.3 mW | r32 |
| slice DRC, LVS, routing | clean but stock-block classes | pass, pass, pass | r32 |
| slice scan chains | 8 chains that flush | 8 of 8 flush (1,822 shift cycles) | `tests/scan/run.sh`, r32 |
| slice cells, placed | ceiling 54,000 | 50,616 | r32 |
| top's own cells, synthesized | planned 19,000, ceiling 24,000 | 19,065 logic (20,743 with buffers) | r28 |
| slice starting utilization | 52% | 51.84% | `scripts/targets.sh`, r32 |
| slice and top aspect | 1.3:1 and 2:1 | 1.30 and 2.00 | `scripts/targets.sh`, r32 and r36 |
| channels between slices | at most 12 um | 11.982 um | `scripts/targets.sh`, r36 |
| no wire on M1 to M4 in the monitor keep-out | none | none at either level | `scripts/targets.sh`, r32 and r36 |
| SLVT share | at most 25% of cells | 2.30% (slice), 1.55% (top), 2.19% (whole unit) | `scripts/targets.sh`, r32 and r36 |
| mutants caught, both levels | 26 of 30, 14 of 20 in control | slice 30 of 30 and 19 of 20, top 30 of 30 and 20 of 20 | r32 and r36 |
| coverage, both levels | 90% of lines and branches | slice 100% and 100%, top 100% and 99.4% | r32 and r36 |
| top setup at SS, routed | not negative | +7.0 ps; +84.8 and +132.7 ps at TT and FF | r36 |
| top hold at SS, TT and FF, routed | not negative | +38.6, +23.9 and +10.5 ps | r36 |
| top skew at port registers | within 58.8 ps of the mean | 55.9 ps | r36 |
| top clock-pin slew at TT | at most 60 ps | 52.6 ps | r36 |
| top signal slew | at most 320 ps | 306.5 ps at SS (`u_store_port/_10290_/A1`, behind the clean-up stage's SLVT driver) | r36 |
| top RTL comparison, equivalence, crossings | pass | pass, pass, pass | r36 |
| top LVS, routing, DRC, port buffers | clean but stock-block classes | pass, pass, pass, pass | r36 |
| top scan chains | 9 chains that flush | 9 of 9 (7,002 shift cycles) | `tests/scan/run.sh`, r36 with r32 |
| paths across the slice boundary, flat | not negative | hold +22.5 ps at FF and +71.7 ps at SS into the slices, +63.3 ps at FF out of them; setup +389.9 ps into and +0.0 ps out of the slices at SS; whole unit setup +0.0 ps (a lockup latch that borrows) and hold +1.2 ps at FF (inside `u_slice1`; +0.3 ps in shift mode) | `scripts/flat_timing.sh`, r36 with r32 |
| static IR drop, top | at most 1.0% (its share of 3%) | 0.69% VDD, 0.64% VSS | r36 |
| static IR drop, both levels added | at most 3% a rail | 1.18% VDD, 1.39% VSS | `scripts/targets.sh`, r32 and r36 |
| top power, sustained workload | (reported) | 187.2 mW with the four slices | r36 |
| revision B: partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (equivalence with revision B's synthesis, frozen layout and goals among them) | r34 |
| revision B: cells added and moved | at most 3% (1,541), none moved | 60 added (55 and the 5 renamed spare flops), 0 moved | r34 |
| revision B: slice setup and hold | not negative | +19.3 ps at SS, +5.7 ps at FF | r34 |
| revision B: slice scan chains | 8 chains that flush | 8 of 8 (1,828 shift cycles) | `tests/scan/run.sh`, r34 |
| revision B: top sign-off, scan chains, flat timing | SIGNOFF PASS, 9 chains that flush, pass | SIGNOFF PASS, 29 passed (setup +6.3 ps at SS, hold +10.5 ps at FF); 9 of 9 (7,026 shift cycles); flat timing pass (hold +21.4 ps into the slices at FF) | r36 with r34 |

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
| `make slice-eco`, `make top-eco` | the timing ECO on the routed database: slew and hold on extracted wires (in the partition also its leaf buffer moved among register clock pins over 58 ps of slew at SS, and 15 ps of hold at registers that its input ports reach; at the top also the loads beside an input port's buffer moved behind it, a threshold swap on setup paths, clock buffers for far registers, slew repair by `repair_design` with rows of buffers to the output ports that it leaves, lockup latches moved beside their loads, clock pins of port registers moved nearer the mean, hold buffers taken off paths short of setup, the store head's hold met off `st_ready`'s paths, deep hold misses met in up to eight rounds, and up to eight rounds of hold cells, 40 ps at block pins; changed nets are timed on placement parasitics), every net routed again along its guides (`ECO_INCREMENTAL_ROUTE=1`: only the changed nets) |
| `make top-cleanup` | the top's clean-up after its ECO: the driver of a net over 300 ps of slew at SS made stronger, the SLVT cell of the same size on the same wires if that meets 310 ps, else a wider cell and every net routed again |
| `make slice-final`, `make top-final` | final report, GDS and the routed picture, from the ECO's database (the top's from the clean-up's) |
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
stage before it changes, or its command line (scripts/stage.sh), so a fresh
checkout over an old build/ folder redoes nothing that is current. The
command line holds the checkout's path and `NUM_CORES` (12): a checkout at
another path, or another thread count, redoes every stage. Build results go to `build/`,
which may be a link to a scratch disk.
