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
floorplans. Clock trees, routing, scan stitching and the whole sign-off run
are not done yet, so nothing is signed off.

| target | specification | measured | run, commit |
|---|---|---|---|
| FMA issues a cycle, sustained workload | at least 0.98 | 0.9844 | bench `test=workload`, PENDING |
| issue to register write | at most 12 cycles | 12 | bench `test=workload`, PENDING |
| dependent accumulate interval | exactly 2 cycles | 2 | bench `test=workload`, PENDING |
| testbench cases | all pass | 10 of 10 | `tb/run.sh`, PENDING |
| lockstep against the trial RTL | identical port traces | 10 of 10 cases | `tests/lockstep/run.sh`, PENDING |
| slice placed setup slack at SS | no worse than -59 ps at this stage | PENDING | PENDING |
| top placed setup slack at SS | no worse than -59 ps at this stage | PENDING | PENDING |
| slice cells | planned 27,000, ceiling 54,000 | PENDING | PENDING |
| top cells, own logic | planned 12,000, ceiling 24,000 | PENDING | PENDING |
| slice starting utilization | 52% | PENDING | PENDING |
| SLVT share | at most 25% | PENDING | PENDING |
| channels between slices | at most 12 um | PENDING | PENDING |
| mutants caught | 26 of 30, 14 of 20 in control | PENDING | PENDING |

Open items stand in [signoff/pending](signoff/pending) and, for the
testbench, in tb/pending. The runs and their records are in
[runs/](runs/README.rst).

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
| `make slice-check`, `make top-check` | the floorplan and scan targets on a placed database |

Build results go to `build/`, which may be a link to a scratch disk.
