# Sarzana-VFU

Sarzana-VFU is the stochastic-rounding fused multiply-add vector unit of a
training processor. It computes a x b + c in 16 lanes, one 16-lane operation a
cycle, on BF16, FP8 E4M3 and FP8 E5M2 inputs with four FP32 accumulators a
lane, and writes results as FP32 (nearest even) or as BF16, E4M3 or E5M2 with
stochastic rounding. It is built for ASAP7 at 850 MHz (SS, 0.63 V, 100 C) as a
top level, `vfu`, that places one hardened partition, `vfu_slice`, four times.

![routed vfu_slice, r15](runs/vfu_slice_route.png)
![routed vfu, r17](runs/vfu_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the port and register
behaviour is [doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Status

Both levels are routed, through their timing ECO, with GDS and whole
sign-off runs in both modes, on a build folder made again from empty in
this checkout's history (runs/r15_r16_rebuild.rst, runs/r17_top_route.rst).
The partition's r15 is SIGNOFF PASS (27 checks). The top's r17 is SIGNOFF
FAIL: 26 checks pass, clocks fails on port-register skew (71.1 ps at SS
against 58.8 ps), and slack (hold -5.7 ps at FF on 2 endpoints) and
electrical (3 pins up to 336.0 ps against 320 ps at SS) are open. Every miss
is in [signoff/pending](signoff/pending) with its figure and cause. The
next run, r18, changes the top's placement and tree for those misses (see
"The top" below); it has not yet been taken to sign-off.

The RTL is frozen at commit c09a09e, with three later changes that a report,
a failing test or the requirements called for, listed in the specification's
Freeze section: the scan lockup latches between slices (b6d2302), the APB
count handshake, whose halves now both reset on either reset (6ba70eb,
d1b386d), after a second review of the plan (doc/design_review.rst, R10 to
R14), and the clock gates, which now stand in the RTL behind a wrapper
(`vfu_clock_gate`) where synthesis used to insert them. The layouts below
were built before the last change. Both levels have been synthesized from it
and compared with it (equiv and rtl pass), but not yet laid out. The outlines
are those of the specification's Freeze section: the slice is 131.922 x
171.450 um (core 127.602 x 167.130 um, 21,326 um2) and the top 568.008 x
284.040 um (core 563.706 x 279.720 um, 157,680 um2). The figures below come
from the runs recorded under runs/, with the commit of the RTL and of the
flow: r15 is the partition's layout at flow 9015445, r17 the top's at flow
30b2c5d on RTL d1b386d.

| target | specification | measured | run, commit |
|---|---|---|---|
| FMA issues a cycle, sustained workload | at least 0.98 | 0.9844 | sign-off bench, r15; the top's RTL at d1b386d |
| issue to register write | at most 12 cycles | 12 | sign-off bench, r15 and d1b386d |
| dependent accumulate interval | exactly 2 cycles | 2 | sign-off bench, r15 and d1b386d |
| port traces against the trial RTL (6c33f6d) | identical, every cycle | 10 of 10 cases, the reset races left out | `make lockstep`, eaa46bf |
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

### The top

r16 (runs/r15_r16_rebuild.rst) stopped at global route with setup -153.6 ps
at SS, every worst path from `st_ready` into the 512 store head registers:
the placer had spread the head over about 410 um of the strip, away from the
east-edge port where `st_ready` enters and `st_data` leaves. r17
(runs/r17_top_route.rst, flow 30b2c5d) holds the head registers in two
columns beside the east edge through global placement, each at the height
of its `st_data` pin. Setup on ideal clocks at placement went from -195.5 to
-23.7 ps, the tree's repair met setup, global route took 10 minutes (r16:
45) with setup met on every functional path, and detailed routing ended
with 0 violations.

r17's whole sign-off run (`signoff run signoff/vfu.toml -j 12 --record`,
59 minutes) is SIGNOFF FAIL: 26 checks pass, among them DRC (0 markers
outside the 17 stock-block rules, on 331 of the 1,653 windows), LVS,
routing, IR (0.60% VSS, 0.69% VDD), power (187.9 mW), equiv, rtl, gatesim,
mutants, coverage and crossings. Setup is +3.9 ps at SS. The misses:

- clocks: port-register skew 71.1 ps at SS and 59.9 ps at TT against
  58.8 ps, on the store head. The tree hook clocks the head 35 ps after the
  registers' mean so that `st_ready` meets setup; it read +31.6 to
  +44.8 ps on placement parasitics, and sign-off reads up to +71.1 ps.
