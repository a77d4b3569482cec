E5M2 saturation (revision B)
============================

Revision B of Sarzana-VFU lets an FMA that writes an E5M2 result saturate to
the largest finite E5M2 value, 57344, where revision A overflows to infinity.
The operation's ``sat`` bit (``iss_op[12]``, ``op_sat`` in the slice word)
selects it for each operation. Revision A, the frozen design, ignores the bit
and stays as built, and both revisions ship.

Revision B is a functional ECO on revision A's routed partition. Its RTL,
model and test changes stand as patches in ``eco/``, which the build applies
to a copy of the checkout, and a script changes the routed ``vfu_slice``
database. The top level is not changed. The model change is in
``eco/model.patch``. The RTL patch, the test patches, the ECO script and the
sign-off configurations are written once this plan has been reviewed.

Behaviour
---------

The stochastic rounding rules of the specification are unchanged. Revision B
changes only the code that an E5M2 result takes when its magnitude would pass
57344. For 2^15 <= \|x\| < 2^16 the rounding position is q = 13, so with
``t = floor(|x| 2^3)`` the result is at most 57344 when t + r < 2^19 and
carries out of the top binade to 65536 when t + r >= 2^19.

E5M2 results of an FMA with ``wb`` and ``out_fmt`` = 3:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - x
     - ``sat`` clear, and revision A
     - ``sat`` set
   * - finite, rounded result at most 57344: x = 57344, 49152 < \|x\| <
       57344, and 57344 < \|x\| < 65536 with t + r < 2^19
     - as rounded
     - as rounded
   * - finite, 57344 < \|x\| < 65536 with t + r >= 2^19 (a carry out of the
       top binade)
     - infinity (0x7C, 0xFC)
     - 57344 (0x7B, 0xFB)
   * - finite, \|x\| >= 65536 before rounding, beyond FP32's range too
     - infinity (0x7C, 0xFC)
     - 57344 (0x7B, 0xFB)
   * - infinite (an infinite a or b, or an infinite accumulator)
     - infinity (0x7C, 0xFC)
     - infinity (0x7C, 0xFC)
   * - NaN (a NaN input, infinity times zero, or infinities of opposite
       signs)
     - 0x7E
     - 0x7E
   * - zero, subnormal, any other finite x
     - as rounded
     - as rounded

The sign of a saturated result is the sign of x. Everything else is as
without the bit:

================================== ==========================================================
item                               with ``sat`` set
================================== ==========================================================
BF16 result                        infinity above the largest finite value, as in revision A
E4M3 result                        448 above the largest finite value, as in revision A
FP32 result (nearest even)         RNE32(x), with overflow to infinity
accumulator                        RNE32(x), with overflow to infinity
generator                          one step for every stochastic write-back
FMA without ``wb``                 no result is written and the generator does not step
NOP, LOAD, STORE, CTXSW, SEED      the bit is ignored
================================== ==========================================================

