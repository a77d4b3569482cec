r30 to r35: the partition's clock pins, the top's hold and flat timing
======================================================================

The RTL is that of commit 684cda6, unchanged. These runs change the flow:

- the partition's timing ECO gets the clock-slew step (``ECO_CLOCK_SLEW_PS=58``)
  and a hold margin of 15 ps, against 5 ps elsewhere, at the register data
  pins that its input ports ``op_*`` and ``wr_data*`` reach
  (``ECO_HOLD_INPUT_PORTS``, ``ECO_HOLD_INPUT_MARGIN_PS``);
- the top's hold step may take eight rounds (``ECO_HOLD_ROUNDS=8``; four
  before);
- flat timing (``scripts/flat_timing.sh``) times the ports against the top's
  constraints as handed off, whose port delays name the top register nearest
  the mean clock arrival, as the top's own sign-off takes it.

The build folder was empty on a new machine, so every stage ran from the
checkout at 12 threads on 2026-12-23 and 24.

================= =========== ===============================================
run               wall time   result
================= =========== ===============================================
r30, partition    about 90    a buffer among the six ``rd_data`` clock pins:
                  min         clocks fail on port skew (below)
r31, top on r30   about 105   sign-off's slack check alone: setup +15.8 ps at
                  min         SS, hold +3.0 ps at FF; flat timing passes
r32, partition    about 40    the leaf buffer moved among the pins instead:
                  min (ECO,   SIGNOFF PASS
                  final,
                  views)
r33, top on r32   about 90    SIGNOFF FAIL on electrical only (below);
                  min         flat timing misses hold by 3.4 ps
r34, revision B   about 20    the saturation ECO on r32; its 8 chains
                  min         flush; sign-off below
r35, top clean-up stopped     after 45 minutes, its routing of six changed
                  (45 min)    nets at 31 markers (below)
================= =========== ===============================================

Partition, r30: a buffer among the clock pins
---------------------------------------------

The clock-slew step put a BUFx12 among the six ``rd_data`` registers on
``clknet_2_3__leaf_rd_clk_clone2`` (``eco: clock: ..., 6 register clock pins
over 58 ps, 1 buffer``). Their slew met the limit (the worst clock pin 39.9 ps
at TT), but the buffer's delay put them after the port registers' mean by
more than the limit::

    fail port_skew/func/SS/clk: 0.063912 ns (at most 0.0588), rd_data[28]$_DFF_P_/CLK at 0.3198, mean 0.2559; 6 of 356 port registers over

Sign-off (``signoff run signoff/vfu_slice.toml -j 3 --record``) was SIGNOFF
OPEN on clocks; setup +21.6 ps at SS, hold +1.3 ps at FF. The leaf buffer
(BUFx24) stood at (87.2, 140.4) um beside a balancing load
(``clkload42``, CKINVDCx5p33) of the same leaf, and its six registers at
(33.9 to 35.9, 162.8 to 165.0) um; the leaf's driver, ``clkbuf_0_rd_clk_clone2``,
stands at (64.6, 162.3) um (read from the routed database by a scratch
script).

r31, the top laid out on r30's views, was timed by sign-off's slack check
alone (``--only slack``): setup +15.8 ps at SS and hold +3.0 ps at FF, in both
modes; the ECO's own extraction after routing had read +15.8 and +4.5 ps. Its
ECO's hold step needed four rounds at the registers (379, 85, 22 and 4
cells) and four at the store head, against r28's four rounds that left 210
pins under the margin.

Partition, r32: the leaf buffer moved
-------------------------------------

The step now moves the leaf's own buffer to the centre of its clock pins and
removes the balancing loads, where the leaf's driver is a buffer
(``ECO_CLOCK_SLEW_FIX=move``)::

    eco: clock: clknet_2_3__leaf_rd_clk_clone2, 6 register clock pins over 58 ps: its buffer clkbuf_2_3__f_rd_clk_clone2 moved from (87.2, 140.4) to the centre of its 6 clock pins, 1 balancing loads removed

r32 reran the partition from its ECO (the stages before it are those of
r30). After the ECO, its own extraction read setup +10.1 ps at SS and hold
+4.1 ps at FF; the hold step added 134 cells in two rounds, 225 pins taking
the 15 ps margin of the input ports.

Sign-off (``signoff run signoff/vfu_slice.toml -j 3 --record``)::

    SIGNOFF PASS vfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +17.9 ps at SS, hold +5.6 ps at FF (+9.7 at TT, +12.7 at SS), clock-pin
slew 40.1 ps, port skew 50.9 ps, clock skew 68.2 ps, IR drop 0.76%, power
41.3 mW. Its 8 scan chains flush (1,822 shift cycles). A first sign-off of r32
was SIGNOFF FAIL only because signoff/pending still held the clocks row,
which nothing failed under.

Top, r33 on r32
---------------

``make top-views`` from synthesis on r32's views. Routed, the ECO read setup
-83.4 ps at SS (TNS -2,004 ps) and hold -13.1 ps at FF; it swapped 230 cells
to SLVT, took 71 hold buffers off setup paths, and put in hold cells in four
head rounds (169 pins in the first) and five register rounds (536, 198, 101,
27 and 4 cells): 1,194 cells added, 226 resized. After its full reroute its
own extraction read setup +0.2 ps at SS and hold +10.6 ps at FF.

Sign-off (``signoff run signoff/vfu.toml -j 8 --record``)::

    SIGNOFF FAIL vfu (not signed off): 26 passed; failed: slack, electrical, levels

Slack and levels failed only on signoff/pending's rows for them (``nothing
fails under the pending row``): setup +0.2 ps at SS (+78.4 at TT, +126.6 at
FF), hold +11.6 ps at FF (+24.5 at TT, +30.7 at SS), and the partition's run
is PASS. Electrical fails::

    fail slew/func/SS: 2 pins over; worst u_gen_state/_2276_/A2 0.3555 ns (at most 0.32), u_store_port/_10290_/A1 0.3282 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

