# Sarzana-VFU

Sarzana-VFU is the stochastic-rounding fused multiply-add vector unit of a
training processor. It computes a x b + c in 16 lanes, one 16-lane operation a
cycle, on BF16, FP8 E4M3 and FP8 E5M2 inputs with four FP32 accumulators a
lane, and writes results as FP32 (nearest even) or as BF16, E4M3 or E5M2 with
stochastic rounding. It is built for ASAP7 at 850 MHz (SS, 0.63 V, 100 C) as a
top level, `vfu`, that places one hardened partition, `vfu_slice`, four times.

![routed vfu_slice, r11](runs/vfu_slice_route.png)

The specification is [doc/spec.rst](doc/spec.rst), the port and register
behaviour is [doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Status

Both levels have been taken through placement, clock tree, routing and GDS,
and through the scripted timing ECO (the partition in r11, the top in r12). The
partition's latest sign-off run, r11b, is whole and SIGNOFF PASS: 27 checks
pass and the rest do not apply, after the ECO closed the hold misses on six
input-port paths and the slew of one collector net that r07b had left open.
The top's latest run, r12, went through the timing ECO and one whole
sign-off run and is not signed off; it is described under its own heading
below. The RTL is frozen at commit
c09a09e, with one later change that a sign-off report called for (the scan
lockup latches between slices, b6d2302), and with the outlines in the
specification's Freeze section: the slice is 131.922 x 171.450 um (core
127.602 x 167.130 um, 21,326 um2) and the top 568.008 x 284.040 um (core
563.706 x 279.720 um, 157,680 um2). The figures below come from the runs
recorded under runs/, with the commit of the RTL and of the flow.

