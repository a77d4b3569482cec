r04: vfu_slice clock tree and routing, first pass
=================================================

The partition's flow was taken past placement with the project's own clock
tree hooks (banks' clock pins taken off before the tree and hung on the
nearest leaf of the register tree after it, the tree built against M5 wire
with BUFx12, the constraints read again once the tree exists, then setup and
hold repair at both corners with 10 ps margins). RTL 7c9b8d9, 4 threads,
``make slice-route`` with its own work folder.

Pass 1, on r01's placement, failed in detailed routing:

::

  [WARNING DRT-0418] ... has no pins on routing grid (every bank pin)
  [ERROR DRT-0255] Maze Route cannot find path of net u_bank0/u_sram/net9937 ...

All 1,064 bank signal pins, small M4 squares, sat half a track off the M4
grid: the banks' y of 76.68 um was on the 0.27 um row grid but not on the
0.048 um track grid. The floorplan now snaps the banks to 2.16 um, where rows
and M4 tracks meet, which moves them down 1.08 um. Then 1,064 of 1,064 pins
are on track.

Pass 2, from synthesis with that floorplan:

==================================== ==================================
stage                                result
==================================== ==================================
placement, SS setup                  -14.5 ps, TNS -67.5 ps, 11 endpoints
tree built, SS setup and hold        -75.4 ps, -59.2 ps (FF hold -53.6)
after repair, SS setup and FF hold   +10.4 ps, +10.0 ps
hold buffers                         6,933 (+4.3% area)
insertion delay, SS and FF           244 to 356 ps, 145 to 222 ps
cells after the tree                 52,150
global route                         0 overflow, 19.9% of resources
global route setup after repair      +10.2 ps, hold +10.0 ps
detailed route                       cut off by the end of the session
==================================== ==================================

The tighter placement slack of pass 2 (against r01's -48.0 ps) comes from
the moved banks and a fresh synthesis of the same lane.

Open points for the next pass:

- The hold buffers go mostly on the bank inputs, which need about 50 ps of
  hold, and on the ``wr_data`` input flops. They add 16% to the cell count,
  which then stands near the locked ceiling of 54,000.
- The registers that drive ``rd_data`` see the clock latest (about 356 ps at
  SS against a mean near 300 ps), so sign-off's skew bar at port registers
  (30 ps or 5%) will likely fail until those flops get a branch of their own.
- The tree builder puts the 70 clock gates on a separate branch from the
  ungated flops, and the skew between them is 112 ps at SS.

Not run: detailed routing to completion, DRC, routed timing, the GDS, and the
sign-off checks on a routed database.
