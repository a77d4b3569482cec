# Sarzana-VFU

Sarzana-VFU is the stochastic-rounding fused multiply-add vector unit of a
training processor. It computes a x b + c in 16 lanes, one 16-lane operation a
cycle, on BF16, FP8 E4M3 and FP8 E5M2 inputs with four FP32 accumulators a
lane, and writes results as FP32 (nearest even) or as BF16, E4M3 or E5M2 with
stochastic rounding. It is built for ASAP7 at 850 MHz (SS, 0.63 V, 100 C) as a
top level, `vfu`, that places one hardened partition, `vfu_slice`, four times.

![routed vfu, r17](runs/vfu_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the port and register
behaviour is [doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst), which also lists the known
weaknesses.

## Status

Not signed off. The partition's r15 (flow 9015445, RTL c09a09e) is SIGNOFF
PASS (27 checks). The top's last whole sign-off, r17 (flow 30b2c5d, RTL
d1b386d), is SIGNOFF FAIL: clocks fails on port-register skew (71.1 ps at SS
against 58.8 ps, on the store head), and slack (hold -5.7 ps at FF on 2 head
endpoints) and electrical (3 pins up to 336.0 ps at SS) are open. Every
miss is in [signoff/pending](signoff/pending) with its figure and cause.

The top's r18 (flow 13ebfb2) holds the gates before each store head
register beside it and clocks the head 10 ps after the mean instead of
35 ps. Routed, and read by sign-off's timing checks before any ECO, it
passes port-register skew (58.5 ps at SS, now set by an early load-port
register) with no hold miss into the head and setup +20.4 ps at SS. Its
timing ECO did not complete: the attempt to route only the changed nets
stopped once on DRT-1231 and then left 494 markers against kept wires, so
the ECO keeps its full reroute, still to be run on r18
(runs/r18_top_signoff.rst).

The RTL is frozen at commit c09a09e, with three later changes that a report,
a failing test or the requirements called for, listed in the specification's
Freeze section: the scan lockup latches between slices (b6d2302), the APB
count handshake, whose halves now both reset on either reset (6ba70eb,
d1b386d), after a second review of the plan (doc/design_review.rst, R10 to
R14), and the clock gates, which now stand in the RTL behind a wrapper
(`vfu_clock_gate`, 792d280) where synthesis used to insert them. The
partition's r19 is being laid out from it (through detailed routing so far,
runs/r19_slice_clock_gates.rst); r15 and r17 predate it. The outlines are
those of the specification's Freeze section and pass the locked goals: the
slice is 131.922 x 171.450 um (22,618 um2, height over width 1.2996) and
the top 568.008 x 284.040 um (161,337 um2, width over height 1.9997), read
by `signoff run --only placement,goals` on r15 and r17.

Revision B adds the E5M2 saturation behind the operation's `sat` bit as a
functional ECO (doc/eco_e5m2_saturation.rst). Its RTL, model and test
changes stand in eco/ as patches that `make eco-tree` applies to a copy.
Its bench, lane bench, four-state run, both lockstep runs, planted faults
and sign-off's function checks pass on the RTL; its layout ECO, sign-off
and hand-off views are not built yet.

The figures below come from the runs recorded under runs/, with the commit
of the RTL and of the flow: r15 is the partition's layout at flow 9015445,
r17 the top's at flow 30b2c5d on RTL d1b386d.