A sum already past the top binade saturates in the same way as a carry out
of it. The specification has one rule for both (a result above the largest
finite value), the model tests one condition (the packed magnitude above the
largest finite code), and the RTL has one signal for both
(``vfu_sr_pack``'s ``overflow``, taken from the exponent field after the
carry's increment). Saturating the carry alone would give 57344 for x =
65535 and infinity for x = 65536, so a larger sum would overflow where a
smaller one saturates, which is what the customer's recipe wants to avoid.
It would also need a second condition in the logic. The requirement names
the carry case only, so this extension is to be confirmed in the customer's
numerics review.

An infinite x stays infinite. Such an x is infinite exactly, from an
infinite operand or accumulator, and no rounding overflowed. E4M3 already
keeps the two apart, with 448 for a finite overflow and NaN for an infinite
x. A NaN stays the canonical NaN. An x of exactly 57344, and a sum that
rounds up to 57344 within the binade, never reach the overflow code, so the
bit does not change them.

With ``sat`` set, every finite x with \|x\| > 57344 gives 57344 whatever r,
so the rounding is no longer unbiased there. For x = 61440 every result is
57344, where without the bit half of them carry.

The bit has no effect on BF16, E4M3 and FP32 results. It is defined as the
E5M2 saturation select, E4M3 saturates in both revisions by its format, and
BF16 saturation was not asked for and would add logic to the BF16 cone of
the pack. FP32 results and the accumulator are rounded by ``vfu_fma_round``
inside the two-cycle accumulate loop, which the ECO does not touch. An
accumulator that has overflowed to infinity therefore makes the next step's
x infinite, and that step's E5M2 result is infinity whatever ``sat``.

The design has no round-to-nearest path to E5M2. An ``out_fmt`` of 3 is
always rounded stochastically, and nearest-even rounding serves only FP32
results and the accumulator.

Rounding in the lane
--------------------

An operation that the lanes take in cycle X (d+4, slice cycle s+2) moves
through the lane's stage registers one stage a cycle. Each stage register is
enabled by the valid bit of the stage before it, and synthesis gates each
group's clock. The lanes never stall, so the operation taken in X is in the
pack stage in X+5.

.. list-table::
   :header-rows: 1
   :widths: 7 7 18 22 46

   * - cycle
     - slice
     - registers read
     - their enable
     - work
   * - X
     - s+2
     - ``u_ctrl`` lane fields and slot selects, collector slots
     - ``fire_s1`` (clock gate) for the control flops
     - operand decode
   * - X+1
     - s+3
     - ``multiply_*``
     - ``in_valid``
     - significand product, exponent sum
   * - X+2
     - s+4
     - ``align_*``
     - ``multiply_valid``
     - loop cycle one: align, add, leading-zero anticipation
   * - X+3
     - s+5
     - ``normalize_*``
     - ``align_valid``
     - loop cycle two: normalize, RNE32, accumulator write; the stochastic
       rounding position beside it
   * - X+4
     - s+6
     - ``stochastic_*``
     - ``normalize_valid`` and ``normalize_wb``
     - r added below the position, normalizing shift (``vfu_sr_add``);
       generator step
   * - X+5
     - s+7
     - ``pack_*``
     - ``stochastic_valid``
     - one-bit correction, round carry, exponent increment, overflow, pack
       (``vfu_sr_pack``)
   * - X+6
     - s+8
     - ``wb_data``
     - ``pack_valid``
     - result to the bank write path

For E5M2, r is added in X+4 and the carry out of the top binade shows in
X+5. There ``vfu_sr_pack`` takes the carry from bit 3 of the corrected
window, adds 1 to the exponent field, and sets ``overflow`` when the field
reaches 31, which selects the infinity code. The same ``overflow`` covers a
field of 31 or more without a carry. The FP32 rounding in ``vfu_fma_round``
(X+3) has its own carry and exponent increment on the accumulate loop, and
is not changed.

Where op_sat travels in revision A
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 32 12 48

   * - level
     - register
     - cycle
     - role
   * - top
     - ``u_issue/port_op_q[12]``
     - d-1
     - issue port flop
   * - top
     - head entries or queue memory
     -
     - held with the rest of the word
   * - top
     - ``u_scoreboard/op_sat``
     - d+1
     - drives ``op_sat`` of all four slices
   * - slice
     - ``u_ctrl/lane_fields_s0[0]``
     - s = d+2
     - input flop
   * - slice
     - ``u_ctrl/lane_fields_s1[0]``
     - s+1
     - enabled by ``fire_s0``
   * - slice
     - ``u_ctrl/sat``
     - s+2 = X
     - enabled by ``fire_s1``, drives ``in_sat`` of the four lanes
   * - lane
     - ``in_sat`` port
     - X
     - read by no logic

In the RTL the bit thus reaches each lane's port and none of its stages.
Synthesis keeps every module as its own hierarchy, so the slice's netlist
(``1_2_yosys.v``) still holds the three control flops, ``u_ctrl/sat`` behind
the ``fire_s1`` clock gate. The flow's dead-logic removal at the floorplan
then deletes them, because nothing reads their outputs ("Removed 63 unused
instances" in r15's floorplan log). In r15's routed slice the ``op_sat`` pin
(M5, north edge, 74.844 um from the west edge) connects to nothing, and the
slice's views have no timing arc on it.

The top carries the bit to the slice pins. ``u_scoreboard/op_sat``, an
``SDFHx1`` loaded from the head of the queue, drives the four ``op_sat``
pins through buffers. Top sign-off does not time that net today, because
the slice views give the pin no arc.

The logic change
----------------

For E5M2 the pack result holds the sign in bit 7, the exponent field in bits
6:2 and the fraction in bits 1:0. Bits 6:1 read 111110 only for the infinity
code 0x7C, because a field of 31 comes only from ``overflow``, which also
clears the fraction, and NaN is 0x7E. ``pack_infinity`` marks an infinite x.
Revision B therefore saturates when ::

    saturating = in_sat and pack_out_fmt = 3 and pack_result[6:1] = 111110 and not pack_infinity

and then rewrites the three low bits of the result:

================ ========================================== =========================
register         D in revision B                            D in revision A
================ ========================================== =========================
``wb_data[2]``   ``pack_result[2] and not saturating``      ``pack_result[2]``
``wb_data[1]``   ``pack_result[1] or saturating``           ``pack_result[1]``
``wb_data[0]``   ``pack_result[0] or saturating``           ``pack_result[0]``
================ ========================================== =========================

This turns 0x7C into 0x7B and 0xFC into 0xFB and leaves every other bit as
it is. The condition is met both by a carry out of the top binade and by a
sum past it, and never by an infinite x or a NaN.

The logic stands in a new module, ``vfu_sr_saturate``, between
``vfu_sr_pack`` and ``wb_data`` in each lane, and ``vfu_sr_pack`` is not
changed. Because synthesis keeps each module as its own hierarchy, revision
B's netlist of ``vfu_sr_pack`` is the same as revision A's, and the cones
that the ECO copies stop at the ``pack_result`` nets. The routed database has
these under the same names (``u_laneN/pack_result[k]``), driving the
``wb_data`` D pins directly. Folding the condition into ``vfu_sr_pack``'s
``overflow`` would resynthesize the pack cone of every result bit.

The registers whose fan-in cones change are ``u_laneN/wb_data[0]``, ``[1]``
and ``[2]`` of the four lanes, 12 in a slice. In r15's sign-off their D pins
have +498 to +553 ps of setup at SS and at least +17.8 ps of hold at FF, and
the change adds about three gate levels. The slice's worst path (+21.3 ps at
SS, into ``pack_window[9]`` in X+4) is in the stage before, which the ECO
does not touch.

Carrying op_sat to the pack stage
---------------------------------

The bit must be in a flop during X+5. Carried down each lane beside
``out_fmt``, it would take five flops a lane (one each in the multiply,
align, normalize, stochastic and pack stages), 20 a slice and 23 with the
three control flops. The four lanes take the same operation in the same
cycle and never stall, so one chain in the slice control serves all four, as
the write-back target pipe ``wb_pipe`` there already follows the lanes to
the bank write in s+8. Revision B keeps the frozen RTL's three control
flops, adds five plain flops after ``u_ctrl/sat``, and sends the last of
them to the four lanes' ``in_sat``. In revision B the lane reads ``in_sat``
in X+5, where revision A's port table has it in X. This takes 8 flops a
slice, none of them in the lanes, and 32 in the unit.

Because the chain has no enable, it holds in X+5 the ``sat`` of whatever
operation the lanes took in X. When no FMA was taken in X, ``pack_valid`` is
low in X+5 and ``wb_data`` keeps its value, so the stale bit is never used.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 22 26 8

   * - register in revision B
     - holds in
     - enable
     - clock leaf in r15
     - instance
     - chain
   * - ``u_ctrl/lane_fields_s0[0]``
     - s
     - none
     - ``clknet_leaf_15_clk_regs``
     - new ``SDFHx1`` beside ``lane_fields_s0[1]``
     - 4
   * - ``u_ctrl/lane_fields_s1[0]``
     - s+1
     - ``fire_s0``, a mux
     - ``clknet_leaf_15_clk_regs``
     - new ``SDFHx1`` beside ``lane_fields_s1[1]``
     - 4
   * - ``u_ctrl/sat``
     - X
     - ``fire_s1``, the clock gate
     - ``clknet_1_0__leaf_u_ctrl/_0566__clone2``, behind ``u_ctrl/_1029__clone2``
     - new ``SDFHx1`` beside ``out_fmt[0]``
     - 3
   * - ``u_ctrl/sat_pipe[1]`` to ``[4]``
     - X+1 to X+4
     - none
     - ``clknet_leaf_35_clk_regs``
     - ``spare_lane3_flop0`` to ``flop3``, renamed
     - 6, 6, 7, 7
   * - ``u_ctrl/sat_pipe[5]``
     - X+5
     - none
     - ``clknet_leaf_1_clk_regs``
     - ``spare_lane1_flop0``, renamed
     - 2

The first three are the registers that revision A's synthesis made and its
floorplan removed. They go back beside their neighbours,
``lane_fields_s0[1]`` at (62.2, 166.9) um and ``lane_fields_s1[1]`` at
(62.5, 163.6) um, about 17 um of wire from the ``op_sat`` pin, and
``out_fmt[0]`` at (62.3, 163.1) um. The path from the pin then matches
``op_out_fmt[0]``'s into ``lane_fields_s0[1]``, which has +215 ps of setup
at SS in r15.

The five chain flops are spare flops that the flow placed for this change
beside each lane's rounding and pack logic
(``flow/vfu_slice/spare_cells.tcl``). They are ``SDFHx1`` cells already on
clock leaves and scan chains, with D tied low. The ECO connects their D pins
into the chain and renames them to their registers, so that equivalence
pairs them by name. The four spares of lane 3 stand 2 um apart at about
(102 to 108, 112.6) um, the nearest to the control flops.
``sat_pipe[5]`` is at (34.3, 89.6) um, and its net reaches the saturation
logic of the four lanes, beside each lane's spares at about (20, 63), (36,
90), (104, 45) and (104, 113) um. It has a whole cycle for about 200 um of
wire and the buffers that repair adds.

