Runs
====

Each row is a flow run that decided something. Slack is the worst setup slack
at SS with 5% derates and 35 ps uncertainty, from placement parasitics and
ideal clocks, or at global route with a built tree from r04 on. Hold is the
worst hold slack at FF, before any hold repair up to r03 and after the tree's
repair from r04 on. Cells exclude taps and fillers. r04-1 stopped in detailed
routing on unreachable bank pins, and r04-2 was still routing when the
session ended.

===== =========== ============= ======== ========== ============== ========= ========== ===== ======== ===================================
run   level       stage         WNS ps   TNS ps     hold FF ps     overflow  DRC        cells area um2 RTL, flow
===== =========== ============= ======== ========== ============== ========= ========== ===== ======== ===================================
r01   vfu_slice   placement     -48.0    -387.3     -10.4          not run   not run    43948 5781     6c33f6d, b4e2121
r02   vfu         placement     -165.8   -158980.1  -5.1           not run   not run    22250 3553     6c33f6d, b4e2121
r03   vfu         placement     +23.9    0.0        -11.2          not run   not run    22292 3484     c09a09e, b4e2121
r04-1 vfu_slice   detail route  +10.1    0.0        +10.0          0         failed     52591 n/a      7c9b8d9, r04 flow
r04-2 vfu_slice   global route  +10.2    0.0        +10.0          0         cut off    52150 n/a      7c9b8d9, r04 flow
r05   vfu_slice   GDS, sign-off +26.6    0.0        +3.8           0         0          50963 6609     c09a09e, 77eae9e
r06   vfu         GDS, sign-off -67.2    -67.2      -16.1          0         0          29954 4379     c09a09e, 75c4125
r07   vfu_slice   GDS, sign-off +20.9    0.0        -7.8           0         0          51472 6667     c09a09e, ceb84ab
r08   vfu         GDS, sign-off -58.1    -12170     -17.2          0         0          34215 4897     c09a09e, c3d49b3
r09   vfu         GDS, sign-off +4.4     0.0        -12.5          0         not run    31256 4594     b6d2302, b6d2302
r10   vfu_slice   ECO, sign-off +22.6    0.0        +5.9           n/a       not run    n/a   n/a      c09a09e, 31ca1b1
r11   vfu_slice   ECO, sign-off +22.6    0.0        +5.9           n/a       0          51537 6672     c09a09e, fd98ce4
r12   vfu         ECO, sign-off -13.5    n/a        -0.7           0         not judged 31775 4641     b6d2302, dcaa639
r13   vfu         ECO, timing   +7.5     n/a        -8.4           n/a       not run    31907 4665     b6d2302, 76843af
r14   vfu         ECO, sign-off +15.4    0.0        -6.0           n/a       0          31964 4676     b6d2302, c516409
r15   vfu_slice   ECO, sign-off +21.3    0.0        +3.5           0         0          51527 6671     c09a09e, 9015445
r16   vfu         global route  -153.6   -86943     +20.0          0         not run    34302 n/a      d1b386d, eaa46bf
r17   vfu         ECO, sign-off +3.9     0.0        -5.7           0         0          33721 4754     d1b386d, 30b2c5d
r18   vfu         detail route  +20.4    0.0        -9.4           0         0 (router) n/a   n/a      d1b386d, 13ebfb2
r19   vfu_slice   detail route  +8.0     0.0        -4.3           0         0 (router) n/a   n/a      792d280, 792d280
r20   vfu_slice   ECO, sign-off +26.2    0.0        +6.1           0         0          51368 6667     792d280, e836e94
r21   vfu         ECO, sign-off -110.0   -1727      +10.1          0         0          34655 4894     792d280, e836e94
r22   vfu_slice   rev. B ECO,   +23.9    0.0        +6.1           n/a       0          51421 6673     792d280 and eco/, 062e165
                  sign-off