Both slow nets are about 135 um long, ``rd_staged[287]`` from an INVx2 and
``u_store_port/net12755`` from a BUFx2. On the routed extraction they read
238.1 and 220.7 ps, under the ECO's 256 ps target, so its slew step left
them; after its full reroute they read 355.5 and 328.2 ps (a scratch
timing session on 5_route.odb and 5_5_eco.odb with the ECO's two
extractions). ``scan_en``'s port net already drove six u_apb scan-enable
pins and the hold buffer ``hold22450`` beside its port buffer ``input702``
in 5_route.odb, as the flow's hold repair at global route left it. Port skew
55.3 ps, clock-pin slew 49.1 ps at TT, IR drop 0.69% VDD, power 187.2 mW
with the slices. Its 9 chains flush (7,002 shift cycles); the target script
passes.

r35, the clean-up stage (stopped)
---------------------------------

``flow/vfu/eco_cleanup.tcl`` is written as a stage after the top's ECO: an input port's
other loads go behind its port buffer, and the driver of a net over 300 ps
at SS becomes the next stronger inverter or buffer until its loads are
within that on the same wires; the changed nets alone are routed again. On
r33 it moved the seven loads of ``scan_en`` behind ``input702`` and took
``_06945_`` to INVx3 (279.5 ps) and ``place12756`` to BUFx3 (273.1 ps);
``lane_states[434]`` (301.9 ps, from an AO21x1) it left. Timing on the same
wires was unchanged (setup +0.2 ps at SS, hold +10.6 ps at FF).

Its routing of the six changed nets did not converge: after the router's
passes 31 markers were left, and two rounds of taking the wires from the 19
nets named at them left 31 again. Most are shorts on M3 at the die's west
edge (x = 0.04 um, y = 235 to 251 um) between ``scan_en``'s port net, whose
wires were taken away to route it to ``input702`` alone, and the port net
of ``apb_addr[2]``, whose wires were kept; the rest lie beside ``input702``
(``net701`` against u_apb nets). The run was stopped at 02:53 after 45
minutes, before its fall-back to a full reroute, since a full reroute, the
final stage and sign-off could not end within the session. The stage is
not in the Makefile, and the figures above are r33's. For the next run: keep
``scan_en``'s port-side wire and take off only the branches to the moved
pins, or take the wires of the neighbouring port nets as well, and judge
the slew fix on the routed result.

Revision B, r34
---------------

The saturation ECO on r32 (``make slice-sat-views``): 55 cells added and 5
spare flops renamed, 0 moved, 122 nets changed, every net routed again.
Sign-off (``signoff run signoff/vfu_slice_eco.toml -j 3 --record``)::

    SIGNOFF PASS vfu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +19.3 ps at SS, hold +5.7 ps at FF; equivalence with revision B's
synthesis, frozen layout (60 added, 5 removed, 0 moved) and goals pass. Its 8
chains flush (1,828 shift cycles); its routed picture is
vfu_slice_sat_route_r34.png. Revision B's top (r33 with r34) was not
signed off, nor flat timing run on it, in these runs.

Flat timing
-----------

Flat timing used to read the top's constraints afresh on the whole netlist,
so its port budgets counted from the mean clock arrival over the slices'
registers too. On r31 with r30 (FF, shift mode) the table reads a mean of
372.5 ps at the top's 5,003 registers and 416.9 to 430.6 ps at each slice's
5,244, 413.3 ps over all; r28's setup miss from ``st_ready`` (-42.1 ps) came
from that difference of the reference. The port delays handed to the
integrator name a register of the top (``scripts/handoff_sdc.tcl``), so flat
timing now writes those constraints first (``vfu_func.sdc``,
``vfu_shift.sdc`` in its output folder) and times against them. With slice
views that do not exist, the constraints are not written and the script
fails (``flat timing FAIL``, exit 1).

On r31 with r30 it passes: setup +0.0 ps at SS (into the lockup latch
``scan_top_lockup_6``, which borrows), +440.0 ps into and +0.0 ps out of the
slices; hold +32.0 ps at SS and +1.3 ps at FF (inside ``u_slice2``), +64.9 and
+6.9 ps into the slices. The slices' registers still stand about 45 to 58 ps after the
top's on average, which the integration notes list.

On r33 with r32 it fails on hold into the slices at FF, in func and shift
mode::

    FAIL hold_into_slices       -3.4 ps from u_load_port/wr_data[140]$_DFF_P_/QN to u_slice1/wr_data_q[12]$_DFF_P_/D

The launch register's clock arrives at 327.5 ps and the capture register's
at 444.5 ps; the path runs through the slice's hold cell ``hold10787`` and
input buffer. The top's own sign-off, on the partition's view, passes there.
The likely cause, not checked further, is how the view carries the slice's
clock path under the 5% derate. Setup passes (+394.1 ps into and +0.0 ps
out of the slices at SS), and every other item.

Machine
-------

A restart of the partition's later stages at 4 threads (``make
slice-sat-views NUM_CORES=4``) found the floorplan and placement stages'
command lines changed, since the stamp holds the command line with
``NUM_CORES``, and began the partition again; it was stopped in its clock
tree stage, and floorplan, placement and tree were run again at 12 threads,
which gave the stamps of r30 again (its routed stages stayed current, and
its scan chains flush against the restored chain list). r32 and r33 ran in a
second checkout whose build folder began as a copy of r30's, with the
stamps written again for that checkout's path. Revision B's first ECO on
r32 was killed by the kernel for memory beside r33's routing and a sign-off
run (Error 137), and ran again.