Clock leaves and scan chains
----------------------------

The flow builds both in four steps:

- Synthesis (``flow/synth.tcl``) runs Yosys's ``clockgate`` pass. An enable
  that holds 16 flops or more gets an ``ICGx1`` whose output clocks them,
  and a smaller group keeps its enable as a mux at the D pins. In the slice
  control the ``fire_s1`` group (``a_select``, ``b_select``, ``in_fmt``,
  ``acc``, ``start``, ``out_fmt`` and ``sat``, 24 flops) is gated, and the
  ``fire_s0`` group (``a_slot_s1``, ``b_slot_s1`` and ``lane_fields_s1``,
  14 flops) is not.
- After macro placement, ``flow/scan_swap.tcl`` rebuilds every
  ``DFFHQNx*`` as the ``SDFH*`` of the same drive and threshold, connects SE
  to ``scan_en`` with SI tied low, and moves every clock gate's test enable
  onto ``scan_en``.
- After global placement, ``flow/vfu_slice/spare_cells.tcl`` places the
  spare cells and ``flow/scan_stitch.tcl`` orders every scan flop, spares
  included, into eight strips across the north edge, one chain a strip, out
  along one half of the strip and back along the other. It writes
  ``scan_chains.txt`` and ``scan_order.txt``.
- The tree builder then gives every flop, spares included, a leaf of the
  ``BUFx12`` tree, and repair clones clock gates (``u_ctrl/_1029_`` has two
  clones).

