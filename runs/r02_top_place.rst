r02 and r03: vfu placement
==========================

The top was placed with the four slices as hardened blocks, from the views of
r01's placed slice (one Liberty a corner, each written in its own session),
on the flow of b4e2121 (``make top-place``). The top is 568.0 x 284.0 um
(2:1), the slices stand in one row along the south edge 12 um apart, and the
strip holds 18,700 cells of its own logic and the three memories.

r02, on RTL 6c33f6d:

::

  worst setup slack, slow: -165.8 ps
  total negative slack, slow: -158980.1 ps
  failing setup endpoints: 1511

All 1,511 failing endpoints were in ``vfu_store_port``: 998 entry bits of the
store buffer and all 512 ``st_data`` head bits. The worst path starts at
``st_ready`` with its 590 ps input budget. As the buffer's pop it selected
the shift of every entry, so the buffering tree reached 2,048 mux selects and
took 400 ps on its own:

::

  590.0  681.1 ^ st_ready (in)
  ...
   30   39.4  110.7  119.6 1079.8 ^ u_store_port/place8864/Y (BUFx5_ASAP7_75t_L)
   50   58.3  131.8   98.4 1178.1 ^ u_store_port/place8863/Y (BUFx6f_ASAP7_75t_L)
        1278.2 data arrival time, -165.6 slack

The buffer was rebuilt in c09a09e as a head flop with a three-entry ring
behind it. Every push is written to the ring, the head takes the oldest entry
or the push itself, and ``st_ready`` reaches only the head's load enable and
the pointers. The port behaviour is unchanged: the lockstep run against the
trial RTL passes all ten cases.

r03, on RTL c09a09e, with nothing else changed:

::

  worst setup slack, slow: 23.9 ps
  total negative slack, slow: 0.0 ps
  failing setup endpoints: 0
  worst hold slack, fast: -11.2 ps
  cells 22292, cell area 3484.3 um2, macros 93945.5 um2
  SLVT cells 17 (0.1%)

The store port fell from 8,316 to 7,072 synthesized cells. The top's timing
against the slices uses their placed views, so paths inside the slices are
not part of this figure, and flat timing across the levels has not been run.