r23   vfu         ECO, timing   -112.8   -1616.9    -9.1           n/a       not run    n/a   n/a      792d280, e3025d9
r24   vfu         ECO, sign-off -19.8    -30.7      -1.7           0         0          34702 4897     792d280, b0700b2
r24   vfu, rev. B sign-off      -19.8    -29.6      -1.7           0         0          34702 4897     792d280 and eco/, b0700b2
r25   vfu         ECO, sign-off +15.7    0.0        -2.5           0         0          n/a   4897     792d280, a119488
r26   vfu         ECO, sign-off +24.7    0.0        +9.8           0         0          34673 4897     792d280, da39c53
r27   vfu_slice   ECO, sign-off +22.9    0.0        +3.1           0         0          50528 6577     684cda6, 684cda6
r28   vfu         ECO, sign-off +0.5     0.0        -7.5           0         0          37097 5021     684cda6, 684cda6
r29   vfu_slice   rev. B ECO,   +22.4    0.0        +3.4           n/a       0          50583 6582     684cda6 and eco/, 5ad1b63
                  sign-off
r30   vfu_slice   ECO, sign-off +21.6    0.0        +1.3           0         0          n/a   n/a      684cda6, before 89a8f80
r31   vfu         ECO, slack    +15.8    0.0        +3.0           0         not run    n/a   n/a      684cda6, before 89a8f80
r32   vfu_slice   ECO, sign-off +17.9    0.0        +5.6           0         0          50616 6582     684cda6, 84669ba
r33   vfu         ECO, sign-off +0.2     0.0        +11.6          0         0          n/a   4886     684cda6, 84669ba
r34   vfu_slice   rev. B ECO,   +19.3    0.0        +5.7           n/a       0          n/a   6587     684cda6 and eco/, 84669ba
                  sign-off
r36   vfu         ECO, clean-up +7.0     0.0        +10.5          0         0          35986 4938     684cda6, 39277ef
                  sign-off
r37   vfu_slice   ECO, sign-off +17.9    0.0        +5.6           0         0          50616 6582     684cda6, 0bd85a1
                  from empty
===== =========== ============= ======== ========== ============== ========= ========== ===== ======== ===================================

Records: `r01 <r01_slice_place.rst>`_, `r02 and r03 <r02_top_place.rst>`_,
`r04 <r04_slice_route.rst>`_, `r05 <r05_slice_route.rst>`_, `r06 <r06_top_route.rst>`_,
`r07 <r07_slice_route.rst>`_, `r08 <r08_top_route.rst>`_, `r09 <r09_top_route.rst>`_,
`r10 and r11 <r10_slice_eco.rst>`_, `r12 <r12_top_route.rst>`_, `r13 and r14 <r13_top_eco.rst>`_,
`r15 and r16 <r15_r16_rebuild.rst>`_, `r17 and r18 <r17_top_route.rst>`_,
`r18's routing, ECO and sign-off <r18_top_signoff.rst>`_, `r19 <r19_slice_clock_gates.rst>`_,
`r20 <r20_slice_rebuild.rst>`_, `r21 <r21_top_route.rst>`_, `r22 <r22_slice_saturation_eco.rst>`_,
`r23 and r24 <r23_r24_top_eco.rst>`_, `r25 and r26 <r25_r26_top_eco.rst>`_,
`r27 to r29 <r27_r28_r29_mend.rst>`_, `r30 to r35 <r30_r34_closure.rst>`_, `r36 <r36_top_eco.rst>`_,
`r37 <r37_slice_rebuild.rst>`_.
From r05 on, slack, hold and DRC are sign-off's on the routed layout with
extracted parasitics, and cells are sign-off's placed count; r12's cells and
area come from the flow's final report and its TNS is not read, since its
sign-off run was stopped in DRC and wrote no report. r13 and r14 redo only
the timing ECO and the final stage on r12's routed database; r13's figures
come from a sign-off run of slack, electrical and clocks only, and the cells
of both from the flow's final report.
r23's row gives the timing ECO's own reading after its final extraction
and the flow's cell figures are not given; it was not signed off, since r24
followed at once. The second r24 row is revision B's top: r24's layout with
revision B's partition (r22's ECO, rebuilt). r25's cells were not counted;
its area is sign-off's. r18's row gives sign-off's timing on its routed database, before any
timing ECO (both ECO attempts failed, runs/r18_top_signoff.rst), and the
router's violation count. r30 to r36's cells are the logic cells that scripts/targets.sh counts
(n/a where it did not run on that layout), and their area is sign-off's cell
area; r30 and r31 ran with the flow as it stood before 89a8f80, r31's row
is sign-off's slack check alone, r35 (the top's clean-up on r33, stopped)
has no row, and r36 is r33's routed database with the timing ECO and the
clean-up stage run again. r19's row gives the timing ECO's own reading of its
routed database on the extracted wires, before its repairs. r16's row gives the flow's figures at global route: setup after the
repair's setup pass, hold after its hold pass. The flow times func mode with
``scan_en`` free, and at r18's global route its four failing endpoints were
scan inputs fed from lockup latches, which sign-off's func mode does not
time; its worst path from ``st_ready`` had +49.0 ps there. The placement pictures are vfu_slice_place.png (r01) and vfu_place.png (r17),
and the routed ones vfu_slice_route.png (r15), vfu_route.png (r17),
vfu_route_r18.png (r18 before its ECO), vfu_slice_route_r19.png (r19
before its ECO) and vfu_slice_route_r20.png (r20),
vfu_route_r21.png (r21), vfu_slice_sat_route_r22.png (r22, revision B) and
vfu_route_r24.png (r24), vfu_route_r26.png (r26),
vfu_slice_route_r27.png (r27), vfu_route_r28.png (r28),
vfu_slice_route_r32.png (r32), vfu_route_r33.png (r33),
vfu_slice_sat_route_r34.png (r34, revision B) and vfu_route_r36.png (r36), each
made by flow/save_image.tcl and scaled down to 600 pixels and 64 colours with
ImageMagick.

