# Sarzana-VFU

Sarzana-VFU is the stochastic-rounding fused multiply-add vector unit of a
training processor. It computes a x b + c in 16 lanes, one 16-lane operation a
cycle, on BF16, FP8 E4M3 and FP8 E5M2 inputs with four FP32 accumulators a
lane, and writes results as FP32 (nearest even) or as BF16, E4M3 or E5M2 with
stochastic rounding. It is built for ASAP7 at 850 MHz (SS, 0.63 V, 100 C) as a
top level, `vfu`, that places one hardened partition, `vfu_slice`, four times.

![routed vfu_slice, r15](runs/vfu_slice_route.png)
![routed vfu, r14](runs/vfu_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the port and register
behaviour is [doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Status

Both levels have been taken through placement, clock tree, routing, the
scripted timing ECO and GDS, and through whole sign-off runs. The databases
of those runs (the partition's r11, the top's r14) were lost with their
machine's build folder, so both levels are being built again from an empty
one by `make signoff` (runs/r15_r16_rebuild.rst). The partition's new layout,
r15, is routed, through its ECO, with its views, and its whole sign-off run
is SIGNOFF PASS (27 checks pass). The top's new run, r16, stopped at global
route with setup 153.6 ps short at SS (described below); its routing, ECO
and sign-off are still to run, so the top has no routed layout now.

The RTL is frozen at commit c09a09e, with two later changes that a report or
a failing test called for, listed in the specification's Freeze section: the
scan lockup latches between slices (b6d2302) and the APB count handshake,
whose halves now both reset on either reset (6ba70eb, d1b386d), after a
second review of the plan (doc/design_review.rst, R10 to R14). The top's
figures below from r14 are therefore of RTL b6d2302 and of a layout that
no longer exists; r16 replaces them. The outlines are those of the
specification's Freeze section: the slice is 131.922 x 171.450 um (core
127.602 x 167.130 um, 21,326 um2) and the top 568.008 x 284.040 um (core
563.706 x 279.720 um, 157,680 um2). The figures below come from the runs
recorded under runs/, with the commit of the RTL and of the flow.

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
| top's own cells, synthesized | planned 19,000, ceiling 24,000 | 20,568 | r16, d1b386d |
| slice starting utilization | 52% | 52.0% | `scripts/targets.sh`, r11 |
| slice and top aspect | 1.3:1 and 2:1 | 1.30 and 2.00 | `scripts/targets.sh`, r11 and r09 |
| channels between slices | at most 12 um | 11.982 um | `scripts/targets.sh`, r12 |
| no wire on M1 to M4 in the monitor keep-out | none | none at either level | `scripts/targets.sh`, r11 and r12 |
| SLVT share | at most 25% of cells | 1.83% (slice), 2.87% (top) | `scripts/targets.sh`, r11 and r14 |
| mutants caught, both levels | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 at each level | r15; the top's at eaa46bf (`--only mutants`) |
| coverage, both levels | 90% of lines and branches | slice 100% and 100%, top 100% and 99.7% | r15; the top's at d1b386d (`--only coverage`) |
| top setup at SS, routed | not negative | +15.4 ps | r14, c516409 |
| top hold at SS, TT and FF, routed | not negative | +8.1 and +3.9 ps; -6.0 ps at FF into `wr_data[99]`, open | r14 |
| top skew at port registers | within 58.8 ps of the mean | 55.1 ps at SS (`st_data[85]`) | r14 |
| top clocks (skew at ports, clock-pin slew) | 58.8 ps, 60 ps | 16 of 16 items pass | r14 |
| top signal slew | at most 320 ps | 324.9 ps at SS (1 pin), 338.3 ps at FF (19 pins on one net), open | r14 |
| top RTL comparison, equivalence | pass | pass, pass | r14 |
| top LVS, routing, DRC | clean but stock-block classes | pass, pass, pass (331 of 1,653 windows) | r14 |
| top scan chains | 9 chains that flush | 9 of 9 (3,240 and 3,245 flops through four slices, and 46) | `tests/scan/run.sh`, r14 with r11 |
| paths across the slice boundary, flat | not negative | setup +399.7 ps into and +218.8 ps out of the slices at SS; hold -12.7 ps at FF into `u_slice2`, open | `scripts/flat_timing.sh`, r11 and r14 |
| SLVT share, whole unit | at most 25% | 1.97% | `scripts/targets.sh`, r11 and r14 |
| static IR drop, top | at most 1.0% (its share of 3%) | 0.76% VSS, 0.69% VDD | r14 |
| static IR drop, both levels added | at most 3% a rail | 1.86% VSS, 1.07% VDD | `scripts/ir_split.py`, r11b and r14 |

### The top

r16 builds the top again from synthesis on the RTL with the handshake fix,
with the cells' 320 ps slew limit now set in the top's SDC, so that the
flow's repair sees the slice pins (placement buffered 441 nets), and with
the timing ECO aiming hold at 15 ps, and at 25 ps at the slices' pins. After
its clock tree and repair it read setup -96.5 ps at SS on the `st_ready`
paths into the store head (r12: -40.2 ps), and -153.6 ps on 1,422 endpoints
after the global route's repair (r12: -79.0 ps on 784), so it was not taken
into detailed routing. Two buffers of the `st_ready` fan-out that drive long
wires take 110 and 117 ps on the worst path, and the 512 head registers
are spread over about 410 um of the die's width from the east-edge port;
the cause of the difference from r12 was not found
(runs/r15_r16_rebuild.rst). What follows is r14, the
last top that was routed and signed off, on RTL b6d2302.

The top's latest routed layout, r14, was r12's routed database (RTL b6d2302, on the
r11 partition's views) with the timing ECO run again with the steps that
r12's sign-off run called for (flow c516409): a threshold swap from LVT to
SLVT on paths under 5 ps of setup, a clock buffer for register clock pins
over 58 ps at SS, hold cells put back along the hold path where the data pin
has no setup slack for them, and the slow nets (over 256 ps at SS) rebuffered
by `repair_design` and by buffer chains from their drivers, before the hold
cells. r13 was the first run of those steps, with the hold cells placed
before the slew repair; runs/r13_top_eco.rst has both.

r14's whole sign-off run (`signoff run signoff/vfu.toml -j 12 --record`,
65 minutes; DRC finished last, at 3,903 s) is SIGNOFF OPEN: 27 checks pass, DRC among them
(0 markers outside the 17 stock-block rules, on 331 of the 1,653 windows),
with LVS, routing, clocks, IR (0.76% VSS, 0.69% VDD), power (188.1 mW),
equiv, rtl, gatesim and mutants, and slack and electrical are open under
their pending rows. `scripts/targets.sh` passes on r14 and r11, the IR split
included.

Open from its reports: hold -6.0 ps at FF into `u_load_port/wr_data[99]`
and `[97]`, whose clock pins the ECO's clock step buffered (the new clock
wire came out slower once routed than the placement parasitics on which
hold was read); one pin over the 320 ps slew limit at SS
(`u_gen_state/_1829_/A2`, 324.9 ps, on a net that read 239.3 ps before the
ECO) and 7 at TT and 19 at FF on the store port's 62-load net
`u_store_port/net8004` (up to 338.3 ps), which the ECO buffered from its
driver with one cell while judging slew at SS only. Setup is +15.4 ps at SS,
every clocks item passes (r12's two clock pins over 60 ps at TT are
buffered; port-register skew 55.1 ps at SS), and the 17 `st_data` pins that
r12 left have their hold cells on the `rd_staged` branch. The shift simulation flushes 9
of 9 chains (7,002 cycles). Flat timing (r14 with r11) reads -12.7 ps of
hold at FF from `wr_data[360]` into `u_slice2`: the second pair of slice
clock pins comes 23 to 28 ps after the first. Every open item is in
[signoff/pending](signoff/pending) with its figure and cause; runs/r12_top_route.rst
has the run that r13 and r14 start from.

