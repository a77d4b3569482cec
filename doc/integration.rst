Sarzana-VFU integration notes
=============================

``vfu`` is the Sarzana-VFU vector unit as one hardened block, a top level
that places the partition ``vfu_slice`` four times. It ships in two
revisions, A and B, which differ only in the E5M2 saturation and are placed
alike. These notes are for the team that places the block in the die. The
port behaviour is in the interface manual and the design in the
specification.

Outline and pins
----------------

``vfu`` is a 568.008 x 284.040 um rectangle (2:1) with a 2.16 um margin
between die and core. Its four slices stand in one row along the south edge,
12 um apart, and its own logic and memories fill a strip along the north
edge.

============== ========================================================
edge           pins
============== ========================================================
north          ``iss_*``, ``ld_*`` (the load data for slice s lies above it)
east           ``st_*``
west           ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``scan_*``
south          none
============== ========================================================

The die's thermal and process monitor needs a 20 x 20 um keep-out on the
block's south edge with its west side at 40% of the block's width (227.2 um
from the southwest corner). The block leaves that square free of cells and of
wires on M1 to M4, and the monitor sits over the accumulate loops of
``u_slice1``.

The block routes on M1 to M7. Its supply pins are its M7 straps, so the die's
grid joins it on M8.

Clocks and resets
-----------------

``clk`` (850 MHz) and ``pclk`` (100 MHz) are asynchronous. The block's own
tree drives the top's registers and the slices' pins from one ``clk`` pin,
aiming the slices' pins ahead of the top's registers by the slices' insertion
delay; the slices' registers still end up about 45 to 58 ps after the top's
on average (known weaknesses). Each slice has a
tree of its own below its ``clk`` pin, and the top's tree reaches the slice
pins about 235 ps at SS ahead of its own registers, which is the slices'
insertion delay. The mean clock latency at the top's registers was 559 ps at
SS in r17.

The store head (``st_data``) is clocked later than the other port registers
on purpose, because ``st_ready`` selects its multiplexers late in the cycle.
Its lateness counts against the port-skew limit of 5% of the period
(58.8 ps).

``rst_n`` and ``presetn`` may be asserted asynchronously and released at any
time. Each is released through a two-stage synchronizer inside the block. No
port accepts a transfer while the logic behind it is in reset. ``pclk`` must
run during an APB reset and for two rising edges after it, also where APB is
not used, because ``CTRL`` is cleared only at a ``pclk`` edge (interface
manual, Resets).

Port budgets and the slice boundary
-----------------------------------

Port budgets count from the mean clock arrival at the block's registers, as
the specification's budgets give.

========================= ========== ===================================
ports                     direction  budget outside the block
========================= ========== ===================================
``iss_valid``, ``iss_op`` input      530 ps
``ld_valid``, ``ld_data`` input      590 ps
``st_ready``              input      590 ps
core-clock outputs        output     470 ps
``apb_*``                 both       5 ns
========================= ========== ===================================

A path across a slice's edge is one half in the top and one half in the
slice, since each slice input is captured in a flop near its pin and each
output leaves from a flop. Of the 1,096 ps left after uncertainty and
variation, the top's half is 700 ps and the slice's 396 ps in both
directions. The project's flat timing script checks the sum on the routed
layouts of both levels. It times the ports against the top's constraints as
handed off, whose port delays name the top register nearest the mean clock
arrival, as the top's sign-off takes it; read afresh on the flat netlist,
the constraints would take the mean over the slices' registers as well.

Test
----

Sign-off's shift mode runs both clocks at 10 ns and holds ``scan_mode`` at 1.
It times ``scan_en`` as data at that period, with 30% of it (3 ns) outside the
block, into every scan flop's select and every clock gate's test enable, in
both clock domains and in the slices. Func mode holds both scan controls at 0.
``scan_mode`` passes both resets straight to the flops, so the tester controls
them. Nine chains run from ``scan_in`` to ``scan_out``: chains 0 to 7 on
``clk`` through the top and all four slices, with lockup latches between
levels, and chain 8 on ``pclk``. The scan flops have only an inverted output,
so a chain may invert. The layout writes each chain's order and inversion to
``scan_chains.txt`` beside the routed database. Every clock gate takes
``scan_en`` as its test enable.

Power
-----