- slack: hold -5.7 ps at FF from `ring_q[1180]` into `st_data[156]`
  (2 endpoints), where the head's clock comes 95.6 ps after the ring's.
- electrical: 3 pins from 325.7 to 336.0 ps at SS and 1 at 322.8 ps at TT
  against 320 ps, none at FF (r14: 19 at FF).

The run read signoff/pending before its r17 rows were written, so clocks
counts as failed there; it was not run again. The shift simulation flushes
9 of 9 chains (7,002 cycles), flat timing passes every path across the
slice boundary (the slice clock pins 5.5 ps apart, r14: 23 to 26 ps) and
fails on the same two head paths as sign-off, and `scripts/targets.sh`
passes on r17 and r15.

r18 (flow 13ebfb2) goes after the first two misses at their cause: it
holds the two levels of gates private to each head register's data pin
beside the register, gives each net that reaches many of them a two-level
buffer tree, and lowers the head's clock aim from 35 to 10 ps. At its global
route the worst path from `st_ready` has +49.0 ps at SS (r17: +22.5 ps) with
the head 14.9 to 31.9 ps after the registers' mean. Its detailed routing,
ECO and sign-off are still to run (runs/r17_top_route.rst); the build
folder's top stages are now r18's, in place of r17's.

## Known weaknesses

- ASAP7 has one RC set, so the slow and fast corners differ only in their
  cell libraries. The memories have typical views only, with a 10% derate.
- The top's tree aims the slices' pins at an advance of 235 ps at SS (r09;
  280 ps in r08, where flat timing showed the slices' registers 45 to 57 ps
  ahead of the top's). The advance is balanced at SS only.
- `st_ready` still selects the 512 store-head multiplexers. Since r17 the
  head stands beside the east-edge port, but its setup is met only because
  the head registers are clocked after the registers' mean (aimed at 35 ps
  in r17, read at up to 71.1 ps at SS in sign-off, over the 58.8 ps
  port-skew limit). The hold paths from the ring and from `rd_staged` into
  the head meet the setup paths from `st_ready` at the same pins, so hold
  delay at those pins has little setup slack to spend: r17 left 2 of them
  at -5.7 ps at FF. Since r13 the timing ECO puts their delay cells back on
  the hold path, at the multiplexer's input, where it can.
- The timing ECO routes every net of its level again along its guides (85
  minutes for the partition, about 65 for the top), because the router could
  not route a few changed nets among kept wires. Nets that it does not change
  therefore move too: in r14 `u_gen_state/_1829_/A2` read 239.3 ps before the
  ECO and 324.9 ps after it, against the 320 ps limit, and in r13 another net
  went from 260.8 to 339.6 ps.
- The top's ECO steps (r13 and r14) read slew at SS only: the store port's
  62-load net `u_store_port/net8004`, which the resizer left alone, got one
  BUFx12f beside its driver, and its loads came out at up to 338.3 ps at FF
  and 321.7 ps at TT in r14's sign-off run while passing at SS. A chain
  groups loads by their distance from the driver only, with no limit on the
  count of loads in a group.
- The ECO's clock step buffers register clock pins over 58 ps at SS, and the
  hold step then reads the new clock nets on placement parasitics. Once
  routed, the buffer that serves `wr_data[97]` and `[99]` took 35.3 ps at FF
  with its input wire, more than estimated, and both pins missed hold by up
  to 6.0 ps at FF in r14's sign-off run.
- The ECO's report counts the cells that it inserts itself under "cells
  added"; the buffers that `repair_design` inserts are given on their own
  line, not in that count. Its log line for a net split in the partition's
  way prints the number of groups planned, so a net with one load reads
  "2 buffers" where one is inserted.
- Up to r14 the top's SDC set no max_transition, and the slice's views give
  its input pins none, so the flow's repair never limited the slew at the
  slice pins: the operand nets reached the routed layout with 400 to 870 ps
  there (r12), and only the timing ECO rebuffered them. The SDC sets the
  cells' 320 ps for the whole design since r16; r17's sign-off found no pin
  over it at FF (r14: 19) and 3 at SS, up to 336.0 ps, on nets that the
  timing ECO's own report lists over its 256 ps target after it routed every
  net again.
- The lockstep run leaves out the bench's reset races (`+no_core_races`,
  `+no_apb_races`), because the trial RTL predates the fix of either reset in
  mid-access. The bench judges those races against the specification on its
  own.
