# Sarzana-VFU

Sarzana-VFU is the stochastic-rounding fused multiply-add vector unit of a
training processor. It computes a x b + c in 16 lanes, one 16-lane operation a
cycle, on BF16, FP8 E4M3 and FP8 E5M2 inputs with four FP32 accumulators a
lane, and writes results as FP32 (nearest even) or as BF16, E4M3 or E5M2 with
stochastic rounding. It is built for ASAP7 at 850 MHz (SS, 0.63 V, 100 C) as a
top level, `vfu`, that places one hardened partition, `vfu_slice`, four times.

![routed vfu_slice, r07](runs/vfu_slice_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the port and register
behaviour is [doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Status

Both levels have been taken through placement, clock tree, routing, a
scripted ECO and GDS, and each has had a whole `signoff` run in both modes
(`func` and `shift`). Nothing is signed off yet. The partition's latest run
(r07b) is SIGNOFF OPEN: it passes 25 checks, and two are open in
[signoff/pending](signoff/pending): hold at FF misses by 7.8 ps on six
input-port paths, and one collector net of 88 loads reaches 360.5 ps of slew
against 320. The top's run is described under its own heading below. The RTL is frozen at commit
c09a09e, with the outlines in the specification's Freeze section: the slice
is 131.922 x 171.450 um (core 127.602 x 167.130 um, 21,326 um2) and the top
568.008 x 284.040 um (core 563.706 x 279.720 um, 157,680 um2). The figures
below come from the runs recorded under runs/, with the commit of the RTL and
of the flow.

| target | specification | measured | run, commit |
|---|---|---|---|
| FMA issues a cycle, sustained workload | at least 0.98 | 0.9844 | sign-off bench, r07, c09a09e |
| issue to register write | at most 12 cycles | 12 | sign-off bench, r07 |
| dependent accumulate interval | exactly 2 cycles | 2 | sign-off bench, r07 |
| port traces against the trial RTL (6c33f6d) | identical, every cycle | 10 of 10 cases | `make lockstep`, 7c9b8d9 |
| slice setup at SS, routed, 5% OCV | not negative | +20.9 ps | r07a, ceb84ab |
| slice hold at FF and SS, routed | not negative | -7.8 ps (6 input-port paths), -2.1 ps; open | r07a |
| slice clock-pin slew at TT | at most 60 ps | 43.2 ps | r07a |
| slice signal slew | at most 320 ps | 360.5 ps (34 pins of one net at SS), open | r07a |
| slice skew at port registers | within 58.8 ps of the mean | 33.1 ps | r07a |
| slice static IR drop | at most 2.0% (its share of 3%) | 1.09% | r07a |
| slice power, sustained workload | (reported) | 41.4 mW, of it 33.8 mW in the banks | r07a |
| slice DRC, LVS, routing | clean but stock-block classes | 0 markers, pass, pass | r07a |
| slice scan chains | 8 chains that flush | 8 of 8 flush (654 and 655 flops) | `tests/scan/run.sh`, r07 |
| slice cells, placed | ceiling 54,000 | 51,472 | r07a |
| top's own cells, synthesized | planned 19,000, ceiling 24,000 | 20,612 | r08, c3d49b3 |
| slice starting utilization | 52% | 52.0% | r07 |
| slice and top aspect | 1.3:1 and 2:1 | 1.30 and 2.00 | r07, r08 |
| channels between slices | at most 12 um | 11.982 um | r08 |
| SLVT share | at most 25% of cells | 1.83% (slice) | `scripts/targets.sh`, r07 |
| mutants caught, both levels | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | r07b, r08a |
| coverage, both levels | 90% of lines and branches | slice 100% and 100%, top 100% and 99.7% | r07b, r08a |
| top setup at SS, routed | not negative | -58.1 ps (`st_ready` into 489 `st_data` flops) | r08a, c3d49b3 |
| top hold at FF, routed | not negative | -17.2 ps (141 store-ring endpoints) | r08a |
| top skew at port registers | within 58.8 ps of the mean | 45.2 ps | r08a |
| top clock-pin slew at TT | at most 60 ps | 118.4 ps (1 pin) | r08a |
| top signal slew | at most 320 ps | 379.7 ps (43 pins at SS) | r08a |
| top scan chains | 9 chains that flush | 9 of 9 (3,236 to 3,241 flops through four slices, and 46) | `tests/scan/run.sh`, r08 |
| paths across the slice boundary, flat | not negative | +52.3 ps setup at SS, +32.5 ps hold at FF | `scripts/flat_timing.sh`, r07 and r08 |
| SLVT share, whole unit | at most 25% | 1.92% | `scripts/targets.sh`, r07 and r08 |
| static IR drop, top | at most 1.0% (its share of 3%) | 1.06% VSS, 1.11% VDD | r08a |
| static IR drop, both levels added | at most 3% a rail | 2.15% VSS, 1.49% VDD | `scripts/ir_split.py`, r07b and r08a |

### The top

The top's latest run (r08) was laid out on the final views of the r07
partition. Its sign-off ran in three parts for time (r08a with every check
but DRC, r08-drc, and r08-logic for the RTL comparison and equivalence after
an [[inserted]] entry that matched no port had stopped them in r08a). It
passes bench, coverage, mutants, size, structure, crossings, placement,
grid, routing, power, LVS, DRC (no marker outside the classes that stock
blocks break), corners, parasitics, SDC, constraints, exceptions, macros,
and gate-level simulation of the final top with four slices. Open: setup misses
by 58.1 ps from `st_ready` into the `st_data` flops, hold by 17.2 ps on the
store ring at FF, one clock pin has 118.4 ps of slew, 43 pins exceed the
signal slew limit, the slices' scan inputs differ from the synthesized
netlist behind their lockup latches, and the RTL comparison fails on
registers that synthesis merged because they hold equal values. Every open
item is in [signoff/pending](signoff/pending) with its figure and cause, and
runs/r08_top_route.rst has the run.

## Known weaknesses

- ASAP7 has one RC set, so the slow and fast corners differ only in their
  cell libraries. The memories have typical views only, with a 10% derate.
- The top's tree aims the slices' pins at an advance of 280 ps at SS. The
  routed partition's registers sit 234 to 238 ps past its pin, so in flat
  timing the slices' registers run 45 to 57 ps ahead of the top's (r08). The
  advance is balanced at SS only.
- The top's registers are clocked about 580 ps after its clock port at SS,
  since they trail the slices' branch. Enables from ports miss either way:
  behind a clock gate clocked ahead of its subtree (r06, -67.2 ps) or as a
  512-way mux select (r08, -58.1 ps).
- Two scripted ECOs that repaired hold and slew on the routed partition
  were stopped in detailed routing, at 556,075 (r05) and 578,953 (r07) router
  markers: the routed database keeps every net's global-route guides, and
  the router took all of them as its work. The ECO in the flow changes names
  and supply connections only.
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
- The floorplan check cannot read routed wire shapes from this OpenROAD's
  Tcl, so whether routing stays out of the monitor keep-out and within each
  level's layers is not checked by the project's own script (the sign-off
  routing check passes at both levels).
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
| `make slice-route`, `make top-route` | clock tree, routing and the scripted ECO |
| `make slice-final`, `make top-final` | final report, GDS and the routed picture |
| `make slice-views`, `make top-views` | LEF and Liberty of a routed level, one corner a session |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, the scan shift simulation, flat timing and the target scripts |
| `make slice-check`, `make top-check` | the floorplan and scan targets on a placed database |

Each flow stage runs again only when the content of its inputs or of the
stage before it changes (scripts/stage.sh), so a fresh checkout over an old
build/ folder redoes nothing that is current. Build results go to `build/`,
which may be a link to a scratch disk.
