r37: the partition from an empty build folder, and make signoff's first check
=============================================================================

r37 builds revision A's partition from an empty build folder, at commit
0bd85a1 (RTL of 684cda6; the commits after 84669ba changed no RTL and none
of the partition's flow files), and then runs the first check of ``make
signoff`` as ``scripts/signoff_all.sh`` runs it, in a build folder that had
no ``build/signoff`` yet. It ran on 2026-12-25 in /work/main, with
``build/`` a link to an empty folder on /var/cache, at 12 threads::

    make slice-final NUM_CORES=12
    check signoff_vfu_slice run_signoff build/signoff/vfu_slice signoff/vfu_slice.toml -j 10

(the second line sourced ``scripts/checks.sh`` with
``check_dir=build/signoff_checks``). ``.ci/run`` ran beside the first 20
minutes of the flow, in a fresh clone of 0bd85a1.

=================== =========== =============================================
stage               wall time   result
=================== =========== =============================================
synthesis           6.1 min     (beside CI)
floorplan           1.5 min
placement           7.9 min
clock tree          9.5 min
route               75.6 min    global route 6.8 min, detailed route 67.4
                                min (DRT-0267), 0 markers
timing ECO          74.2 min    every net routed again, 0 markers
final report, GDS   5.7 min     the flow's count: 50,200 cells, 6,563.5 um2,
                                1,164 SLVT cells (2.3%), 721 clock buffers,
                                3,317 hold buffers
sign-off            843 s       ``PASS signoff_vfu_slice``
=================== =========== =============================================

Sign-off's console log (``build/signoff/vfu_slice.log``, its last lines)::

    PASS  record       18 of 18 items passed, 0 s
    figures: bench_fma_issues_per_cycle=0.9844 bench_issue_to_write_cycles=12 bench_accumulate_interval_cycles=2 synth_cells=44598 die_area_um2=22618 core_area_um2=21326 cell_area_um2=6581.7 wire_length_um=2.6273e+05 power_mw=41.306 period_ns=1.176 setup_slack_ns=0.01788 hold_slack_ns=0.005606 timed_endpoints=27844 exceptions=2 excepted_endpoints=0 height_to_width=1.2996
    SIGNOFF PASS vfu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals r32's in runs/signoff.csv to the digits recorded there
(setup +17.9 ps at SS, hold +5.6 ps at FF, power 41.3 mW, wire 262,726 um;
sign-off's placement check counts 50,616 placed cells and 6,581.7 um2, as
for r32),
and sign-off's own record check passed its 18 items against that file. The
partition rebuilt from committed files at 12 threads is therefore r32's
layout by every figure that sign-off reports; the databases' bytes were not
compared, since r32's database is not on this machine.

Revision B's partition
----------------------

At 1f162b1, which changed only documents, ``make slice-sat-eco
eco-slice-synth NUM_CORES=12`` built revision B's partition on r37 (the saturation ECO: 55 cells added, 5 spare flops renamed,
0 moved, 122 nets changed; every net routed again to 0 markers; 81 min with
CI beside it) and revision B's synthesis, and two more checks of ``make
signoff`` ran as ``scripts/signoff_all.sh`` runs them::

    PASS signoff_vfu_slice_eco (819 s)
    PASS scan_shift_vfu_slice_eco (72 s)

    SIGNOFF PASS vfu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SCAN PASS: 8 chains flush, 1828 shift cycles

Every figure equals r34's in runs/signoff.csv to the digits recorded (setup
+19.3 ps at SS, hold +5.7 ps at FF, power 41.3 mW, wire 263,666 um). Revision
A's partition's scan check also passed on r37 (``PASS scan_shift_vfu_slice``,
8 chains flush, 1,822 shift cycles).

What did not run
----------------

The top (both revisions), the partitions' views, and so the other eight
checks of ``make signoff`` (both tops' sign-offs and scan flushes, flat
timing and targets on both revisions) did not run in r37: from an empty
build folder they take longer than this session had left (the top's stages
took about three hours after the partition's views in earlier runs).
``make signoff`` has therefore not been run to its end from an empty build
folder on this machine.