- The bench's back-to-back counter reads after each reset race catch the
  handshake fault of 6ba70eb in one APB reset race only, at the 10 ns core
  clock, where a probe of 7,008 reset placements found 52. Which race hits
  the fault depends on where the clock edges fall.
- The APB side now releases the core half of the count handshake two `clk`
  edges after its own half, so the first counter read after either reset
  waits those edges longer. The interface manual bounds a counter read at 12
  `pclk` cycles with `clk` running, which the bench checks.
- The top's tree hook gives a register its own clock buffer when it sees
  over 55 ps at SS on placement estimates. After routing, registers under
  that figure could still exceed 60 ps at TT (r12: `ring_q[282]` at 62.9 ps
  in sign-off); the timing ECO's clock step now buffers those over 58 ps at
  SS on the extracted wires (five registers in r13 and r14).
- Upsizing the clock drivers after the tree also sped up some upper branches
  of the partition's register tree, which is the likely cause of its 1,103
  hold buffers at the tree (46 in r05).
- `apb_ready` and `apb_slverr` are their flops ANDed with the synchronized
  APB reset, so that no access completes in the first edge of an asynchronous
  reset. They are not driven by a flop alone.
- The lockstep run compares `st_data` only while `st_valid` is high,
  because the data outside a transfer is not specified.
- Verilator simulates two states, so the testbench's unknown-value checks act
  only in the Icarus four-state run (tests/xcheck), which is short. The scan
  shift simulation runs from three initial states in place of unknowns.
- The floorplan check reads routed wire shapes through OpenROAD's Python
  interface (scripts/wire_shapes.py), since its Tcl cannot. A wire that ends
  on a slice pin may overlap the slice's outline by the pin's depth plus
  0.2 um without counting as a crossing.
- The top's hook balances the two pairs of slice clock pins on the global
  routes' estimates. In r12 it left them 4.2 ps apart there, and 17 ps
  apart after routing (r09, before the hook: 19.3 and 43 ps). In r14, after
  the timing ECO had routed every net again, the second pair came 23 to 26 ps
  after the first at SS, and flat timing read -12.7 ps of hold at FF into
  `u_slice2`, a miss that the top's own timing on the slice's views did not
  show. In r17 the hook read them 5.8 ps apart, flat timing 5.5 ps, and
  hold into the slices passes (+11.3 ps at FF); nothing in the flow holds
  them together after the global route.
- The flow times the top in func mode with `scan_en` free, so that scan
  paths get hold repair, and so it also times the scan inputs at the
  functional period. Its repair then works on paths that sign-off does not
  time: at r17's global route the only two endpoints under 0 were scan inputs
  fed from a lockup latch through about 430 ps of wire buffers, half a cycle
  from the latch's falling edge (-38.5 ps). The timing ECO read -1.1 ps of
  setup after routing in that mode, where sign-off reads +3.9 ps in func
  mode; the path behind the ECO's figure was not read.
- Flat timing sets the scan flops' SI endpoints false in func mode, after
  checking that the constraints hold every scan flop's SE at 0, and times
  shift mode at FF only, with scan_en left free, because OpenSTA passes no
  clock edge through a gate whose SE is held at 1.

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
| `make slice-eco`, `make top-eco` | the timing ECO on the routed database: slew and hold on extracted wires (at the top also a threshold swap on setup paths, clock buffers for far registers and slew repair by `repair_design`), every net routed again along its guides |
| `make slice-final`, `make top-final` | final report, GDS and the routed picture, from the ECO's database |
| `make slice-views`, `make top-views` | LEF and Liberty of a routed level, one corner a session |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, the scan shift simulation, flat timing and the target scripts |
| `make slice-check`, `make top-check` | the floorplan and scan targets on a placed database |
| `make eco-tree` | revision B (the E5M2 saturation): the checkout copied to build/revision_b with eco/rtl.patch, eco/model.patch and eco/tests.patch applied |
| `make eco-function` | revision B's model test, case check, lane bench, testbench, four-state run and both lockstep runs, each in build/revision_b (also one at a time: `eco-cases`, `eco-model-test`, `eco-lane-test`, `eco-bench`, `eco-xcheck`, `eco-lockstep`, `eco-lockstep-sat`) |
| `make eco-faults` | each deliberate fault of revision B's tests/faults/list, planted in a copy, fails the test named beside it |

Each flow stage runs again only when the content of its inputs or of the
stage before it changes (scripts/stage.sh), so a fresh checkout over an old
build/ folder redoes nothing that is current. Build results go to `build/`,
which may be a link to a scratch disk.