The ECO adds no clock buffer and moves or resizes none. Each new flop's CLK
joins the leaf net that clocks its neighbour, so ``u_ctrl/sat`` sits behind
the ``fire_s1`` clock gate, as revision B's synthesis groups it, and the
clock gate is its enable. Two sinks are added to ``clknet_leaf_15_clk_regs``
and one to the gated leaf. The reused spares keep their leaves.

The chains are not stitched again. Each new flop goes into a chain right
after its nearest chain flop, taking its SI from that flop's QN net, and the
next flop's SI moves to the new flop's QN. The two input-side flops go on
chain 4, whose flops stand 3.3 to 3.8 um from them, and ``u_ctrl/sat`` goes
on chain 3, so the chains hold 654 to 656 flops (r15: 654 and 655). At the
top, chain 3 grows by 4 flops and chain 4 by 8. The reused spares keep their
places in the chains. The ECO writes ``scan_chains.txt`` and
``scan_order.txt`` again for the scan shift simulation.

The short hops between neighbouring spares, and the new scan hops, are
checked for hold at FF in both modes, and the ECO's hold step repairs them
where needed. Spare-to-spare scan hops read +12.4 to +13.9 ps of hold at FF
in r15.

What stays frozen
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - revision B
   * - slice ports, pin shapes and places
     - unchanged, and the LEF abstract with them
   * - outline
     - die 131.922 x 171.450 um and core 127.602 x 167.130 um, unchanged
   * - bank macros, power grid
     - unchanged
   * - clock tree
     - no cell added, moved or resized; three sinks added on two existing
       leaves
   * - placed cells
     - none moved or removed; new cells go into free sites
   * - routing
     - only the nets that the ECO changes are routed again, incrementally
   * - top level
     - netlist, placement, routing and clock tree unchanged; it reads
       revision B's slice views and GDS
   * - revision A
     - RTL, scripts, model and tests unchanged, so make rebuilds revision
       A's databases as they are

