r36: the top's timing ECO and its clean-up stage
================================================

The RTL is that of commit 684cda6, unchanged, and the partitions are r32
(revision A) and r34 (revision B), unchanged (runs/r30_r34_closure.rst).
r36 redoes only the top's timing ECO on r33's routed database (5_route.odb)
and adds a stage after it, with the flow of commit 39277ef:

- the ECO's new first step (``flow/vfu/eco_port_buffers.tcl``) moves the
  loads that share an input port's net with its port buffer behind that
  buffer: r33 failed sign-off's port-buffer item on ``scan_en``;
- the ECO aims at 40 ps of hold at block pins (25 ps before): flat timing on
  r33 read hold into ``u_slice1/wr_data_q[12]`` at -3.4 ps, where the top's
  sign-off read its pin ``u_slice1/wr_data[12]`` at +16.1 ps;
- the clean-up stage (``make top-cleanup``, ``flow/vfu/eco_cleanup.tcl``)
  makes the driver of a net over 300 ps at SS stronger on the ECO's wires:
  r33's ECO left two nets over the 320 ps limit after its full reroute.

Every run was at 12 threads on 2026-12-24, in /work/main with ``build/`` on
/var/cache.

=================== =========== =============================================
run                 wall time   result
=================== =========== =============================================
r36 ECO             about 30    2,077 cells added, 226 resized, 7 moved;
                    min         every net routed again, 0 markers
r36 clean-up, 1st   stopped     INVx3 and BUFx3 drivers; the route of the 4
                    after 5 min changed nets had 45 markers at 40% of its
                                first pass
r36 clean-up, 2nd   4 min       SLVT drivers of the same size; 4 nets left
                                without wires (below); its sign-off was
                                stopped
r36 clean-up, 3rd   4 min       SLVT drivers on the same wires: 305.3 and
                                306.5 ps; nothing routed
r36 final, views    8 min
sign-off, A and B   about 45    both run side by side, 7 and 6 jobs
                    min
=================== =========== =============================================

The ECO
-------

The port-buffer step moved seven loads of ``scan_en`` behind ``input702``::

    port buffers: scan_en: 7 loads moved behind input702 (hold22450/A, u_apb/count_select_q$_DFFE_PP_/SE, u_apb/ctrl_hold_q$_SDFFE_PN0P_/SE, ...)

Timing did not move with it (setup -83.4 ps at SS before the ECO's later
steps, as before it). The hold step took six rounds (850, 415, 263, 143, 64
and 14 delay cells; r33 took five, from 536), since the pins of the slices
and of the memories now aim at 40 ps. Its own extraction after its full
reroute read setup +7.0 ps at SS and hold +10.6 ps at FF (r33: +0.2 and
+10.6 ps). The same two nets as in r33 came out over the limit after the
reroute::

    u_gen_state/_2276_/A2                 256.00  339.20  -83.20 (VIOLATED)
    u_store_port/_10290_/A1               256.00  332.26  -76.26 (VIOLATED)

(the ECO's own report, against its 256 ps repair target; 355.5 and 328.2 ps
in r33).

The clean-up stage
------------------

The first version took ``u_store_port/_06945_`` to INVx3 and
``u_store_port/place12756`` to BUFx3 (266.0 and 276.2 ps on the ECO's
wires) and routed the four nets of the two cells alone. The router's first
pass over the die had 45 markers at 40%, as r35's had 31 and the
partition's incremental routes 743, and the run was stopped. The stage now
tries the SLVT cell of the same size first, which keeps the footprint, the
pins and the wires, and takes it if the loads are within 310 ps; a wider
cell leads to a full reroute.

The second version took both drivers to SLVT (305.3 and 306.5 ps) but
still ran the legalization and the incremental global route around the
swaps, and the end of the incremental global route took the wires of the
four nets of the swapped cells. Nothing was routed, and sign-off's
parasitics check failed on exactly those nets::

    fail SS: 4 of 37315 loaded nets have no or partial parasitics (unrouted or open?): rd_staged\[287\], u_store_port/_02478_, u_store_port/net13046, u_store_port/net12755

and its slack check on a hold path through ``place12756``, whose output net
read 0.53 fF without wires::

    fail hold/func/FF: -0.008322 ns (at least 0), u_store_port/rd_staged[77]$_DFF_P_/QN to u_store_port/st_data[77]$_DFFE_PP_/D; 1 of 11667 endpoints miss, by 0.008322 ns in all

That sign-off run was stopped. In the third version (39277ef) a swap that
keeps the width touches neither the global route nor the wires, and the
stage stops (FLW-0945) if any net that the router routes is without wires.
That guard was seen to fail on a copy of r36's ECO database in which a
scratch script had taken the wires of ``u_store_port/net12755``::

    [ERROR FLW-0945] 1 nets without wires after the clean-up: u_store_port/net12755

The third version's report (5_6_cleanup.txt)::

    slew: rd_staged\[287\], 339.2 ps: driver u_store_port/_06945_ from INVx2_ASAP7_75t_L to INVx2_ASAP7_75t_SL, 305.3 ps on the ECO's wires
    slew: u_store_port/net12755, 332.3 ps: driver u_store_port/place12756 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, 306.5 ps on the ECO's wires
    route: no cell changed width, no net placed or routed again
    after the clean-up, slow: worst setup 7.0 ps, worst hold 33.9 ps
    after the clean-up, fast: worst setup 135.4 ps, worst hold 10.6 ps
    slew: 0 nets over 320 ps after the clean-up

