r01: vfu_slice placement
========================

The first placement of the partition with the full lane, on RTL 6c33f6d and
the flow of b4e2121 (``make slice-place``, 8 threads). The slice is 131.9 x
171.5 um, sized from the trial synthesis to 52.0% starting utilization
(5,470 um2 of cells and 5,618 um2 of banks over a 21,317 um2 core).

::

  worst setup slack, slow: -48.0 ps
  total negative slack, slow: -387.3 ps
  failing setup endpoints: 22
  worst hold slack, fast: -10.4 ps
  cells 43948, cell area 5781.3 um2, macros 5617.9 um2, core 21326.1 um2, utilization 53.5%
  SLVT cells 94 (0.2%)

Every failing endpoint is a ``normalize_sum`` bit of a lane, the register
between the two cycles of the accumulate loop. The worst path starts at the
exponent-difference register ``align_select``, whose NAND2 decode drives six
loads with a 122 ps slew, then runs through the far path's addend shifter
(OR5 and OR4 stages, 160 ps) and the Sklansky adder (360 ps) into the
register, 1,165 ps in all against 1,118 ps required.

The slack is within the 59 ps (5% of the period) allowed at this stage, so the
run was accepted and the RTL was not changed for it. The loop's first cycle is
the partition's critical stage and the first place to restructure if the
routed slack needs it. The exponent difference is known in the product cycle,
so the shifter's select decode could be registered there and taken off this
path. That has not been tried.

Hold at FF is -10.4 ps before any hold repair, on input flops, and is left to
the clock-tree stage. Not run: clock tree, routing, extraction.
