# Sarzana-VFU

Sarzana-VFU is the stochastic-rounding fused multiply-add vector unit of a
training processor. It computes a x b + c in 16 lanes, one 16-lane operation a
cycle, on BF16, FP8 E4M3 and FP8 E5M2 inputs with four FP32 accumulators a
lane, and writes results as FP32 (nearest even) or as BF16, E4M3 or E5M2 with
stochastic rounding. It is built for ASAP7 at 850 MHz (SS, 0.63 V, 100 C) as a
top level, `vfu`, that places one hardened partition, `vfu_slice`, four times.

![routed vfu, r28](runs/vfu_route_r28.png)

The specification is [doc/spec.rst](doc/spec.rst), the port and register
behaviour is [doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst), which also lists the known
weaknesses.

## Status

The figures below come from the runs of 23 December 2026 (r27, r28 and
r29, recorded in runs/r27_r28_r29_mend.rst), in which both levels and both
revisions were laid out again from the checkout with an empty build folder,
on the RTL and flow of commit 684cda6: an exact cancellation in the
accumulator gives a zero of exponent 1, `iss_ready`, `ld_ready` and
`st_valid` fall as `rst_n` falls, the APB side reads a core reset through a
synchronizer, and shift mode times `scan_en`. Revision B's layout ECO ran on
flow 5ad1b63. **The design is not signed off.**

- The partition, revision A (r27), is SIGNOFF OPEN: every check passes but
  clocks, where six `rd_data` clock pins reach 63.0 ps at TT against 60 ps
  (their leaf buffer stands 75 um from them). The fix, the timing ECO's
  clock-slew step at the partition, is named in signoff/pending and was not
  laid out, since the partition's views change with it and the top would be
  laid out again from synthesis.
- The top, revision A (r28), passes every check but crossings, slack and
  levels in its whole run. Crossings failed on a register's name in the
  configuration, which is mended, and passes alone. Hold misses at FF by
  7.5 ps on 43 input paths into port registers (`st_ready` into the store
  buffer, `ld_data[491]`). Levels cannot pass while the partition is open.
  Setup passes (+0.5 ps at SS).
- Flat timing misses setup by 42.1 ps from `st_ready` and hold by 9.1 ps into
  `u_slice2`; the target scripts pass; every scan chain of both levels
  flushes.
- Revision B's partition (r29) is SIGNOFF OPEN on the same clock pins, and
  its top (r28 with r29) SIGNOFF OPEN on the same hold misses and levels;
  its equivalence, frozen layout and cell goals pass.
