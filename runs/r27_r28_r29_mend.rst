r27, r28 and r29: both levels laid out again on the mended RTL
==============================================================

Commit 684cda6 changed the RTL of both levels and the constraints of both:
an exact near-path cancellation gives a zero of exponent 1 (partition);
``iss_ready``, ``ld_ready`` and ``st_valid`` are masked by the synchronized
core reset, and the count handshake's reset reaches the APB half through a
capture flop and a two-stage ``pclk`` synchronizer (top); shift mode leaves
``scan_en`` free at both levels. The build folder was empty again, so every
stage ran from the checkout at 12 threads on 2026-12-23: ``make slice-views``
(r27), then ``make top-views`` (r28) beside ``make slice-sat-views
eco-slice-synth`` (r29, revision B's partition).

================ =========== =================================================
stage            wall time   result
================ =========== =================================================
slice, to route  about 60    routed, slow: setup +4.3 ps; fast: hold -1.5 ps
                 min
slice ECO, final about 35    69 cells (45 hold cells); after the ECO setup
and views        min         +2.4 ps at SS and hold +3.5 ps at FF
top, to route    about 60    routed, slow: setup -43.0 ps (TNS -4,782 ps);
                 min         fast: hold -39.1 ps
top ECO, final   about 40    2,992 cells added, 200 resized, 6 moved; after
and views        min         the ECO setup -22.3 ps at SS and hold +1.7 ps at
                             FF on the ECO's own parasitics
revision B ECO   stopped     FLW-0956 (see below); after the fix, killed by
                             the kernel for memory beside two sign-off runs
                             (Error 137); run a third time from 18:37
================ =========== =================================================

Partition (r27)
---------------

Sign-off (``signoff run signoff/vfu_slice.toml -j 4 --record``) gives SIGNOFF
OPEN, 27 passed, with clocks open::

    fail slew/func/TT: 63.048 ps (at most 60), rd_data[28]$_DFF_P_/CLK; 6 of 5240 pins over

Setup is +22.9 ps at SS and hold +3.1 ps at FF (r20, the RTL before the
mend: +26.2 and +6.1 ps), port skew 50.8 ps, power 41.3 mW, IR drop 0.76%,
mutants 30 of 30 and 19 of 20, coverage 100% of lines and branches.

The six pins are the ``rd_data`` registers 2, 3, 18, 22, 26 and 28 at the
north edge. Their leaf, ``clknet_2_3__leaf_rd_clk_clone2`` behind the
``rd_clk`` gate, is driven by a BUFx24 at (87.2, 140.4) um that the tree
builder put beside a balancing load (``clkload42``) of the same leaf, 52 um
east and 23 um south of the registers (read from the final database by a
scratch script). The partition's timing ECO runs without the clock-slew step
that the top's ECO uses (``ECO_CLOCK_SLEW_PS``), so nothing buffered them. The
next run gives the partition's ECO that step at 58 ps at SS. It was not run
here, because the partition's views change with it and the top would have to
be laid out again from synthesis.

Top (r28)
---------

Sign-off (``signoff run signoff/vfu.toml -j 8 --record``)::

    SIGNOFF FAIL vfu (not signed off): 26 passed; failed: crossings, slack; open: levels

Levels is open because the partition's run is OPEN. Power (22.1 mW) then
counts the slices from Liberty only. Setup passes at every corner (+0.5 ps
at SS, +80.0 ps at TT, +129.5 ps at FF). Hold misses at FF in both modes::

    fail hold/func/FF: -0.007532 ns (at least 0), st_ready to u_store_port/ring_count_q[1]$_SDFF_PN0_/D; 43 of 11667 endpoints miss, by 0.1162 ns in all

The misses are input paths into port registers: ``st_ready`` into the store
buffer's ``ring_count_q``, ``credit_q`` and ``ring_read_q`` (-7.5 to -6.0
ps), behind three hold cells that the ECO had already added, and
``ld_data[491]`` into ``u_load_port/second_q[491]`` (-7.4 ps). The ECO read
hold +1.7 ps at FF after its fourth and last hold round, which still had 210
pins under its 15 ps margin, with the changed nets on placement parasitics;
sign-off's extraction reads these paths up to 9 ps worse. The ECO's own
setup figure (-22.3 ps) was pessimistic in the same way: sign-off's setup
passes.

The crossings check failed on a name: the handshake reset's register is
``u_handshake_reset_sync.q`` in the final netlist, not ``stage2_q``::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_handshake_reset_sync.q (pclk) to u_core_handshake_reset.stage2_q (clk).

The entry now names ``u_handshake_reset_sync.q``, in both tops'
configurations, and ``signoff run signoff/vfu.toml --only crossings``
passes.