## Known weaknesses

- ASAP7 has one RC set, so the slow and fast corners differ only in their
  cell libraries. The memories have typical views only, with a 10% derate.
- The top's tree aims the slices' pins at an advance of 235 ps at SS (r09;
  280 ps in r08, where flat timing showed the slices' registers 45 to 57 ps
  ahead of the top's). The advance is balanced at SS only.
- `st_ready` still selects the 512 store-head multiplexers. Their setup is
  met only because the head registers are clocked 23 to 45 ps after the
  registers' mean, and their skew at the port is close to the 58.8 ps limit
  (55.1 ps at SS in r14). The hold paths from `rd_staged` into the head meet the
  setup paths from `st_ready` at the same pins, so hold delay at those pins
  has little setup slack to spend: clocking `rd_staged` at the mean in r12
  left 17 such pins, down to -11.0 ps at SS in sign-off. Since r13 the timing
  ECO puts their delay cells back on the hold path, at the multiplexer's
  input from `rd_staged`, and none is left.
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
  there (r12), and only the timing ECO rebuffered them. The SDC now sets the
  cells' 320 ps for the whole design (r16); whether that closes the slew
  misses is not yet known.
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
- Clock gates are inserted by synthesis as ICGx1 cells, with no RTL wrapper,
  although the requirements ask for one.
- The floorplan check reads routed wire shapes through OpenROAD's Python
  interface (scripts/wire_shapes.py), since its Tcl cannot. A wire that ends
  on a slice pin may overlap the slice's outline by the pin's depth plus
  0.2 um without counting as a crossing.
- The top's hook balances the two pairs of slice clock pins on the global
  routes' estimates. In r12 it left them 4.2 ps apart there, and 17 ps
  apart after routing (r09, before the hook: 19.3 and 43 ps). In r14, after
  the timing ECO had routed every net again, the second pair came 23 to 26 ps
  after the first at SS and 25 to 28 ps at FF, and flat timing reads -12.7 ps
  of hold at FF into `u_slice2`, a miss that the top's own timing on the
  slice's views does not show.
- Flat timing sets the scan flops' SI endpoints false in func mode, after
  checking that the constraints hold every scan flop's SE at 0, and times
  shift mode at FF only, with scan_en left free, because OpenSTA passes no
  clock edge through a gate whose SE is held at 1.
- The synthesis comment in flow/synth.tcl gives `vfu_store_port*/w:head_q`
  as an example selection, while the top's setting names `st_data`, the
  port that the head register's wire takes the name of after clean-up.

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

Each flow stage runs again only when the content of its inputs or of the
stage before it changes (scripts/stage.sh), so a fresh checkout over an old
build/ folder redoes nothing that is current. Build results go to `build/`,
which may be a link to a scratch disk.