Static IR drop inside the block is held to 1.0% of the supply in the top and
2.0% inside each slice, the block's share of the 3% per rail. The memories
draw 6 mW for each 256x128 bank, 3 mW for each 64x256 and 2 mW for the
128x64, as the specification states. Figures that rest on the memories'
typical-only views are estimates. The block drew 187.9 mW in the sustained
workload at TT in r17's sign-off, 181.0 mW of it in the memories and the
slices.

Revisions
---------

Two revisions of ``vfu`` ship. They have the same ports, port timing
budgets, cycle timing and registers, and in function they differ only in
what the operation's saturation select does. The select is bit 12 of
``iss_op``, the ``sat`` field of the operation word, and it is an input of
the issue port in both revisions. The top carries it with the operation to
the ``op_sat`` pin of each slice.

======== ==================================== ======================================== =====================
revision design                               effect of ``sat`` set                    views
======== ==================================== ======================================== =====================
A        the frozen design                    none, the bit is reserved                ``build/handoff/A``
B        revision A with the customer's E5M2  an FMA's E5M2 result that overflows      ``build/handoff/B``
         saturation, added as a functional    from a finite sum is 57,344 with the
         ECO after netlist freeze             sum's sign, in place of infinity
======== ==================================== ======================================== =====================

A revision is chosen by placing the views of its hand-off directory. The
partition's pins, outline, LEF abstract and clock tree are the same in both
revisions, and so are the top's floorplan and pins, so the die's floorplan
and its connections to the block do not depend on the revision. The ``ID``
register reads 0x56465531 in both, and software cannot tell the revisions
apart through the unit. The revision placed must therefore be recorded with
the die, because software that sets ``sat`` must know that it runs on
revision B (the interface manual, section "Issue").

Revision B's partition adds scan flops to chains 3 and 4, which run through
the slices, and a flop added to a chain can change the inversion of the
flops after it. The chain lengths and inversions used by the tester are
therefore those of the revision placed.

Saturation select in revision A
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision A, ``sat`` has no effect (the specification, section
"Stochastic rounding"). The top holds the bit in the queue with the rest of
the operation, and the scoreboard's ``op_sat`` register drives the
``op_sat`` pins of the four slices through buffers. Inside the slice the bit
is carried to each lane's ``in_sat`` port, which no logic reads, so the flow
removes the slice's flops that would hold it. The routed partition's
``op_sat`` pin connects to no cell, and the partition's views have no timing
arc on it. The top's net to the four pins is therefore repaired for slew and
capacitance only and is not timed (the plan "E5M2 saturation (revision B)",
section "Where op_sat travels in revision A").

Saturation select in revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision B, an FMA with ``sat`` set that writes an E5M2 result (``wb``
set and ``out_fmt`` 3) gives 57,344, the largest finite E5M2 value, with the
sign of x wherever revision A gives infinity for a finite x. Here x is the
exact sum, and t and r are as in the specification, section "Stochastic
rounding". This covers a stochastic rounding that carries out of the
top binade (57,344 < \|x\| < 65,536 with t + r >= 2^19) and a sum whose
magnitude is already 65,536 or more before rounding. With ``sat`` clear
every result is as in revision A.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - x
     - E5M2 result, ``sat`` clear
     - E5M2 result, ``sat`` set
   * - finite, rounded magnitude 57,344 or less
     - as rounded
     - as rounded
   * - finite, 57,344 < \|x\| < 65,536 and the rounding carries out of the
       top binade
     - infinity (0x7C, 0xFC)
     - 57,344 (0x7B, 0xFB)
   * - finite, \|x\| of 65,536 or more before rounding, also beyond FP32's
       range
     - infinity (0x7C, 0xFC)
     - 57,344 (0x7B, 0xFB)
   * - infinite, from an infinite operand or accumulator
     - infinity (0x7C, 0xFC)
     - infinity (0x7C, 0xFC)
   * - NaN, from a NaN input, infinity times zero or infinities of opposite
       signs
     - NaN (0x7E)
     - NaN (0x7E)

With ``sat`` set, every finite x above 57,344 in magnitude thus gives 57,344
whatever r, and the rounding is not unbiased in that range. The bit changes nothing else:

