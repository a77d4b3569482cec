Sarzana-VFU integration notes
=============================

These notes are for the team that places ``vfu`` in the die. They cover the
block's outline, pins, clocks, resets, power, test and the views that are
handed over. The port behaviour is in the interface manual and the design in
the specification.

Outline and pins
----------------

``vfu`` is a 568.0 x 284.0 um rectangle (2:1) with a 2.16 um margin between
die and core. Its four slices stand in one row along the south edge, 12 um
apart, and its own logic and memories fill a strip along the north edge.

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
tree is planned to balance ``clk`` to the top's registers and to the slices'
registers together, so that the die's tree delivers one ``clk`` pin. The
trees are not built yet. Port budgets
count from the mean clock arrival at the block's registers, as the
specification's budgets give (530 ps on ``iss_*`` inputs, 590 ps on ``ld_*``
and ``st_ready``, 470 ps on core-clock outputs, 5 ns on APB).

``rst_n`` and ``presetn`` may be asserted asynchronously and released at any
time. Each is released through a two-stage synchronizer inside the block. No
port accepts a transfer while the logic behind it is in reset.

Test
----

``scan_mode`` and ``scan_en`` are 1 in shift mode, in which both clocks run at
10 ns. ``scan_mode`` passes both resets straight to the flops, so the tester
controls them. Nine chains run from ``scan_in`` to ``scan_out``: chains 0 to 7
on ``clk`` through the top and all four slices, chain 8 on ``pclk``. The
chains are stitched in the layout, and until then ``scan_out`` is tied low.

Power
-----

Static IR drop inside the block is held to 1.0% of the supply in the top and
2.0% inside each slice, the block's share of the 3% per rail. The memories
draw 6 mW for each 256x128 bank, 3 mW for each 64x256 and 2 mW for the
128x64, as the specification states. Figures that rest on the memories'
typical-only views are estimates.

Views
-----

``make`` writes the hand-off views of each level under ``build/``: the GDS,
the abstract LEF, Liberty for the slow, typical and fast corners (each written
in a session that loads only that corner), the netlist, SPEF and the SDC of
each mode. Until the routed databases exist, only the placed slice's LEF and
Liberty are written, and those serve the top's own flow.