Own checks seen to fail
-----------------------

Every check the project writes was run once on a bad input, in a scratch copy
under build/, and failed as it should:

======================================== ===========================================================
check                                    bad input and result
======================================== ===========================================================
model/test_vfu_model.py                  one expected value changed: 28 passed, 1 failed
tests/lane/run.sh                        one expected bit flipped in record 3001: BENCH FAIL, exit 1
tests/xcheck/run.sh                      ``st_valid`` left undriven in the store port: XCHECK FAIL
tests/lockstep/run.sh                    the trial RTL's ID value changed: 3 of 10 cases fail
scripts/check_floorplan.tcl              ``wr_data[5]`` moved to the east edge: pin edges FAIL, exit 1
scripts/check_floorplan.tcl              the placed slice before stitching: scan_chains FAIL, 0 of 5,236 flops
                                         on chains; a top whose chain 5 ended on two first stages: FAIL
tests/scan/run.sh                        unstitched slice: 8 of 8 chains stuck at 0; ``--self-test`` ties one
                                         SI low in a copy: exactly that chain fails (slice and top)
scripts/flat_timing.sh                   the top's SPEF missing: inputs FAIL, exit 1; slice views that do not
                                         exist, so that the hand-off constraints are not written: flat timing
                                         FAIL, exit 1
scripts/flat_timing.tcl                  a copy of the constraints without scan_en's case analysis in func
                                         mode (r09 with r11, SS): scan_in_held FAIL, 25,986 of 25,986 SI
                                         pins on a flop whose SE is not held at 0
scripts/wire_shapes.py                   run alone on the slice r11 with a keep-out box at 30 to 50 um:
                                         52,099 shapes on M1 to M4 in it; on the top r09 with its
                                         fakeram7_64x256 named in place of the slice: 23 shapes below M7
                                         over it away from its pins (check_floorplan.tcl fails a level on
                                         any such count, which was not itself tried on a bad input)
scripts/targets.tcl                      30% of a slice copy's cells swapped to SLVT: 31.9% FAIL; one cell
                                         moved into the monitor hole: keep-out FAIL
