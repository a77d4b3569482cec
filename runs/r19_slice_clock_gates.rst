r19: the partition with its clock gates in the RTL
==================================================

r19 builds the partition again from RTL 792d280, in which every clock gate
stands in the RTL behind ``vfu_clock_gate`` with its test enable on
``scan_en``, and synthesis no longer inserts gates. Its flow through
routing is that of r15. It was started as ``make slice-final`` with 8
threads (the Makefile's default, to which the partition's stages are now
pinned), beside r18's routing and ECO, and was held (SIGSTOP) from 01:28
to 02:48 during detailed routing to give r18's second ECO attempt the
cores.

Synthesis
---------

=========================== ============ ============
figure                      r15          r19
=========================== ============ ============
cells                       44,818       44,734
area                        5,470.0 um2  5,459.8 um2
flops                       5,227        5,227
clock gates (ICGx1)         70           70
=========================== ============ ============

Each gate drives the same flops as the gate that synthesis made before.

Stages
------

================================ ==========================================================
stage (8 threads, wall time)     result
================================ ==========================================================
floorplan                        2.0 min; the outline of the specification's Freeze
                                 section, 131.922 x 171.450 um
placement                        9.2 min (global placement 6.9 min)
clock tree, repair               14.0 min; after the tree and its repair, setup +9.8 ps
                                 and hold +17.8 ps at SS, hold +8.8 ps at FF (r15: +10.0,
                                 +17.7 and +8.5 ps); the registers' clock latency at SS
                                 reads about 314 ps on the worst paths (r15: 288 to
                                 296 ps)
global route                     12.3 min, 0 overflow; setup +10.6 ps after repair, hold
                                 met at its 10 ps margin with 121 hold buffers; usage
                                 31.2% on M2 and 34.9% on M3 (r15: 30.8% and 34.0%)
detailed route                   203.4 min of wall time, 80 of them held, with r18's
                                 ECO beside it for most of the rest (13.2 h of CPU; r15:
                                 14.6 h in 87 min on 12 threads); 0 violations, peak
                                 17.4 GB. Read by the timing ECO on the extracted wires
                                 (func mode with ``scan_en`` free): setup +8.0 ps and
                                 hold +12.7 ps at SS, hold -4.3 ps at FF
timing ECO                       started at 03:14 with the full reroute, and stopped
                                 unfinished when the session ended
================================ ==========================================================

Placement density
-----------------

The r15 pictures show about a third of the southern band empty, with the
lanes in two dense groups at PLACE_DENSITY 0.60. r15's reports give no
reason to spread them. Its IR-drop map peaks at 7.6 mV under the collector,
along the south edge of the two middle banks, and not in the lanes. Its
congestion map peaks in the same ring around the middle banks, while the
lane groups read lower. Its loop paths close inside each lane, so spreading
the lanes would lengthen their wires without relieving either peak.
PLACE_DENSITY therefore stays at 0.60.
