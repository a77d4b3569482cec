r10 and r11: the partition's timing ECO
=======================================

Both runs start from the routed r07 partition (5_route.odb, unchanged) and run
``flow/timing_eco.tcl`` (``make slice-eco``, 12 threads), then the final
stage and the views from its database. The ECO times the routed layout on
its own extraction, which read what sign-off had read in r07a: 360.5 ps of
slew on ``u_collector/_0532_`` and -9.4 ps of hold at FF (sign-off: -7.8 ps
on the same ``op_cap_*`` paths). Its edits, the same in both runs:

================================ ==========================================================
edit                             result
================================ ==========================================================
slew                             4 nets over 288 ps (90% of 320) split into 11 buffered
                                 groups: ``u_collector/_0532_`` (88 loads, 360.5 ps) into
                                 4, ``net8128`` (63 loads, 306.9 ps) into 3, two
                                 ``wr_data_q`` bits (4 loads, 288.5 ps) into 2 each
hold                             54 delay cells (HB1xp67) in three rounds on data pins under
                                 5 ps: the six ``op_cap_*`` paths, bank write-data pins and
                                 a spare flop's scan input
placement                        65 new cells legalized with every other cell locked, at
                                 most 7.7 um from their loads
routing                          every net routed again along its guides (51,560 nets,
                                 116 of them changed): 15,319 markers after the first pass,
                                 0 after the eighth, 85 min beside the top's routing
flow's extraction after          setup +8.2 ps at SS (+0.3 before), hold +4.1 ps at FF
                                 (-9.4 before), no slew over the limit
================================ ==========================================================

Two earlier ways of routing only the changed nets failed and were dropped:
with every guide kept and only the changed nets' wires removed, the router's
first pass stood at 578,953 markers at 40% of its regions; with the guides of
the untouched nets removed as well, it tore up those nets' wires in each
region it visited, ended the pass at 1,484,087 markers with nets whose pins
it no longer reached, and crashed in its connectivity check.

r10 wrote its database after the closing extraction, which drops the
router's patches. Its sign-off run (stopped once the routing check had failed,
to free the cores for r11) found:

=============================== =============================================================
check                           r10
=============================== =============================================================
slack, electrical               pass (setup +22.6 ps at SS, hold +5.9 ps at FF and +15.5 ps
                                at SS); each failed only on its pending row (hold -7.8 ps
                                and slew 360.5 ps in r07a)
routing                         fail: 14,025 minimum-area markers on M2, 754 on M3, 479 on
                                M4, 99 on M5, corner spacing on M2 to M6 (4,484), and 4 more;
                                sign-off notes that no wire has a patch
lvs                             fail: four M2 wire ends of the database are missing from the
                                GDS (``gds/wires``)
lock, design, bench, coverage,  pass
size, structure, placement,
grid, macros, crossings, equiv,
rtl, parasitics, corners,
exceptions, constrained,
clocks, sdc, power, gatesim
mutants, ir, drc                not run (stopped)
=============================== =============================================================

r11 writes the database before the extraction (commit fd98ce4) and is
otherwise the same: the router again reached 0 markers after eight passes
(15,319, 1,971 and 1,291 after the first three, as in r10), in about 80 min
beside the top's sign-off, and the final stage and the views followed
(``make slice-views``). A first whole sign-off of r11 was stopped after 21
checks, once slack and electrical had passed and failed only on their pending
rows; with those rows removed, the whole run r11b (``--record``) gave:

::

  SIGNOFF PASS vfu_slice: 27 passed; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults, record

=============================== =============================================================
figure                          r11b
=============================== =============================================================
setup at SS                     +22.6 ps (``u_lane2/u_rng/state[16]`` to ``pack_window[9]``)
hold at FF, SS                  +5.9 ps (a lane's write data into a bank), +15.5 ps
signal slew                     0 pins over 320 ps; worst 302.5 ps at FF, 285.2 ps at SS
clock-pin slew at TT            41.5 ps
skew at port registers          32.6 ps at SS
static IR drop                  1.10% on VSS, 0.38% on VDD
power, sustained workload       41.4 mW
placed cells, cell area         51,537, 6,671.6 um2; wire 266,868 um
routing, DRC, LVS               pass (the routing check finds no rule broken now)
=============================== =============================================================

Scan shift simulation of the r11 partition: 8 of 8 chains flush, 1,822 shift
cycles. The routed picture runs/vfu_slice_route.png is r11's.
