r25 and r26: the top's timing ECO on placement parasitics, lockup latches beside their loads
============================================================================================

The build folder was lost with the machine again, so both levels were
rebuilt from the checkout with an empty build folder at 12 threads, starting
02:48 on 2026-12-23 (``make slice-views``, then ``make top-route`` beside
``make slice-sat-views eco-slice-synth``, then ``make top-views`` for each
ECO run). The partition, revision B's partition and the top through
detailed routing are the same runs as r20, r22 and r21.

Rebuild
-------

================ =========== ==============================================
stage            wall time   result
================ =========== ==============================================
slice, to route  about 55    routed, slow: setup +8.0 ps; fast: hold -4.3 ps,
                 min         as r20
slice ECO, final about 30    44 hold cells; after the ECO setup +26.2 ps at
and views        min         SS and hold +4.7 ps at FF, as r20
slice sign-off   about 25    SIGNOFF PASS, 29 passed, setup +26.24 ps, hold
(-j 3)           min         +6.14 ps, 41.43 mW, as r20
revision B ECO   about 45    53 cells added, 5 spare flops renamed, 0 moved,
and views        min         117 nets changed, as r22
top, to route    about 60    routed, slow: setup -32.6 ps; fast: hold -10.0
                 min         ps, as r21 (beside revision B's ECO)
================ =========== ==============================================

The changed nets had no parasitics in the ECO
---------------------------------------------

The timing ECO times the nets that it has not changed on the routed
extraction and, so its comments said, the changed ones on placement
parasitics: it estimates every net, then reads a copy of the routed SPEF
without the changed nets' sections. A probe on the partition's placed
database (scratch, not committed) read a pin's slew before and after each
step, and the count of unannotated drivers:

===================================== ================== ===================
step                                  slew at a load of  unannotated drivers
                                      net A, ps
===================================== ================== ===================
no parasitics                         23.7               45,021
``estimate_parasitics -placement``    27.7               227
``read_spef`` of a file with net B    23.7               45,020
only
``read_spef`` of a second file, with  A and B both       45,019
net A only, after the first           annotated
===================================== ================== ===================

So ``read_spef`` drops the resizer's estimates of every net, and a later
``read_spef`` adds to the nets read before. In every ECO up to r24 the
changed nets were timed with no wires at all: this is why r23 read over
100 ps more setup on the nets that its cells changed than the routed result
had, and why r24's hold step read ``u_load_port/second_q[386]``, whose clock
pin the port-skew step had moved, as met where sign-off read -1.7 ps.
``reannotate`` (flow/timing_eco.tcl, a119488) now writes the placement
estimate with ``estimate_parasitics -placement -spef_file`` (one file a
corner), and reads the kept routed sections and then the estimate's sections
of the changed nets. Reading the estimate's files with ``-corner`` after a
``read_spef`` without it left every net unannotated, so both files are read
without a corner; the corners' files are alike.

r25: the ECO with three fixes (a119488)
---------------------------------------

Three changes went into the top's timing ECO, each from r24's sign-off
report:

- the parasitics above;
- slew: an output port at the end of a slow net that ``repair_design`` left
  gets a row of BUFx12f from the net's driver to the port, one each 60 um;
  the port keeps its net;
- a new first step of the top (flow/vfu/eco_lockup.tcl): each lockup latch
  with under 60 ps of setup at SS whose output reaches its one load through
  a row of single-load buffers moves beside that load, the row moves to its
  input side, where the path has a whole period, and its clock pin goes to
  the leaf net of the nearest register clock pin. A probe of r25's routed
  database (scratch) showed why the paths were slow: the scan stitch puts
  the top's latches beside the last slice's scan outputs at x = 500 um,
  and the top's first flops of chains 5 to 7 stand at the west edge
  (x = 4 to 5 um), 500 um away through five wire-repair buffers.

From the ECO's report::

  slew: scan_out[7], left by repair_design: 5 buffers from wire3480 to the port
  slew: scan_out[1], left by repair_design: 4 buffers from wire3492 to the port
  slew: 320 changed nets timed on placement parasitics, the rest on the routed extraction
  lockup: scan_top_lockup_6 at -17.6 ps of setup, moved beside u_apb/count_hold_q\[3\]$_DFF_P_/SI with its 5 buffers before it, clocked from clknet_leaf_12_clk_regs
  lockup: scan_top_lockup_7 at -6.1 ps of setup, moved beside u_apb/count_hold_q\[20\]$_DFF_P_/SI with its 5 buffers before it, clocked from clknet_leaf_18_clk_regs
  port skew: u_load_port/second_q\[386\]$_DFFE_PP_/CLK from far_register_clock_net15675 (+126.8 ps) to clknet_leaf_66_clk_regs, whose 1 register pins within 15 um arrive at +5.5 ps
  setup recovery: 73 endpoints under 60 ps, 22 hold buffers on their worst paths, 22 removed
  hold: u_load_port/first_q\[386\]$_DFFE_PP_/D, -37.6 ps hold, 56.7 ps setup: delay cell at u_load_port/_07687_/C
  hold round 4: 2 pins under 15 ps (25 ps at blocks), 2 delay cells
  cells: 684 added, 23 resized, 7 moved
  after the ECO, slow: worst setup 15.7 ps, worst hold 16.2 ps, setup TNS 0.0 ps
  after the ECO, fast: worst setup 215.9 ps, worst hold -11.6 ps, setup TNS 0.0 ps

Seven latches moved (``_21_``, ``_22_``, ``_25_`` and ``scan_top_lockup_3``,
``_5``, ``_6`` and ``_7``). The setup recovery, now timing the nets it joins
on their estimate, took 22 hold buffers out (r24: 8), among them those on
``ld_data[386]``'s paths, and the hold step's four rounds of one cell each
(about 10 ps at FF) left ``second_q[386]`` at -11.6 ps and ``first_q[386]``
at -3.8 ps at FF after the ECO. Its slew report after the ECO, against its
own 256 ps target, named ``_25_/Q`` at 293.6 ps: the latch, put beside the
row's last buffer because its load is a slice's pin, drove that buffer's
115 um of wire.

``signoff run signoff/vfu.toml -j 10`` on r25 (its own ``--out``, not
recorded)::

  FAIL  electrical   13 of 14 items passed, 89 s
          fail pending/*: nothing fails under the pending row vfu:electrical: remove the row
  OPEN  slack        37 of 39 items passed, 90 s
          fail hold/func/FF: -0.002517 ns (at least 0), ld_data[386] to u_load_port/second_q[386]$_DFFE_PP_/D; 1 of 11664 endpoints miss, by 0.002517 ns in all
          fail hold/shift/FF: -0.002517 ns (at least 0), ld_data[386] to u_load_port/second_q[386]$_DFFE_PP_/D; 1 of 11658 endpoints miss, by 0.002517 ns in all
  PASS  clocks       16 of 16 items passed, 359 s

Setup passes at every corner and mode (r24: -19.8 ps on the lockup
latches' paths), and the electrical class passes (r24: ``scan_out[7]`` at
712 ps); it fails only on its pending row, which covers nothing now. The one
miss is the hold path into ``second_q[386]``, by 2.5 ps.

r26: deep hold misses, and latches beside block pins (da39c53)
--------------------------------------------------------------

Two changes, each from r25's ECO report: the top's early hold step
(flow/vfu/eco_early_hold.tcl, the store head's hold step made a procedure)
also gives every register data pin more than 25 ps under the hold margin
delay cells, up to eight rounds, before the hold step's four; and a lockup
latch whose load is a block's pin stands beside that pin. From the ECO's
report::

  lockup: _25_ at 22.6 ps of setup, moved beside u_slice3/scan_in[7] with its 1 buffers before it, clocked from clknet_leaf_136_clk_regs
  setup recovery: 72 endpoints under 60 ps, 22 hold buffers on their worst paths, 22 removed
  after the setup recovery, slow: worst setup 43.9 ps, worst hold -55.9 ps, setup TNS 0.0 ps
  head hold round 4: 16 data pins under 15 ps, 16 delay cells
  deep hold round 1: 2 data pins under -10 ps, 2 delay cells
  deep hold round 4: 1 data pins under -10 ps, 1 delay cells
  deep hold round 5: 0 data pins under -10 ps, 0 delay cells
  hold: u_load_port/second_q\[386\]$_DFFE_PP_/D, 10.6 ps hold, 55.9 ps setup: delay cell at u_load_port/_09294_/A1
  hold round 3: 4 pins under 15 ps (25 ps at blocks), 4 delay cells
  cells: 689 added, 23 resized, 7 moved
  route: full reroute, 1359 nets changed, 34620 lost their wires here
  after the ECO, slow: worst setup 24.7 ps, worst hold 36.3 ps, setup TNS 0.0 ps
  after the ECO, fast: worst setup 213.3 ps, worst hold 8.6 ps, setup TNS 0.0 ps

The hold step now ends in three rounds (r25: four, with two pins left). The
ECO's worst slew against its own 256 ps target is ``eco_chain_buffer_54/A``
at 308.7 ps at SS (r25: 317.0 ps), under the specification's 320 ps.

``signoff run signoff/vfu.toml -j 8 --record`` on r26 (39 min; its first
run was stopped once its slack and electrical checks had failed only on
their pending rows, which were then removed)::

  PASS  electrical   13 of 13 items passed, 98 s
  PASS  slack        39 of 39 items passed, 102 s
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed, 2337 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail vfu_slice: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL vfu (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

  pass setup/func/SS : 0.024734 ns (at least 0), u_issue/port_op_q[22]$_DFF_P_/QN to u_issue/u_queue_sram/u_macro/addr_in[2]
  pass hold/func/FF : 0.009792 ns (at least 0), u_store_port/ring_q[1035]$_DFF_P_/QN to u_store_port/st_data[11]$_DFFE_PP_/D
  pass slew/func/SS : 0 pins over; worst eco_chain_buffer_54/A 0.3087 ns (at most 0.32)
  pass port_skew/func/SS/clk : 0.053571 ns (at most 0.0588), u_store_port/st_data[510]$_DFFE_PP_/CLK at 0.6451, mean 0.5916; 0 of 1629 port registers over

Every timing, electrical and clock check passes in both modes at every
corner. The one failing check, levels, reads the partition's verdict from
the partition's sign-off folder beside the top's own (r25, run with
``--out build/signoff_early/vfu``, found it in
build/signoff_early/vfu_slice and passed levels). This session's partition
run had been given that other ``--out``, so r26's run, in
build/signoff/vfu, found no run that had judged the partition's GDS, and
its power check counted the four slices from their Liberty views alone:
22.1 mW in place of r25's 187.8 mW, and that figure went into
runs/signoff.csv. ``make signoff`` runs every level into build/signoff.
Revision B's top, ``signoff run signoff/vfu_eco.toml -j 6 --record``, gave
the same verdict for the same reason::

  SIGNOFF FAIL vfu_eco (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Both partitions' sign-offs were then run again into their own folders
(``signoff run signoff/vfu_slice.toml -j 6 --record`` and the same for
vfu_slice_eco, 13 min, side by side)::

  SIGNOFF PASS vfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS vfu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the two checks that read them, alone on each top (``--only
levels,power``, their own ``--out`` beside the partitions' folders)::

  PASS  power        4 of 4 items passed, 141 s
          note: each vfu_slice counts with the 41.43 mW of its own run
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PARTIAL vfu (not signed off): 2 passed; ...
  PASS  power        4 of 4 items passed, 144 s
          note: each vfu_slice counts with the 41.44 mW of its own run
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PARTIAL vfu_eco (not signed off): 2 passed; ...

with 187.8 mW on each top (187.82 and 187.87 mW). runs/signoff.csv holds
the figures of the whole runs with ``--record``, among them the tops'
power of 22.1 mW from the runs without the partitions' reports.

The top's whole sign-off was then run again after the partition's
(``signoff run signoff/vfu.toml -j 12 --record``)::

  SIGNOFF PASS vfu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

so revision A's top is signed off on r26. Revision B's top was not run
whole again in this session.

Project checks on r26
---------------------

- ``tests/scan/run.sh vfu`` flushes 9 of 9 chains (7,002 shift cycles) with
  revision A's partition and 9 of 9 (7,026) with revision B's, so moving
  seven lockup latches kept every chain's order; ``tests/scan/run.sh
  vfu_slice`` flushes 8 of 8 (1,822 cycles).
- ``scripts/flat_timing.sh`` with r20's partition: setup +24.7 ps at SS,
  hold +2.1 ps at FF (inside a slice, into an SRAM's data pin), and across
  the slice boundary setup +266.2 ps into and +93.3 ps out of the slices at
  SS, hold +35.5 ps into and +23.9 ps out of them at FF; shift mode at FF
  passes. With revision B's partition: setup +23.9 ps at SS, hold +1.1 ps at
  FF, every boundary path passing. Both rows of signoff/pending for flat
  timing are removed with the four sign-off rows, so the file is empty.
- ``scripts/targets.sh``: every target passes (SLVT 2.31% of the whole
  unit, 34,673 top cells placed, static IR drop summed over both levels
  1.24% on VDD and 1.44% on VSS, channels 11.982 um, keep-out clean).
  It was run on revision A only; revision B's layout ECO leaves the top as
  it is.

Figures
-------

=============================== ================ ================ ================
figure                          r24              r25              r26
=============================== ================ ================ ================
setup at SS                     -19.8 ps         +15.7 ps         +24.7 ps
hold at FF                      -1.7 ps          -2.5 ps          +9.8 ps
port-register skew at SS        53.6 ps          53.6 ps          53.6 ps
worst signal slew at SS         712.1 ps         under 320 ps     308.7 ps
cells added by the ECO          704              684              689
lockup latches moved            0                7                7
=============================== ================ ================ ================

Not run or not checked
----------------------

- ``make signoff`` was not run as one command: the stages, the sign-off
  runs and the project's scripts ran one by one on the same databases, and
  no release run was made.
- r25's sign-off was not recorded; its slew figure is only what its passing
  electrical check says.
- The targets script was not run on revision B in this session.