| target | specification | measured | run, commit |
|---|---|---|---|
| FMA issues a cycle, sustained workload | at least 0.98 | 0.9844 | sign-off bench, r07, c09a09e |
| issue to register write | at most 12 cycles | 12 | sign-off bench, r07 |
| dependent accumulate interval | exactly 2 cycles | 2 | sign-off bench, r07 |
| port traces against the trial RTL (6c33f6d) | identical, every cycle | 10 of 10 cases | `make lockstep`, 7c9b8d9 |
| slice setup at SS, routed, 5% OCV | not negative | +22.6 ps | r11b, fd98ce4 |
| slice hold at FF and SS, routed | not negative | +5.9 ps, +15.5 ps | r11b |
| slice clock-pin slew at TT | at most 60 ps | 41.5 ps | r11b |
| slice signal slew | at most 320 ps | 302.5 ps (worst pin, FF) | r11b |
| slice skew at port registers | within 58.8 ps of the mean | 32.6 ps | r11b |
| slice static IR drop | at most 2.0% (its share of 3%) | 1.10% VSS, 0.38% VDD | r11b |
| slice power, sustained workload | (reported) | 41.4 mW | r11b |
| slice DRC, LVS, routing | clean but stock-block classes | pass, pass, pass | r11b |
| slice scan chains | 8 chains that flush | 8 of 8 flush (654 and 655 flops) | `tests/scan/run.sh`, r11 |
| slice cells, placed | ceiling 54,000 | 51,537 | r11b |
| top's own cells, synthesized | planned 19,000, ceiling 24,000 | 20,740 | r09, b6d2302 |
| slice starting utilization | 52% | 52.0% | `scripts/targets.sh`, r11 |
| slice and top aspect | 1.3:1 and 2:1 | 1.30 and 2.00 | `scripts/targets.sh`, r11 and r09 |
| channels between slices | at most 12 um | 11.982 um | `scripts/targets.sh`, r12 |
| no wire on M1 to M4 in the monitor keep-out | none | none at either level | `scripts/targets.sh`, r11 and r12 |
| SLVT share | at most 25% of cells | 1.83% (slice), 2.77% (top) | `scripts/targets.sh`, r11 and r12 |
| mutants caught, both levels | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 at each level | r11b, r09-logic |
| coverage, both levels | 90% of lines and branches | slice 100% and 100%, top 100% and 99.7% | r11b, r09-logic |
| top setup at SS, routed | not negative | -13.5 ps (`u_issue/port_op_q` into the queue memory), open | r12, dcaa639 |
| top hold at SS, TT and FF, routed | not negative | -11.0, -2.3 and -0.7 ps (`rd_staged` into `st_data`), open | r12 |
| top skew at port registers | within 58.8 ps of the mean | 53.9 ps | r09a |
| top clocks (skew at ports, clock-pin slew) | 58.8 ps, 60 ps | 14 of 16 items pass, open (r09: 109.3 ps at one pin) | r12 |
| top signal slew | at most 320 ps | 917.1 ps (75 pins at SS, the ECO's buffers on the operand nets), open | r12 |
| top RTL comparison, equivalence | pass | pass, pass | r12 |
| top LVS, routing, DRC | clean but stock-block classes | pass, pass; DRC stopped unfinished at landing, not judged | r12 |
| top scan chains | 9 chains that flush | 9 of 9 (3,240 and 3,245 flops through four slices, and 46) | `tests/scan/run.sh`, r12 with r11 |
| paths across the slice boundary, flat | not negative | setup +336.1 ps into and +219.4 ps out of the slices at SS; hold -0.4 ps at FF into `u_slice2`, open | `scripts/flat_timing.sh`, r11 and r12 |
| SLVT share, whole unit | at most 25% | 1.96% | `scripts/targets.sh`, r11 and r12 |
| static IR drop, top | at most 1.0% (its share of 3%) | 0.71% VSS, 0.69% VDD | r09b |
| static IR drop, both levels added | at most 3% a rail | 1.81% VSS, 1.07% VDD | `scripts/ir_split.py`, r11b and r09b |

### The top

The top's latest run, r12 (RTL b6d2302, flow dcaa639), was laid out from
synthesis on the views of the r11 partition, and its timing ECO ran in the
chain before the final stage. Against r09 it clocks the `rd_staged` registers
at the registers' mean (they sat about 59 ps before it), gives every register
that sees over 55 ps of clock-pin slew at SS its own buffer, behind clock
gates too, and balances the slices' two pairs of clock pins on the global
routes. Its whole sign-off run (r12, `--record`) printed a result for every
check but DRC, which was still running when the session's work landed and
was stopped unfinished: 23 checks pass (rtl, equiv, bench, coverage,
mutants, gatesim, size, structure, crossings, placement, macros, grid,
routing, LVS, power, IR, corners, parasitics, SDC, constrained, exceptions,
design, lock), and slack, clocks and electrical are open under their pending
rows. The shift simulation flushes 9 of 9 chains (7,002 cycles).
Open, from the sign-off run's timing reports: setup -13.5 ps at SS
(`u_issue/port_op_q` into the queue memory's address); hold -11.0, -2.3 and
-0.7 ps at SS, TT and FF from `rd_staged[444]` into `st_data[444]`, among the
17 `st_data` pins that the ECO left where the hold path from `rd_staged` meets
the setup path from `st_ready`; and 75 pins over the slew limit at SS on the
operand nets that run to all four slices: the ECO's split put buffers at the
centre of each group of slice pins, so the long wire from the driver now ends
on those buffers (917.1 ps at worst). The clocks check's two open items were
not read from its report, which the stopped run did not write; in the flow's
extraction `ring_q[282]` has 63.8 ps of clock-pin slew at TT. Flat timing (r12 with r11) reads -0.4 ps of hold
into `u_slice2` at FF (r09: -13.8 ps into `u_slice0`); after routing the
second pair of slice clock pins came 17 ps late, where the hook had them
4.2 ps apart on the global routes.
Every open item is in [signoff/pending](signoff/pending) with its figure and
cause, and runs/r12_top_route.rst has the run; runs/r09_top_route.rst has the
previous one.

## Known weaknesses

- ASAP7 has one RC set, so the slow and fast corners differ only in their
  cell libraries. The memories have typical views only, with a 10% derate.
- The top's tree aims the slices' pins at an advance of 235 ps at SS (r09;
  280 ps in r08, where flat timing showed the slices' registers 45 to 57 ps
  ahead of the top's). The advance is balanced at SS only.
- `st_ready` still selects the 512 store-head multiplexers. Their setup is
  met only because the head registers are clocked 23 to 45 ps after the
  registers' mean, and their skew at the port is close to the 58.8 ps limit
  (53.9 ps in r09). The hold paths from `rd_staged` into the head meet the
  setup paths from `st_ready` at the same pins, so hold delay at those pins
  has little setup slack to spend: clocking `rd_staged` at the mean in r12
  left 17 such pins, down to -11.0 ps at SS in the flow's extraction.
- The timing ECO routes every net of its level again along its guides (85
  minutes for the partition, about 68 for the top), because the router could
  not route a few changed nets among kept wires. It puts hold delay cells at
  the endpoint only, so it cannot mend a pin where a hold path meets a tight
  setup path. Its slew split puts a buffer at the centre of each group of
  loads, which does not serve a net whose loads lie far from its driver: on
  the top's operand nets to the four slices (r12) the driver's wire to the
  new buffers stayed long, and their inputs saw up to 917.1 ps. Its log line
  for a split net prints the number of groups planned, so a net with one
  load reads "2 buffers" where one is inserted.
- The top's tree hook gives a register its own clock buffer when it sees
  over 55 ps at SS on placement estimates. After routing, registers under
  that figure can still exceed 60 ps at TT: in r12, `ring_q[282]` read
  63.8 ps in the flow's extraction.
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
  apart after routing (r09, before the hook: 19.3 and 43 ps), so a gap
  remains that only flat timing shows.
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
| `make slice-eco`, `make top-eco` | the timing ECO on the routed database: slew and hold on extracted wires, every net routed again along its guides |
| `make slice-final`, `make top-final` | final report, GDS and the routed picture, from the ECO's database |
| `make slice-views`, `make top-views` | LEF and Liberty of a routed level, one corner a session |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff |
| `make signoff` | both levels from a clean checkout to GDS, `signoff` on each, the scan shift simulation, flat timing and the target scripts |
| `make slice-check`, `make top-check` | the floorplan and scan targets on a placed database |

Each flow stage runs again only when the content of its inputs or of the
stage before it changes (scripts/stage.sh), so a fresh checkout over an old
build/ folder redoes nothing that is current. Build results go to `build/`,
which may be a link to a scratch disk.