Before it, a scratch session on r36's ECO database had read the two nets at
305.3 and 306.5 ps with the SLVT cells of the same size, and on r33's at
320.4 and 302.9 ps.

Sign-off
--------

Revision A's top (``signoff run signoff/vfu.toml -j 7 --record --out
build/signoff/vfu``), with the partition's r32 verdict in its own folder::

    SIGNOFF PASS vfu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +7.0 ps at SS (+84.8 at TT, +132.7 at FF), hold +10.5 ps at FF (+23.9
at TT, +38.6 at SS), in both modes; the slices' pins hold +37.4 ps at FF at
the least (``u_slice2/op_cap_en[2]``), against +16.1 ps in r33. Signal slew
306.5 ps at SS at ``u_store_port/_10290_/A1``, port buffers pass, port skew
55.9 ps at SS (58.8 ps the limit), clock-pin slew 52.6 ps at TT, IR drop
0.69% VDD and 0.64% VSS, power 187.2 mW with the slices, mutants 30 of 30
and 20 of 20, coverage 100% of lines and 99.4% of branches.

Revision B's top, the same layout with r34's partition views and GDS
(``make eco-slice-synth top-sat-views top-sat-gds``, then ``signoff run
signoff/vfu_eco.toml -j 6 --record --out build/signoff/vfu_eco``, side by
side with revision A's run)::

    SIGNOFF PASS vfu_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +6.3 ps at SS and hold +10.5 ps at FF; equivalence with the top's
synthesis passes on every output, register and macro input; power 187.3
mW. Both runs' figures are in runs/signoff.csv.

Flat timing, scan and targets
-----------------------------

Each was run with the command that scripts/signoff_all.sh gives it, after
the sign-off that it reads.

Flat timing (``scripts/flat_timing.sh``) on r36 with r32 passes::

    PASS hold_into_slices       +22.5 ps from u_load_port/wr_data[140]$_DFF_P_/QN to u_slice1/wr_data_q[12]$_DFF_P_/D

the same path that missed by 3.4 ps on r33; the top's sign-off reads its
slice pin now at +43.0 ps (the least at a slice pin is +37.4 ps, at
``u_slice2/op_cap_en[2]``), so the gap between the two readings of that
path stays about 20 ps (20.5 ps; 19.5 ps on r33). Setup +389.9 ps into and +0.0 ps out of the slices
at SS (the whole unit's +0.0 ps is the borrowing lockup latch
``scan_top_lockup_6``), hold +71.7 ps into the slices at SS and +63.3 ps
out of them at FF. The whole unit's worst hold at FF is inside ``u_slice1``,
+1.2 ps in func mode into a memory's address pin and +0.3 ps in shift mode
into a scan input (the partition's own sign-off reads +5.6 ps), the 4 to 6
ps by which flat timing reads a block's inner hold worse than the block
alone.

On revision B (r36 with r34, ``FLAT_SLICE_VIEWS=build/vfu_slice/views_b``)
it passes too: hold +21.4 ps into the slices at FF, +71.6 ps at SS, setup
+391.0 ps into the slices, inner hold +1.3 ps (func) and +1.0 ps (shift)
inside ``u_slice1``.

Scan shift simulation (``tests/scan/run.sh``): 9 of 9 chains flush on the
top with r32 (7,002 shift cycles) and with r34 (7,026). The target scripts
pass on both revisions: SLVT 1.55% of the top's 35,986 cells, 2.19% and
2.18% of the whole unit; IR drop of both levels added 1.18% VDD and 1.39%
VSS (1.18% and 1.40% with r34).

``make signoff``
----------------

``make signoff NUM_CORES=12 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` then ran
at commit c03a33b over the same build folder, in which every flow stage was
up to date, so it ran only scripts/signoff_all.sh: 12 passed, 0 failed, in
6,023 s (signoff_vfu_slice 521 s, signoff_vfu 2,048 s, signoff_vfu_slice_eco
471 s, signoff_vfu_eco 1,928 s, the scan flushes 64 to 198 s, flat timing
233 and 240 s, targets 28 and 29 s). All four sign-offs gave SIGNOFF PASS,
and runs/signoff.csv came out unchanged.

The clean-up's wider-cell path
------------------------------

The path that takes a wider cell and routes every net again was run once on
a scratch copy of r36's ECO database at 4 threads, made to take it with
``ECO_CLEANUP_SAME_WIRES_PS=250`` (so that the SLVT cells of the same size,
at 305 and 307 ps, were refused). It took INVx3 and BUFx3 (266.0 and 276.2
ps on the ECO's wires), legalized them and routed all 37,311 nets again in
about 90 minutes. The router's passes went from 12,394 markers to 0. After
the extraction the two nets read 266.0 and 276.2 ps, no net was over 320
ps, and setup and hold were as after the ECO (+7.0 ps at SS, +10.6 ps at
FF). That copy was not signed off.

The routed picture is vfu_route_r36.png.
