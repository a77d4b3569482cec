Sarzana-VFU integration notes
=============================

These notes are for the team that places ``vfu`` in the die. They cover the
block's outline, pins, clocks, resets, port budgets, test, power, the views
that are handed over and what was not checked. The port behaviour is in the
interface manual and the design in the specification.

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
tree balances ``clk`` to the top's registers and to the slices' registers
together, so that the die's tree delivers one ``clk`` pin. Each slice has a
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
port accepts a transfer while the logic behind it is in reset.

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
layouts of both levels.

Test
----

``scan_mode`` and ``scan_en`` are 1 in shift mode, in which both clocks run at
10 ns. ``scan_mode`` passes both resets straight to the flops, so the tester
controls them. Nine chains run from ``scan_in`` to ``scan_out``: chains 0 to 7
on ``clk`` through the top and all four slices, with lockup latches between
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

Views
-----

``make handoff`` writes the hand-off views of revision A into
``build/handoff/A``, one directory for each level, ``vfu_slice`` and ``vfu``.
Each holds, under the level's name:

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

The target fails when sign-off's parasitics are missing or older than the
layout, since it does not run sign-off itself.

``build/handoff/B`` will hold the same files for revision B. Revision B's
partition is built (r22, signed off, with its views in
``build/vfu_slice/views_b``), but the top on it is not, and the hand-off
target does not yet copy revision B's files.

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
  setup slack to spend. The timing ECO puts their delay cells back on the
  hold path, at the multiplexer's input, where it can.
- The timing ECO reads slew at SS only. A chain that it builds groups loads
  by their distance from the driver only, with no limit on the count of
  loads in a group.
- The timing ECO's clock step buffers register clock pins over 58 ps at SS,
  and the hold step then reads the new clock nets on placement parasitics.
- The ECO's report counts the cells that it inserts itself under "cells
  added". The buffers that ``repair_design`` inserts are given on their own
  line, not in that count.
- The lockstep run leaves out the bench's reset races (``+no_core_races``,
  ``+no_apb_races``), because the trial RTL predates the fix of either reset
  in mid-access. The bench judges those races against the specification on
  its own.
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
  APB reset, so that no access completes in the first edge of an asynchronous
  reset. They are not driven by a flop alone.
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
  and has not been run on either level.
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
  shift mode at FF only, with scan_en left free, because OpenSTA passes no
  clock edge through a gate whose SE is held at 1.
