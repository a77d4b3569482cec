# Sarzana-VFU

Sarzana-VFU is the stochastic-rounding fused multiply-add vector unit of a
training processor. It computes a x b + c in 16 lanes, one 16-lane operation a
cycle, on BF16, FP8 E4M3 and FP8 E5M2 inputs with four FP32 accumulators a
lane, and writes results as FP32 (nearest even) or as BF16, E4M3 or E5M2 with
stochastic rounding. It is built for ASAP7 at 850 MHz (SS, 0.63 V, 100 C) as a
top level, `vfu`, that places one hardened partition, `vfu_slice`, four times.

![placed vfu_slice](runs/vfu_slice_place.png)

The specification is [doc/spec.rst](doc/spec.rst), the port and register
behaviour is [doc/interface.rst](doc/interface.rst), the design review is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Status

The design is at its trial netlist: full-size RTL of both levels, the
testbench, constraints by mode, and both levels placed on their designed
floorplans. The partition's clock tree is built and globally routed with
setup and hold met (run r04), but its detailed routing was cut off. Routing
of the top, scan stitching, flat timing and the whole sign-off run are not
done yet, so nothing is signed off. The figures below
come from the runs recorded under runs/ and the commits named with them.

| target | specification | measured | run, commit |
|---|---|---|---|
| FMA issues a cycle, sustained workload | at least 0.98 | 0.9844 | bench `test=workload`, 7c9b8d9 |
| issue to register write | at most 12 cycles | 12 | bench `test=workload`, 7c9b8d9 |
| dependent accumulate interval | exactly 2 cycles | 2 | bench `test=workload`, 7c9b8d9 |
| testbench cases | all pass | 10 of 10 | `make bench`, 7c9b8d9 |
| port traces against the trial RTL (6c33f6d) | identical, every cycle | 10 of 10 cases | `make lockstep`, 7c9b8d9 |
| slice setup slack at SS, placed | no worse than -59 ps at this stage | -48.0 ps | r01, 6c33f6d |
| top setup slack at SS, placed | no worse than -59 ps at this stage | +23.9 ps | r03, c09a09e |
| slice at global route, tree built | setup and hold met | +10.2 ps setup at SS, +10.0 ps hold at FF, 0 overflow | r04-2, 7c9b8d9 |
| slice cells, synthesized | planned 45,000 (first estimate 27,000), ceiling 54,000 | 44,818 | r01, 6c33f6d |
| top's own cells, synthesized | planned 19,000 (first estimate 12,000), ceiling 24,000 | 18,683 | r03, c09a09e |
| slice starting utilization | 52% | 52.0% | r01 |
| slice and top aspect | 1.3:1 and 2:1 | 1.30 and 2.00 | r01, r03 |
| channels between slices | at most 12 um | 12.0 um | r03 |
| SLVT share | at most 25% of cells | 0.2% (slice), 0.1% (top) | r01, r03 |
| mutants caught, both levels | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | `signoff --only mutants`, 7c9b8d9 |
| coverage, top | 90% of lines and branches | 100% lines, 99.7% branches | `signoff --only coverage`, 7c9b8d9 |
| coverage, slice | 90% of lines and branches | 100% lines, 100% branches | `signoff --only coverage`, 7c9b8d9 |
| routed timing, IR drop, DRC, LVS, scan chains | as the specification gives | not run | none |

Open items stand in [signoff/pending](signoff/pending). The testbench has no
open item, so tb/pending is absent. The runs and their records are in
[runs/](runs/README.rst).

## Known weaknesses

- ASAP7 has one RC set, so the slow and fast corners differ only in their
  cell libraries.
- The top is timed against views of the placed slice with ideal clocks, so its
  slack is an estimate until the slice is routed and flat timing is run.
- Scan flops are in place but the chains are not stitched. Their scan inputs
  are tied, so shift mode is constrained but has not been simulated.
- ``apb_ready`` and ``apb_slverr`` are their flops ANDed with the synchronized
  APB reset, so that no access completes in the first edge of an asynchronous
  reset. They are not driven by a flop alone.
- The lockstep run compares ``st_data`` only while ``st_valid`` is high,
  because the data outside a transfer is not specified.
- Verilator simulates two states, so the testbench's unknown-value checks act
  only in the Icarus four-state run (tests/xcheck), which is short.
- Clock gates are inserted by synthesis as ICGx1 cells, with no RTL wrapper.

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
| `make slice-cts`, `make slice-route`, `make slice-final` | the partition's clock tree, routing, and final report with GDS |
| `make slice-check`, `make top-check` | the floorplan and scan targets on a placed database |

Build results go to `build/`, which may be a link to a scratch disk.