The slice's ECO sign-off configuration (``signoff/vfu_slice_eco.toml``)
includes the slice's locked limits and has a ``[frozen]`` table that starts
from revision A's ``6_final.odb`` and keeps ports, pins, pin order, outline
and clock tree. Its ``except`` list names the three new sinks and the five
renamed spares, which stay in their places on their leaves. The top's
(``signoff/vfu_eco.toml``) keeps the netlist, placement and clock tree as
well. The limit of 3% of the partition's instances added or moved is 1,545
of r15's 51,527 cells, and the targets script checks it from the frozen
check's ``cells_added`` and ``cells_moved``.

Expected cell counts
--------------------

Counts are for the one slice layout, which is placed four times.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - cells
     - count
     - source
   * - new flops
     - 3
     - ``SDFHx1``, the control flops above
   * - spare flops put to use
     - 5
     - no new instance
   * - saturation logic
     - 32
     - 8 a lane, from a trial mapping of the condition and the correction
       with Yosys and ABC on the LVT SS libraries
   * - control logic
     - about 8
     - the ``fire_s0`` mux (2, as for ``lane_fields_s1[1]``), inverters for
       the flops' QN-only outputs (up to 5), an input buffer on ``op_sat``
   * - buffers on ``sat_pipe[5]``, hold cells
     - about 5
     - estimate
   * - total added
     - about 50
     - 0.1% of r15's 51,527 cells, against 1,545 (3%)

The 21 spare gates of each lane are left in place for later fixes.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - test
     - what it covers in revision B
   * - ``model/test_vfu_model.py`` (``eco/model.patch``)
     - every row of the behaviour tables, against the test's own reference,
       which takes ``sat`` too; that ``sat`` changes nothing but the E5M2
       overflow codes of a finite x; that a whole-unit FMA steps the
       generators and writes the accumulators alike with ``sat`` set and
       clear
   * - bench cases, regenerated with the patched model
     - ``formats`` has 110 saturating results (40 carries, 70 past the
       binade), ``random_1`` 92 and ``random_2`` 69, all checked by the
       bench on RTL and netlists
   * - new directed section in ``formats``
     - a carry with a chosen r, x = 57344, rounding to 57344 without a
       carry, sums past the binade and beyond FP32's range, infinite
       operands and an infinite accumulator, NaN, BF16, E4M3 and FP32 with
       ``sat`` at their overflow, ``sat`` without ``wb``, and back-to-back
       FMAs with ``sat`` alternating, with and without gaps, so that a chain
       off by a stage fails
   * - lane bench
     - regenerated vectors (258 saturating results, all past the binade)
       and directed carries, with ``in_sat`` applied five cycles after the
       record's X
   * - lockstep
     - revision B's RTL against the trial RTL on revision A's cases, with
       ``sat`` cleared for both at the wrapper: identical traces on every
       port in every cycle
   * - ``signoff run signoff/vfu_slice_eco.toml``
     - equivalence with revision B's synthesis and RTL, gate-level runs,
       coverage, mutants, timing, layout, frozen
   * - ``signoff run signoff/vfu_eco.toml``
     - the top with revision B's slice views, including the ``op_sat``
       paths into the slices, timed for the first time
   * - ``tests/scan/run.sh``
     - the ECO database's eight chains flush
   * - ``tests/xcheck/run.sh``
     - no control output unknown after reset, on revision B's RTL
   * - ``scripts/flat_timing.sh``, ``scripts/targets.sh``
     - flat timing across the slice boundary, and the targets, on revision
       B's slice with the unchanged top

The model change was checked in a copy of the checkout with the patch
applied. The model's test passes 35 of 35. Regenerating ``tests/cases``
and ``tests/lane/vectors.hex`` with the patched model and ``sat`` held at 0
gives files identical to the committed ones. With the ``sat`` bits as
generated, every rounding that ``sat`` changes is an E5M2 overflow of a
finite x turned from 0x7C or 0xFC into 0x7B or 0xFB. In ``formats`` the
stores then differ in exactly those 110 elements. In the random cases later
results differ too, where an operation reads a saturated result back. Six
wrong models each fail two to four of the new and changed tests: saturating
to infinity, saturating without the sign, saturating every narrow format,
saturating the carry alone, saturating with ``sat`` clear, and saturating an
infinite x. The RTL, the benches and sign-off have not been run on revision
B, since its RTL patch is not yet written.