======================== ============================ =========================
figure                   r26 and r20 (before 684cda6) r28 and r27
======================== ============================ =========================
slice setup, SS          +26.2 ps                     +22.9 ps
slice hold, FF           +6.1 ps                      +3.1 ps
slice clock-pin slew, TT 41.0 ps                      63.0 ps (6 pins over)
top setup, SS            +24.7 ps                     +0.5 ps
top hold, FF             +9.8 ps                      -7.5 ps (43 endpoints)
top port skew, SS        53.6 ps                      55.3 ps
top signal slew          308.7 ps                     313.2 ps
flat setup, SS           +24.7 ps                     -42.1 ps (st_ready)
flat hold, FF            +2.1 ps                      -9.1 ps (into u_slice2)
======================== ============================ =========================

Flat timing (``scripts/flat_timing.sh``) reads setup -42.1 ps at SS from
``st_ready`` into ``u_store_port/st_data[369]``, where the top's own
sign-off reads +0.5 ps. The likely cause, not checked further, is the
constraints' reference at the mean clock arrival: flat timing takes it over
every level's registers (426.5 ps in its latency table) where the top's
registers alone average 377.4 ps, a 49 ps difference near the 42.6 ps
between the two readings. It reads hold -9.1 ps at FF from
``u_load_port/wr_data[354]`` into ``u_slice2/wr_data_q[98]``, a path into a
slice that the top's sign-off times on the partition's view. The target
script passes.

Revision B's partition (r29)
----------------------------

The layout ECO stopped at its first control flop on the new partition::

    [ERROR FLW-0956] u_ctrl/out_fmt\[0\]$_DFF_P_/D does not depend on u_ctrl/_0097_

On this netlist the scan chain leaves ``lane_fields_s1[1]`` through the hold
cell ``hold10073``, which also feeds the inverter ahead of ``out_fmt[0]``.
The ECO took the new flop into the chain at that hold cell's input, which
moved ``out_fmt[0]``'s input onto the new flop, so the copy of its cone found
no path from the old one. A buffer or delay cell that also drives logic now
stays on the old flop's output, and the chain is taken up behind it
(5ad1b63).

The third run added 55 cells, renamed the 5 spare flops and moved none, and
changed 122 nets. Sign-off (``signoff run signoff/vfu_slice_eco.toml -j 4
--record``) gives SIGNOFF OPEN, 28 passed, clocks open: the six ``rd_data``
clock pins of r27 at 64.0 ps at TT, since the ECO keeps the clock tree.
Equivalence with revision B's synthesis passes (5,239 registers, 128
outputs), frozen passes (no port, pin, outline, tree or placement change),
60 cells added of 1,541, setup +22.4 ps at SS, hold +3.4 ps at FF. Its 8
chains flush.

Revision B's top (r28 with r29)
-------------------------------

Sign-off (``signoff run signoff/vfu_eco.toml -j 8 --record``), after the
crossing entry's mend::

    SIGNOFF OPEN vfu_eco (not signed off): 27 passed; open: slack, levels

The hold misses are those of r28 (-7.5 ps at FF, 43 endpoints), setup is
+0.8 ps at SS, and crossings passes. Flat timing reads setup -42.6 ps from
``st_ready`` and hold -9.1 ps into ``u_slice2``, as on revision A. The target
script passes, and the 9 chains flush (7,026 shift cycles).

Function
--------

The new tests fail on the RTL before the mend and pass on it: the testbench's
accumulate run (80 errors before), its core_reset run's 24 port races (24
errors before), the lane bench (195 errors before) and the model's tests. The
reset-domain check (``make reset-check``) fails on the RTL before 684cda6 on
the count handshake's reset read by ``count_busy_q``, ``rdata_q``,
``ready_q`` and ``slverr_q`` beside ``request_q``, and passes on it (9
sources, 348 pins).

The lockstep run against the trial RTL (6c33f6d) passes 10 of 10 with these
left out, because the trial RTL has the faults that the mend removes: the
accumulate run's last section (with it, ``st_data`` differs at core cycle
3043, store 465, 0x2E800000 in every lane against the trial's 0x00020000),
the core_reset run's port races, the counter reads that fall in a reset's
window (the random runs' first poll, where ``apb_ready`` differs at APB cycle
7, and the read right after the core_reset run's reset), and
``iss_ready``, ``ld_ready`` and ``st_valid`` while ``rst_n`` is low (without
that, ``iss_ready`` differs at core cycle 422 of the core_reset run, where
the trial RTL keeps it high until the clk edge after ``rst_n`` falls).
Revision B's bench and both of its lockstep runs pass 11 of 11.

Scan flush: the partition's 8 chains (1,822 shift cycles) and the top's 9
chains with r27's partition (7,002 shift cycles, chain 8 now 48 flops with
the synchronizer's two) flush.
