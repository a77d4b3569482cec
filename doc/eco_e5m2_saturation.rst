E5M2 saturation (revision B)
============================

Revision B of Sarzana-VFU lets an FMA that writes an E5M2 result saturate to
the largest finite E5M2 value, 57344, where revision A overflows to infinity.
The operation's ``sat`` bit (``iss_op[12]``, ``op_sat`` in the slice word)
selects it for each operation. Revision A, the frozen design, ignores the bit
and stays as built, and both revisions ship.

Revision B is a functional ECO on revision A's routed partition. Its RTL,
model and test changes stand as patches in ``eco/`` (``rtl.patch``,
``model.patch`` and ``tests.patch``), which ``make eco-tree`` applies, in
that order, to a copy of the checkout in ``build/revision_b``. A script will
change the routed ``vfu_slice`` database. The top level is not changed. The
plan was reviewed before the RTL patch was written, and the findings of that
review stand in the design review document with the tests that cover them.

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
   * - finite, rounded result at most 57344: \|x\| = 57344, 49152 < \|x\|
       < 57344, and 57344 < \|x\| < 65536 with t + r < 2^19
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

Choices open to the numerics review
-----------------------------------

The requirement names only a carry out of the top binade. Revision B makes
the choices below, each of which the customer's numerics review may change.
Each alternative changes the model's one condition and ``vfu_sr_saturate``
alone. Three of them are wrong models on which the model's tests were seen
to fail (saturating the carry alone, saturating an infinite x, and
saturating every narrow format), and the third and fourth rows follow from
the first.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - case
     - revision B
     - alternative
   * - finite x already past the top binade (\|x\| >= 65536, also past
       FP32's range)
     - 57344
     - infinity, so that only a carry saturates
   * - infinite x (an infinite operand or accumulator)
     - infinity
     - 57344, as some FP8 saturating modes clamp infinity
   * - finite x past FP32's range
     - the accumulator is infinity and the E5M2 result is 57344, from the
       same operation
     - infinity for both
   * - 57344 < \|x\| < 65536
     - 57344 for every r, a bias of up to one E5M2 step (8192) toward zero
     - unbiased rounding with saturation of the carry only
   * - BF16 results
     - infinity above the largest finite value
     - saturation of BF16 too, which adds logic to the BF16 cone of the pack

Rounding in the lane
--------------------

An operation that the lanes take in cycle X (d+4, slice cycle s+2) moves
through the lane's stage registers one stage a cycle. Each stage register is
enabled by the valid bit of the stage before it, through a
``vfu_clock_gate`` on each group's clock. The lanes never stall, so the operation taken in X is in the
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
that the ECO copies stop at the ``pack_result`` nets. Folding the condition
into ``vfu_sr_pack``'s ``overflow`` would resynthesize the pack cone of every
result bit.

``vfu_sr_saturate`` reads only signals that exist in revision A's netlist
outside ``vfu_sr_pack``:

=========================== ============================= ==============================================
signal                      driver in revision A          readers in revision A's RTL
=========================== ============================= ==============================================
``pack_result[6:0]``        ``u_sr_pack`` output port     the D pins of ``wb_data[6:0]``
``pack_out_fmt[1:0]``       lane flops, enabled in X+4    ``u_sr_pack``
``pack_infinity``           lane flop, enabled in X+4     ``u_sr_pack``
``in_sat``                  ``u_ctrl/sat_pipe[5]``        none (new in revision B)
=========================== ============================= ==============================================

In the RTL nothing but ``wb_data`` reads ``pack_result``, so no other
consumer sees the code before it is corrected. Before the ECO touches the
database, a fanout report on r15 lists the loads of ``u_laneN/pack_result[0]``
to ``[6]``, ``pack_out_fmt``, ``pack_infinity`` and their drivers in each
lane. The ECO stops if a net is missing or has a load other than
``u_sr_pack`` or a ``wb_data`` D pin, because its cones would then need the
pack's inner nets. A dependent FMA that reads a saturated result at the
minimum issue distance is a bench case (``formats``, section 14).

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

In the RTL the chain is ``sat_pipe[1]`` to ``[5]`` in ``vfu_slice_ctrl``,
shifted every cycle, and the control's output to the lanes is renamed from
``sat`` to ``pack_sat``. The lane's ``in_sat`` now belongs to the operation
in the pack stage, X+5, where revision A's port table gives X.

The op_sat path at the top
--------------------------

In revision A no arc leads from the slice's ``op_sat`` pin, so the top's
net from ``u_scoreboard/op_sat`` through its buffers to the four pins has
been repaired for slew and capacitance only and never timed. Revision B's
slice views give the pin an arc into ``u_ctrl/lane_fields_s0[0]``, like
``op_out_fmt[0]``'s into ``lane_fields_s0[1]``. The slice's constraints
already give every ``op_*`` input the same budget of 0.700 ns from the top's
flops (the ``op_*`` port rule of the slice's sign-off configuration), so
``op_sat`` is held to what ``op_out_fmt[0]`` meets.

Before the slice ECO is committed, the top is timed with revision B's slice
views, and each of the four ``op_sat`` pins is reported beside
``op_out_fmt[0]`` of the same slice: setup at SS and hold at FF, on the
routed top of r17 or its successor. Both must be non-negative. A miss is
mended as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - miss
     - fix
   * - hold at a pin
     - a delay cell on the slice's ``op_sat`` input net inside the slice ECO,
       so that the top stays as it is
   * - setup inside the slice
     - ``lane_fields_s0[0]`` placed at the pin instead of beside its
       neighbours, within the slice ECO
   * - setup on the top's net
     - the top's ``op_sat`` buffers resized, or one buffer added, on that
       net alone. The top's configuration then keeps ``logic`` in place of
       ``netlist``, names the changed cells in its ``except`` list with the
       reason, and the top's whole sign-off runs again

Clock leaves and scan chains
----------------------------

r15, the layout that this plan reads, was built before the clock gates
moved into the RTL behind ``vfu_clock_gate``. Its flow built the leaves and
chains in four steps:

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

The RTL now gates the ``fire_s1`` group itself through
``u_ctrl/u_lane_gate``, whose clock also reaches ``sat``, and synthesis
inserts no gates. The slice's next layout, built from that RTL, takes r15's
place as the ECO's start, and the leaves, names and positions given in this
plan are read again on it before the ECO runs.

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

The top's netlist does not change, but its chains 3 and 4 run through the
slices, so the whole unit's chains are 4 and 8 flops longer. A new flop
whose SI takes its neighbour's QN also inverts the data of every flop after
it in the chain. The shift simulation follows the netlists, so the top's
flush test runs with revision B's slice netlist and chain files
(``tests/scan/run.sh vfu`` with the ECO's slice database and
``scan_chains.txt``), and the top's own chain report, which counts only the
top's flops, is written again from the same run.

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
     - none moved, and new cells go into filler sites, whose fillers are
       removed, with ``check_placement`` clean afterwards
   * - routing
     - only the nets that the ECO changes are routed again, incrementally
   * - top level
     - netlist, placement, routing and clock tree unchanged; it reads
       revision B's slice views and GDS, and its chains through the slices
       grow as above
   * - revision A
     - RTL, scripts, model and tests unchanged, so make rebuilds revision
       A's databases as they are

The slice's ECO sign-off configuration (``signoff/vfu_slice_eco.toml``)
includes the slice's locked limits and reads revision B's RTL and bench
from ``build/revision_b``. Its ``[frozen]`` table starts from revision A's
routed ``6_final.odb`` and keeps ports, pins, pin order, outline, clock tree
and placement, with the fillers excepted because the new cells take their
sites. The three new sinks and the five renamed spares join the ``except``
list once the ECO has named them, in the form that the frozen check prints.
The top's configuration (``signoff/vfu_eco.toml``) keeps the netlist,
placement, clock tree, ports, pins and outline of the routed top, and reads
revision B's slice views. Both tables are accepted by ``signoff validate``
and by runs of the function checks before any ECO database exists.

The limit of 3% of the partition's instances added or moved is counted on
logic instances, that is every instance but fillers and tap cells, because
fillers come and go with any placement change. r15's 51,527 cells may
include fillers and taps. The ECO reads the logic count from r15's database
before it starts, and the limit is 3% of that (about 810 for the 27,000 cells
of the requirements' estimate). The ECO's frozen report must show about 50
cells added and none moved, with the removed fillers the only cells
removed.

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

Spare cells of each lane, placed by ``flow/vfu_slice/spare_cells.tcl``,
before and after the ECO:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - spares
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - ``SDFHx1`` flops, before
     - 4
     - 4
     - 4
     - 4
   * - ``SDFHx1`` flops, after
     - 4
     - 3
     - 4
     - 0
   * - gates (4 NAND2, 4 NOR2, 4 INV, 2 AOI21, 2 AOI22, 3 AO22, 2 XOR2),
       before and after
     - 21
     - 21
     - 21
     - 21

The saturation logic goes into filler sites beside each lane's ``wb_data``
registers, and the 21 spare gates of each lane are kept for later fixes.
The spares could build part of the correction, but they sit at the centre
of the lane's pack logic rather than at the registers, and a new cell costs
only the fillers it replaces. Where a lane has too few free sites within
about 10 um of its ``wb_data[2:0]``, the ECO builds that lane's correction
from its spare gates instead.

Tests
-----

Revision B's checks run in the copy that ``make eco-tree`` writes, each
from its own make target. The case files, the lane vectors and the
deliberate faults are part of ``eco/tests.patch``, and ``make eco-cases``
shows that revision B's model and generators write exactly those files. The
bench has eleven runs, revision A's ten and a second core reset case. When
sign-off runs it from the checkout's root, ``+case_root`` points it at the
copy's cases.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - make target
     - what it runs on revision B
   * - ``eco-cases``
     - the case and vector generators, whose output must equal the
       patch's files
   * - ``eco-model-test``
     - the model's test: every row of the behaviour tables against its own
       reference, that ``sat`` changes nothing but the E5M2 overflow codes
       of a finite x, and that a whole-unit FMA steps the generators and
       writes the accumulators alike with ``sat`` set and clear
   * - ``eco-lane-test``
     - the lane bench on the regenerated vectors, whose records carry a
       random ``sat``, and 52 directed saturation records. The bench applies
       ``in_sat`` in X+5 and a random bit in cycles whose pack stage holds
       no operation.
   * - ``eco-bench``
     - the testbench's eleven runs on revision B's RTL
   * - ``eco-xcheck``
     - the four-state run, now also with overflowing FMAs of either ``sat``
       around a core reset and ``sat`` on every other operation, whose
       stored codes must be known and as expected
   * - ``eco-lockstep``
     - revision B's RTL beside the trial RTL with ``sat`` cleared for both
       at the wrapper, every port compared in every cycle on all eleven
       runs, where the bench expects the stores that the model computes
       with every ``sat`` clear (``stores_sat_clear.hex``)
   * - ``eco-lockstep-sat``
     - the same with ``sat`` as issued: every valid, ready, scan and APB
       port identical in every cycle, and a store lane compared wherever
       the model's stores with and without ``sat`` agree
   * - ``eco-faults``
     - each deliberate fault of ``tests/faults/list``, planted in a copy,
       must fail the test named beside it

Revision B changes these case sets. The counts are of elements whose
stores differ from those with every ``sat`` clear.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - case set
     - change
     - elements changed
   * - ``workload``
     - ``sat`` drawn for every FMA from a generator of its own, and half of
       the E5M2 write-backs started from the product of registers 62 and
       63, which overflows
     - 105 (80 saturated)
   * - ``formats``
     - sections 9 to 14, below
     - 886 (870 saturated)
   * - ``random_1``, ``random_2``
     - none to the operations, which already carry a random ``sat``
     - 232 and 92
   * - ``core_reset``, ``core_reset_reverse``
     - every FMA cut by the reset has ``sat`` set (clear), and the first FMA
       after it has ``sat`` clear (set) and an E5M2 overflow
     - 120 and 16
   * - every case set
     - ``stores_sat_clear.hex`` beside ``stores.hex``
     -

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - section
     - saturation cases of ``formats``
   * - 9
     - the threshold table below, in eight write-backs of 16 lanes
   * - 10
     - ``sat`` set on E4M3 results of +-384 (0x7C) and +-416 (0x7D), BF16
       results 0x3F7C, 0x3F7D, 0x427C and 0x427D of both signs, FP32 results
       with low bytes 0x7C, 0x7D, 0xFC and 0xFD, and the overflow of every
       format
   * - 11
     - 16 back-to-back FMAs that all overflow, with a single 1 among 0s, a
       single 0 among 1s, an irregular run, and that run with gaps of two
       and three cycles
   * - 12
     - 16 FMAs whose operands share a bank and miss the slots, so each waits
       a cycle, with ``sat`` alternating
   * - 13
     - ``sat`` on NOP, LOAD, STORE, CTXSW, SEED and an FMA without ``wb``,
       each between two overflowing FMAs with ``sat`` clear
   * - 14
     - a saturated result and an infinite one read back at once by an FMA
       with E5M2 inputs and by a STORE

In the threshold table, x is built in accumulator 3 from three products
with 1.0, and a SEED just before the write-back chooses r = 65535 for one
lane. The other lanes draw r from that seed, and their x is chosen from it.
Every case is run with both signs and both ``sat`` values, and the case
generator checks every lane against the codes given here.

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - x
     - r
     - ``sat`` clear
     - ``sat`` set
   * - (2^19 - 1 - r) / 8, so t + r = 2^19 - 1
     - as drawn
     - 57344
     - 57344
   * - (2^19 - r) / 8, so t + r = 2^19, on the far path
     - as drawn
     - infinity
     - 57344
   * - 57344
     - 65535
     - 57344
     - 57344
   * - 57344.125
     - 65535
     - infinity
     - 57344
   * - (458752 - r) / 8, rounded up to 57344
     - as drawn
     - 57344
     - 57344
   * - 65536 and 1,000,000
     - as drawn
     - infinity
     - 57344
   * - about 2^129, past FP32's range
     - as drawn
     - infinity
     - 57344
   * - 57344 < \|x\| < 65536 on the near path, an addend of 2^16 to 2^17
       less a product of 2^15 to 2^16 whose leading one is anticipated one
       place high, with t + r >= 2^19
     - as drawn
     - infinity
     - 57344
   * - infinite operand, infinite accumulator
     - as drawn
     - infinity
     - infinity
   * - NaN
     - as drawn
     - NaN
     - NaN

Results on revision B's RTL, from the committed patches:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - test
     - result
   * - ``make eco-cases``
     - the regenerated cases and vectors equal the patch's
   * - ``make eco-model-test``
     - 35 passed, 0 failed
   * - ``make eco-lane-test``
     - 43,822 records, 15,457 results checked, 0 errors
   * - ``make eco-bench``
     - 11 passed, 0 failed, with the workload at 0.9844 issues a cycle, 12
       cycles from issue to write and an accumulate interval of 2
   * - ``make eco-xcheck``
     - XCHECK PASS, 19 store transfers
   * - ``make eco-lockstep``
     - 11 passed, 0 failed
   * - ``make eco-lockstep-sat``
     - 11 passed, 0 failed
   * - ``make eco-faults``
     - 15 caught, 0 missed

Each new test was seen to fail on at least one of the deliberate faults.
The sections are those of ``formats``.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - fault
     - what it plants
     - what fails
   * - ``format_dropped``
     - the condition without its format term
     - the lane bench, bench runs ``formats`` (sections 8 and 10) and both
       random runs, and the lockstep with ``sat`` as issued on unmarked
       lanes
   * - ``infinity_dropped``
     - the condition without its infinite-x term
     - the lane bench, ``formats`` (sections 9, 10 and 15) and both random
       runs
   * - ``sat_dropped``
     - every E5M2 overflow saturates
     - the lockstep with ``sat`` cleared, in all eleven runs
   * - ``never_saturate``
     - revision A's result
     - ``workload``, ``formats`` (sections 7 to 12, 14 and 15), both random
       runs and ``core_reset_reverse``
   * - ``chain_minus_2``, ``chain_minus_1``
     - the lanes take ``sat`` two or one stages early
     - ``workload``, ``formats`` (sections 11 and 12, or 11 and 13) and both
       random runs
   * - ``chain_plus_1`` to ``chain_plus_4``
     - the lanes take ``sat`` one to four stages late
     - ``workload``, ``formats`` (sections 7 to 9 and 11 to 14), both random
       runs and both core reset runs
   * - ``chain_ungated``
     - the chain starts at the input flop, which every operation loads, one
       stage short
     - ``workload``, ``formats`` (sections 8 to 15), both random runs and
       ``core_reset_reverse``
   * - ``chain_stuck``
     - a chain stage that never loads
     - the four-state run, which stores unknown codes

Sign-off's function checks on revision B's RTL, run from the checkout's
root with ``--only lock,design,bench,coverage,mutants -j 3``, end in SIGNOFF
PARTIAL at both levels, as ``--only`` gives, with every check that ran
passing:

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 26 22

   * - configuration
     - design
     - bench
     - coverage
     - mutants caught
   * - ``vfu_slice_eco``
     - 14 of 14
     - 14 of 14 items, 11 runs through the top
     - lines 100% (387), branches 100% (176)
     - 30 of 30, and 19 of 20 in control
   * - ``vfu_eco``
     - 14 of 14
     - 15 of 15 items, 11 runs
     - lines 100% (727), branches 99.71% (344 of 345, the same branch of
       ``vfu_reset_sync`` as in revision A)
     - 30 of 30, and 20 of 20 in control

The bench's figures are those of revision A: 0.9844 issues a cycle, 12
cycles from issue to write and an accumulate interval of 2. Lock compares
the checkout with the locked limits, which the checkout of these runs did
not have beside it, so it had nothing to compare. In a copy of the same
checkout placed beside the locked limits, lock passes for both
configurations, which include the slice's and the top's locked limits
files.

The slice's one survivor is control mutant 105, ``u_ctrl.drain[1]`` stuck
at 1 in ``read_en | drain``, the chip enable of bank 1's memory. It adds a
read of bank 1 in every cycle that neither reads nor writes the bank. A
read's data is captured only at the end of the cycle after the read, by a
slot or by ``rd_data``, and the extra read at that edge changes the
memory's output only after the capture, while a write cycle makes no read.
No port can show the mutant, so no test can catch it, and sign-off's proof
did not finish within its time. It lies in revision A's bank code, which
revision B does not change, and revision A's slice draws the same mutant
and keeps it as its one survivor too (30 of 30, and 19 of 20 in control).

The partition's layout ECO (r22) ran on revision A's partition r20, which
was rebuilt from the same RTL as r15 with the clock gates behind their
wrapper. Its fanout report confirmed the nets that the change joins, and a
whole sign-off of ``vfu_slice_eco`` is SIGNOFF PASS (29 checks): equivalence
with revision B's synthesis, the RTL comparison, the gate-level runs,
structure, crossings, frozen, timing, layout, DRC, LVS, power and IR. The
partition's scan flush with revision B's chains passes, 8 of 8
(runs/r22_slice_saturation_eco.rst).

Both were rebuilt from the checkout in r23 with the same figures. The top
on revision B's partition (r24) keeps revision A's top layout, with
revision B's partition views and GDS. Its sign-off (``vfu_eco``) is
SIGNOFF OPEN, open only where revision A's top is, on the same paths, which
the pending list gives. The top's scan flush through revision B's chains passes 9 of 9, and
flat timing and the target scripts on revision B give revision A's results
(runs/r23_r24_top_eco.rst).