================================== ==========================================================
item                               with ``sat`` set in revision B
================================== ==========================================================
BF16 result                        infinity above the largest finite value, as in revision A
E4M3 result                        448 above the largest finite value, as in revision A
FP32 result (nearest even)         RNE32(x), with overflow to infinity
accumulator                        RNE32(x), with overflow to infinity
generator                          one step for every stochastic write-back
FMA without ``wb``                 no result is written and the generator does not step
NOP, LOAD, STORE, CTXSW, SEED      the bit is ignored
================================== ==========================================================

An accumulator that has overflowed to infinity makes the next step's x
infinite, and that step's E5M2 result is infinity whatever ``sat``. A finite
x beyond FP32's range writes an infinite accumulator and, with ``sat`` set,
an E5M2 result of 57,344 in the same operation. The customer's requirement
names only the carry out of the top binade. The saturation of a sum already
past it, and the other choices listed in the plan "E5M2 saturation
(revision B)", section "Choices open to the numerics review", are to be
confirmed in the customer's numerics review.

Revision B's partition views give ``op_sat`` a timing arc into its input
flop like that of ``op_out_fmt[0]``, and the pin has the same budget as
every other ``op_*`` input, 700 ps for the top's half of the path. The top's
net to the four pins is therefore timed with revision B's views.

Views
-----

``make handoff`` writes the hand-off views of each revision into a
directory of its own, ``build/handoff/A`` and ``build/handoff/B``. Each
holds one directory for each level, ``vfu_slice`` and ``vfu``, and each of
these holds, under the level's name:

- ``LEVEL.gds``, the final layout, and ``LEVEL.v``, its netlist;
- ``LEVEL.lef``, the abstract, and ``LEVEL_slow.lib``, ``LEVEL_typical.lib``
  and ``LEVEL_fast.lib``, each written in a session that loads only that
  corner;
- ``LEVEL_slow.spef``, ``LEVEL_typical.spef`` and ``LEVEL_fast.spef``, the
  parasitics that sign-off extracted at SS, TT and FF;
- ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``, the level's constraints as
  OpenSTA reads them with ``SIGNOFF_MODE`` set to the mode, on the final
  netlist and its parasitics at all three corners
  (``scripts/handoff_sdc.tcl``). The port delays name the register nearest
  the mean clock arrival at every corner as their reference pin.

The two revisions' files come from these layouts:

============= ========================== ==================================================
level         revision A                 revision B
============= ========================== ==================================================
``vfu_slice`` revision A's partition     the layout ECO of revision A's partition
``vfu``       revision A's top           revision A's top, with revision B's partition
============= ========================== ==================================================

Every file of revision B's ``vfu_slice`` is its own. Its GDS and netlist are
those of the layout ECO, and its LEF has the same abstract as revision A's.
Its Liberty views are written at the three corners, one corner a session,
its SPEF comes from its own sign-off extraction, and its SDC is written for
func and shift mode. Revision B's ``vfu`` keeps revision A's top layout and
netlist unchanged. Its GDS is streamed again with revision B's partition in
place of revision A's, and its Liberty views are written with revision B's
partition views.

The target fails when sign-off's parasitics are missing or older than the
layout, since it does not run sign-off itself.

What was not checked
--------------------

- ASAP7 has one RC set, so the slow and fast corners differ only in their
  cell libraries. The memories have typical views only, with a 10% derate.
- Antenna rules are checked by the sign-off command only as far as the
  kit's abstracts carry antenna values.
- Flat timing is a project script in OpenSTA, not part of sign-off, and
  times shift mode at FF only.

Known weaknesses
----------------