scripts/ir_split.py                      reports with 1.95% in the slice and 1.30% in the top: top share
                                         and rail sum FAIL; a report without the ir check: FAIL
flow/timing_eco.tcl                      a copy of the r07 partition with one net's guides removed: FLW-0941
                                         (1 net without global route), the stage stops
flow/vfu/eco_cleanup.tcl                 a copy of r36's ECO database (in a scratch folder) without the wires of
                                         ``u_store_port/net12755``: FLW-0945 (1 net without wires
                                         after the clean-up), the stage stops
tests/lane exact sums, far normalization scratch copies of the RTL that place r without the one-bit correction,
and thresholds                           treat a far-path drop as a correction, place r one place low, leave
                                         the product below 2 or leave subnormal inputs unnormalized: 7 to
                                         359 errors a section (the sections of a mutant that cannot reach
                                         them pass)
model/test_vfu_model.py (R10, R11)       a model that adds r one place high, or drops the product's low bit:
                                         both new tests fail
tb/vfu_tb.sv write-back runs (R12)       a scoreboard that stalls only on a full buffer, or on a full signal
                                         two cycles late: the full-buffer assertion fires; without the
                                         assertion, store mismatches and stall-count errors; a stall at three
                                         outstanding writes: 4 stall-count errors
tb/vfu_tb.sv core reset races (R13)      the RTL before 6ba70eb: ``test=core_reset`` FAIL, 22 errors
tb/vfu_tb.sv reads after reset races     the RTL of 6ba70eb: ``test=apb_reset`` FAIL, one race at the 10 ns
                                         core clock reads the other counter's value; the mutation run's
                                         survivor (``presetn`` dropped from the handshake reset) is caught
======================================== ===========================================================

make signoff from a clean checkout
----------------------------------

``make signoff NUM_CORES=4`` was started at 08:16 from a fresh clone of
commit 77eae9e, with an empty build folder, beside the runs above. The
partition's stages took: synthesis 3.0 min, floorplan 1.7 min, placement 10.2
min, clock tree 34.3 min of wall time, of which about 23 min were spent
paused while the top's detailed routing ran on the same cores, and routing
began at 09:05 (global route, then detailed route). It was paused again from
09:18 to 09:35 for the top's sign-off run. At 09:35 a second make in the same
folder, given another thread count, redid the partition's floorplan and
placement under the running route stage, so the run is no record past that
point. It had not reached the top when the session ended, so no stage of the
top, no sign-off run and none of the project's scripts ran in it.

``make signoff NUM_CORES=12 SIGNOFF_JOBS=12`` was started again at 10:11 on
2026-12-21, in a checkout of 9015445 with an empty build folder and nothing
else running on its cores but short checks. The partition took 3 h 50 min to
its views (synthesis 4.3 min, floorplan 2.3, placement 11.2, clock tree 11.0,
global route 14.0, detailed route 87.0, timing ECO 90.6, final stage 5.7,
views 3.3), and the top reached global routing 33 minutes after that
(synthesis 1.7 min, floorplan 1.6, placement 9.3, clock tree 20.2, global
route 44.7). Commits made while it ran changed the top's RTL and SDC before
its synthesis began, so the top's stages read eaa46bf's files
(r15_r16_rebuild.rst). The run was stopped as the top's detailed routing
began, since its setup at global route was 153.6 ps short, so the top's
routing, ECO and GDS, both sign-off runs inside it and the project's scripts
did not run in it; the partition's sign-off ran on its own beside the top
(r15).

r37, on 2026-12-25 at commit 0bd85a1, built the partition at 12 threads from
an empty build folder (``make slice-final NUM_CORES=12``, 3 h 01 min) and ran
``make signoff``'s first check as ``scripts/signoff_all.sh`` runs it, with no
``build/signoff`` folder yet: PASS, SIGNOFF PASS with 29 checks, every figure
equal to r32's (r37_slice_rebuild.rst). Revision B's partition, built on it,
passed its sign-off with every figure equal to r34's, and both partitions'
scan checks passed. Both tops and the other eight checks did not run in it.