- signoff/pending lists each miss with its figure and cause.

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
| slice setup at SS, routed, 5% OCV | not negative | +22.9 ps | r27 |
| slice hold at FF, TT and SS, routed | not negative | +3.1, +10.4 and +13.1 ps | r27 |
| slice clock-pin slew at TT | at most 60 ps | **63.0 ps on 6 pins (open)** | r27 |
| slice signal slew | at most 320 ps | 290.2 ps (worst pin, SS) | r27 |
| slice skew at port registers | within 58.8 ps of the mean | 50.8 ps | r27 |
| slice static IR drop | at most 2.0% (its share of 3%) | 0.49% VDD, 0.76% VSS | r27 |
| slice power, sustained workload | (reported) | 41.3 mW | r27 |
| slice DRC, LVS, routing | clean but stock-block classes | pass, pass, pass | r27 |
| slice scan chains | 8 chains that flush | 8 of 8 flush | `tests/scan/run.sh`, r27 |
| slice cells, placed | ceiling 54,000 | 50,528 | r27 |
| top's own cells, synthesized | planned 19,000, ceiling 24,000 | 19,065 logic (20,743 with buffers) | r28 |
| slice starting utilization | 52% | 51.84% | `scripts/targets.sh`, r27 |
| slice and top aspect | 1.3:1 and 2:1 | 1.30 and 2.00 | `scripts/targets.sh`, r27 and r28 |
| channels between slices | at most 12 um | 11.982 um | `scripts/targets.sh`, r28 |
| no wire on M1 to M4 in the monitor keep-out | none | none at either level | `scripts/targets.sh`, r27 and r28 |
| SLVT share | at most 25% of cells | 2.30% (slice), 1.62% (top), 2.20% (whole unit) | `scripts/targets.sh`, r27 and r28 |
| mutants caught, both levels | 26 of 30, 14 of 20 in control | slice 30 of 30 and 19 of 20, top 30 of 30 and 20 of 20 | r27 and r28 |
| coverage, both levels | 90% of lines and branches | slice 100% and 100%, top 100% and 99.4% | r27 and r28 |
| top setup at SS, routed | not negative | +0.5 ps; +80.0 and +129.5 ps at TT and FF | r28 |
| top hold at SS, TT and FF, routed | not negative | +15.4, +1.9 and **-7.5 ps (open, 43 input paths into port registers)** | r28 |
| top skew at port registers | within 58.8 ps of the mean | 55.3 ps at SS, 50.9 ps at TT, 49.2 ps at FF | r28 |
| top clock-pin slew at TT | at most 60 ps | 45.9 ps | r28 |
| top signal slew | at most 320 ps | 313.2 ps at SS | r28 |
| top RTL comparison, equivalence, crossings | pass | pass, pass, pass (crossings alone after the configuration's mend) | r28 |
| top LVS, routing, DRC | clean but stock-block classes | pass, pass, pass | r28 |
| top scan chains | 9 chains that flush | 9 of 9 (7,002 shift cycles) | `tests/scan/run.sh`, r28 with r27 |
| paths across the slice boundary, flat | not negative | **hold -9.1 ps at FF into `u_slice2` (open)**; setup +454.2 ps into and +0.0 ps out of the slices at SS; whole unit setup **-42.1 ps from `st_ready` (open)** | `scripts/flat_timing.sh`, r28 with r27 |
| static IR drop, top | at most 1.0% (its share of 3%) | 0.69% VDD, 0.62% VSS | r28 |
| static IR drop, both levels added | at most 3% a rail | 1.18% VDD, 1.38% VSS | `scripts/targets.sh`, r27 and r28 |
| top power, sustained workload | (reported) | 22.1 mW without the slices (the slices count only once levels passes) | r28 |
| revision B: partition sign-off | SIGNOFF PASS | **SIGNOFF OPEN** (clocks: 64.0 ps at TT on the six `rd_data` pins of revision A); equivalence with revision B's synthesis passes | r29 |
| revision B: cells added and moved | at most 3% (1,541), none moved | 60 added (55 and the 5 renamed spare flops), 0 moved | r29 |
| revision B: slice setup and hold | not negative | +22.4 ps at SS, +3.4 ps at FF | r29 |
| revision B: slice scan chains | 8 chains that flush | 8 of 8 (1,828 shift cycles) | `tests/scan/run.sh`, r29 |
| revision B: top sign-off | SIGNOFF PASS | **SIGNOFF OPEN** (slack: the hold misses of revision A's top, -7.5 ps at FF; levels: the partition is open); every other check passes, crossings included; setup +0.8 ps at SS | r28 with r29 |
| revision B: top scan chains | 9 chains that flush | 9 of 9 (7,026 shift cycles) | `tests/scan/run.sh`, r28 with r29 |
| revision B: flat timing | pass | **setup -42.6 ps from `st_ready`, hold -9.1 ps at FF into `u_slice2` (open)**, as revision A | `scripts/flat_timing.sh`, r28 with r29 |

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
| `make slice-eco`, `make top-eco` | the timing ECO on the routed database: slew and hold on extracted wires (in the partition also its leaf buffer moved among register clock pins over 58 ps of slew at SS, and 15 ps of hold at registers that its input ports reach; at the top also a threshold swap on setup paths, clock buffers for far registers, slew repair by `repair_design` with rows of buffers to the output ports that it leaves, lockup latches moved beside their loads, clock pins of port registers moved nearer the mean, hold buffers taken off paths short of setup, the store head's hold met off `st_ready`'s paths, deep hold misses met in up to eight rounds, and up to eight rounds of hold cells; changed nets are timed on placement parasitics), every net routed again along its guides (`ECO_INCREMENTAL_ROUTE=1`: only the changed nets) |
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
stage before it changes, or its command line (scripts/stage.sh), so a fresh
checkout over an old build/ folder redoes nothing that is current. The
command line holds the checkout's path and `NUM_CORES` (12): a checkout at
another path, or another thread count, redoes every stage. Build results go to `build/`,
which may be a link to a scratch disk.