- The top's tree aims the slices' pins at an advance of 235 ps at SS (r09;
  280 ps in r08, where flat timing showed the slices' registers 45 to 57 ps
  ahead of the top's). The advance is balanced at SS only.
- ``st_ready`` still selects the 512 store-head multiplexers. The head
  stands beside the east-edge port, and its setup is met only because its
  registers are clocked after the registers' mean. The hold paths from the
  ring and from ``rd_staged`` into the head meet the setup paths from
  ``st_ready`` at the same pins, so hold delay at those pins has little
  setup slack to spend. The timing ECO meets hold at the head's data pins
  on pins that ``st_ready`` does not reach (r24), and every ``st_ready``
  path then meets setup.
- The timing ECO times each net that it changes on placement parasitics
  until its final extraction (r25 on). Up to r24 those nets had no
  parasitics at all, since ``read_spef`` drops the placement estimate; on
  r23 the ECO read over 100 ps more setup on a store-head path than the
  routed result had. The nets of the hold cells that it puts in after its
  last estimate are still timed without wires until that extraction.
- The scan stitch places the top's lockup latches beside the last slice's
  scan outputs, on the east side, while the top's first flops of chains 5 to
  7 stand at the west edge, about 500 um away. The timing ECO moves each
  latch with under 60 ps of setup beside its load, with the wire-repair
  buffers before it (seven latches in r25 and r26); the chains keep their
  order, and stitching the top's flops from the east would shorten them.
- The ECO's hold step puts at most one delay cell a round on a pin, in up
  to eight rounds at the top (four in the partition); the pins more than
  25 ps under its margin get up to eight rounds before it (r26), since r25's
  hold step left ``u_load_port/second_q[386]`` at -11.6 ps at FF. In r28
  four rounds left 210 pins under the top's 15 ps margin, and sign-off read
  hold -7.5 ps at FF; r31 and r33 ended in four and five rounds, and r36,
  with 40 ps at block pins, in six. The store head's own pass still stops
  after four rounds.
- Flat timing reads hold into the slices about 20 ps worse than the top's
  sign-off on the partition's view (``u_slice1/wr_data[12]``: +16.1 ps in
  the top's sign-off and -3.4 ps flat on r33, +43.0 and +22.5 ps on r36);
  the cause was not found. The
  top's timing ECO therefore aims at 40 ps of hold at block pins, which
  takes in the memories' pins as well as the slices', against 15 ps
  elsewhere.
- The timing ECO repairs slew before it routes every net again (below), and
  that routing lengthens some nets past the repair: the same two nets of
  ``u_store_port`` read 238 and 221 ps before it in r33 and 356 and 328 ps
  at SS after it, and 339 and 332 ps after it in r36. The clean-up
  stage after the ECO (``make top-cleanup``) takes their drivers to the
  SLVT cell of the same size on the same wires, which leaves them at 305.3
  and 306.5 ps, 14 ps under the limit. A net that needs a wider cell is
  routed again in full there. That path was run only on a scratch copy of
  r36 (INVx3 and BUFx3: 266.0 and 276.2 ps, 0 markers), which was not
  signed off.
- The flow's hold repair at global route can put loads on an input port's
  net beside its port buffer (``scan_en`` in r33); the timing ECO moves
  them behind the buffer before its hold step (seven loads in r36).
- The slices' registers stand after the top's on average: on r31 with r30,
  flat timing read a mean clock latency of 372.5 ps at the top's registers
  and 416.9 to 430.6 ps at each slice's (FF). Port budgets count from a
  register of the top, as the hand-off constraints name it, so this does not
  move them, but paths out of the slices start that much later.
- The timing ECO's setup recovery takes hold buffers off the worst paths of
  endpoints under 60 ps of setup, and the hold steps then put delay cells
  back along those paths where they keep that setup: 22 buffers in r25 and
  r26.
- The timing ECO's row of buffers to an output port that ``repair_design``
  leaves runs straight from the driver to the port, one buffer each 60 um,
  and is sized for one BUFx12f a segment, not by timing (``scan_out[7]``
  and ``scan_out[1]`` in r25 and r26).
- The timing ECO reads slew at SS only. A chain that it builds groups loads
  by their distance from the driver only, with no limit on the count of
  loads in a group.
- The timing ECO's clock step buffers register clock pins over 58 ps at SS,
  and the hold step then reads the new clock nets on placement parasitics.
- The ECO's report counts the cells that it inserts itself under "cells
  added". The buffers that ``repair_design`` inserts are given on their own
  line, not in that count.
- The lockstep run leaves out the bench's reset races and the counter reads
  that fall in a reset's window (``+no_core_races``, ``+no_apb_races``), the
  FMAs after an exact cancellation (``+no_cancellation``) and the transfers
  offered as ``rst_n`` falls (``+no_port_races``), and it compares
  ``iss_ready``, ``ld_ready`` and ``st_valid`` only while ``rst_n`` is high,
  because the trial RTL predates the fixes of these. The bench judges them
  against the specification on its own. The lockstep run compares the ports
  at the falling clock edge only.
- The reset-domain check (``make reset-check``) judges registers, clock gates
  and memories, not output ports, so the five outputs masked by a reset are
  not judged by it. It reads the RTL, not the final netlist.
- The tree builder can leave a leaf buffer far from its registers: in r27
  six ``rd_data`` registers of the partition, 75 um from their leaf buffer,
  reached 63.0 ps at TT. The partition's timing ECO moves such a leaf's
  buffer to the centre of its clock pins and removes its balancing loads
  (r32: 40.1 ps).
- The bench's back-to-back counter reads after each reset race catch the
  handshake fault of 6ba70eb in one APB reset race only, at the 10 ns core
  clock, where a probe of 7,008 reset placements found 52. Which race hits
  the fault depends on where the clock edges fall.
- The APB side releases the core half of the count handshake two ``clk``
  edges after its own half, so the first counter read after either reset
  waits those edges longer. The interface manual bounds a counter read at 12
  ``pclk`` cycles with ``clk`` running, which the bench checks.
- The top's tree hook gives a register its own clock buffer when it sees
  over 55 ps at SS on placement estimates. After routing, registers under
  that figure could still exceed 60 ps at TT, so the timing ECO's clock step
  buffers those over 58 ps at SS on the extracted wires.
- Upsizing the clock drivers after the tree also sped up some upper branches
  of the partition's register tree, which is the likely cause of its 1,103
  hold buffers at the tree (46 in r05).
- ``apb_ready`` and ``apb_slverr`` are their flops ANDed with the synchronized
  APB reset, and ``iss_ready``, ``ld_ready`` and ``st_valid`` theirs with the
  synchronized core reset, so that no transfer is taken at the first edge of
  an asynchronous reset. These five outputs are not driven by a flop alone.
- The lockstep run compares ``st_data`` only while ``st_valid`` is high,
  because the data outside a transfer is not specified.
- Verilator simulates two states, so the testbench's unknown-value checks act
  only in the Icarus four-state run (tests/xcheck), which is short. The scan
  shift simulation runs from three initial states in place of unknowns.
- The floorplan check reads routed wire shapes through OpenROAD's Python
  interface (scripts/wire_shapes.py), since its Tcl cannot. A wire that ends
  on a slice pin may overlap the slice's outline by the pin's depth plus
  0.2 um without counting as a crossing.
- The top's hook balances the two pairs of slice clock pins on the global
  routes' estimates, and nothing in the flow holds them together after the
  global route. In r14, after the timing ECO had routed every net again, the
  second pair came 23 to 26 ps after the first at SS, and flat timing read
  -12.7 ps of hold at FF into ``u_slice2``.
- The timing ECO routes every net of its level again along its guides, so
  nets that it does not change move too. Two of r17's three slew misses
  (336.0 and 325.7 ps at SS) read 227.5 and 250.9 ps before its ECO. Routing
  only the changed nets left 494 markers against kept wires on r18 and 743 on
  the partition's r20, and the router, run again on r20's routed partition
  with nothing changed, found the same 743 markers in its first pass, so
  they come from routing the layout again, not from the ECO. Revision B's
  layout ECO routes every net again for the same reason. The route of only
  the changed nets, with rip-up rounds for the kept nets named at markers,
  stays behind ``ECO_INCREMENTAL_ROUTE=1`` and ``SAT_ECO_INCREMENTAL_ROUTE=1``
  and has not been run on either level; the same route of four to six
  changed nets in the top's clean-up (r35, and r36's first attempt) did not
  converge, so the clean-up routes every net again when it must route.
- Revision B's layout ECO creates its cells and nets in the partition's top
  module under names that carry the lanes' paths, in a hierarchical
  database. The SPEF reader takes those names as hierarchy, so 741 names of
  the ECO's SPEF are not found when revision B's Liberty views are written,
  and those nets are timed there without wires. Sign-off's own extraction
  and timing of revision B pass.
- The flow times the top in func mode with ``scan_en`` free, so that scan
  paths get hold repair, and so it also times the scan inputs at the
  functional period. Its repair then works on paths that sign-off does not
  time, such as scan inputs fed from a lockup latch half a cycle from the
  latch's falling edge.
- Flat timing sets the scan flops' SI endpoints false in func mode, after
  checking that the constraints hold every scan flop's SE at 0, and times
  shift mode at FF only, with ``scan_en`` free as in sign-off's shift mode.