| target | specification | measured | run, commit |
|---|---|---|---|
| FMA issues a cycle, sustained workload | at least 0.98 | 0.9844 | sign-off bench, r15; the top's RTL at d1b386d |
| issue to register write | at most 12 cycles | 12 | sign-off bench, r15 and d1b386d |
| dependent accumulate interval | exactly 2 cycles | 2 | sign-off bench, r15 and d1b386d |
| port traces against the trial RTL (6c33f6d) | identical, every cycle | 10 of 10 cases, the reset races left out | `make lockstep`, 792d280 |
| slice setup at SS, routed, 5% OCV | not negative | +21.3 ps | r15, 9015445 |
| slice hold at FF and SS, routed | not negative | +3.5 ps, +13.9 ps | r15 |
| slice clock-pin slew at TT | at most 60 ps | 42.8 ps | r15 |
| slice signal slew | at most 320 ps | 301.8 ps (worst pin, FF) | r15 |
| slice skew at port registers | within 58.8 ps of the mean | 33.1 ps | r15 |
| slice static IR drop | at most 2.0% (its share of 3%) | 1.09% VSS, 0.38% VDD | r15 |
| slice power, sustained workload | (reported) | 41.4 mW | r15 |
| slice DRC, LVS, routing | clean but stock-block classes | pass, pass, pass | r15 |
| slice scan chains | 8 chains that flush | 8 of 8 flush (654 and 655 flops) | `tests/scan/run.sh`, r15 |
| slice cells, placed | ceiling 54,000 | 51,527 | r15 |
| top's own cells, synthesized | planned 19,000, ceiling 24,000 | 20,568 | r17, d1b386d |
| slice starting utilization | 52% | 52.0% | `scripts/targets.sh`, r15 |
| slice and top aspect | 1.3:1 and 2:1 | 1.30 and 2.00 | `scripts/targets.sh`, r15 and r17 |
| channels between slices | at most 12 um | 11.982 um | `scripts/targets.sh`, r17 |
| no wire on M1 to M4 in the monitor keep-out | none | none at either level | `scripts/targets.sh`, r15 and r17 |
| SLVT share | at most 25% of cells | 1.83% (slice), 1.45% (top) | `scripts/targets.sh`, r15 and r17 |
| mutants caught, both levels | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 at each level | r15 and r17 |
| coverage, both levels | 90% of lines and branches | slice 100% and 100%, top 100% and 99.7% | r15 and r17 |
| top setup at SS, routed | not negative | +3.9 ps | r17, 30b2c5d |
| top hold at SS, TT and FF, routed | not negative | +19.6 and +8.4 ps; -5.7 ps at FF into `st_data[156]` (2 endpoints), open | r17 |
| top skew at port registers | within 58.8 ps of the mean | 71.1 ps at SS, 59.9 ps at TT, 55.0 ps at FF (`st_data[39]`), open | r17 |
| top skew at port registers, routed before the ECO | within 58.8 ps of the mean | 58.5 ps at SS (`u_load_port/wr_data[157]`), 41.8 ps at TT, 37.9 ps at FF | r18, 13ebfb2, sign-off timing checks only |
| top clocks (skew at ports, clock-pin slew) | 58.8 ps, 60 ps | 14 of 16 items pass; clock-pin slew 50.2 ps at TT | r17 |
| top signal slew | at most 320 ps | 336.0 ps at SS (3 pins), 322.8 ps at TT (1 pin), none over at FF, open | r17 |
| top RTL comparison, equivalence | pass | pass, pass | r17 |
| top LVS, routing, DRC | clean but stock-block classes | pass, pass, pass (331 of 1,653 windows) | r17 |
| top scan chains | 9 chains that flush | 9 of 9 (3,240 and 3,245 flops through four slices, and 46) | `tests/scan/run.sh`, r17 with r15 |
| paths across the slice boundary, flat | not negative | setup +310.9 ps into and +205.5 ps out of the slices at SS; hold +11.3 ps into and +34.9 ps out of them at FF | `scripts/flat_timing.sh`, r15 and r17 |
| SLVT share, whole unit | at most 25% | 1.78% | `scripts/targets.sh`, r15 and r17 |
| static IR drop, top | at most 1.0% (its share of 3%) | 0.60% VSS, 0.69% VDD | r17 |
| static IR drop, both levels added | at most 3% a rail | 1.70% VSS, 1.07% VDD | `scripts/ir_split.py`, r15 and r17 |
| top power, sustained workload | (reported) | 187.9 mW, the slices at 41.45 mW each | r17 |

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
| `make slice-eco`, `make top-eco` | the timing ECO on the routed database: slew and hold on extracted wires (at the top also a threshold swap on setup paths, clock buffers for far registers and slew repair by `repair_design`), every net routed again along its guides (`ECO_INCREMENTAL_ROUTE=1`: only the changed nets) |
| `make slice-final`, `make top-final` | final report, GDS and the routed picture, from the ECO's database |
| `make slice-views`, `make top-views` | LEF and Liberty of a routed level, one corner a session |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels of revision A in build/handoff/A |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, the scan shift simulation, flat timing and the target scripts |
| `make slice-check`, `make top-check` | the floorplan and scan targets on a placed database |
| `make eco-tree` | revision B (the E5M2 saturation): the checkout copied to build/revision_b with eco/rtl.patch, eco/model.patch and eco/tests.patch applied |
| `make eco-function` | revision B's model test, case check, lane bench, testbench, four-state run and both lockstep runs, each in build/revision_b (also one at a time: `eco-cases`, `eco-model-test`, `eco-lane-test`, `eco-bench`, `eco-xcheck`, `eco-lockstep`, `eco-lockstep-sat`) |
| `make eco-faults` | each deliberate fault of revision B's tests/faults/list, planted in a copy, fails the test named beside it |

Each flow stage runs again only when the content of its inputs or of the
stage before it changes (scripts/stage.sh), so a fresh checkout over an old
build/ folder redoes nothing that is current. Build results go to `build/`,
which may be a link to a scratch disk.
