r07: vfu_slice again to GDS, with sized clock drivers and the moved hole
=======================================================================

The partition was run again from synthesis (RTL c09a09e, flow ceb84ab, 12
threads throughout) with three changes that r05 and r06 called for:

- the monitor hole follows the top's real slice step on the 48 nm M5 pitch
  and has its sides on the placement sites, 81.108 to 101.142 um, where r05's
  ended 18 nm short of the top's keep-out
- after the tree, every clock gate and buffer that drives register or bank
  clock pins is upsized until those pins see at most 55 ps at SS in the
  placement estimate (r05 had 74.9 ps at TT at 12 flops of one gate clone)
- signal repair keeps a 10% slew margin

================================ ==================================================
stage                            result
================================ ==================================================
placement                        7.6 min; 8 chains of 654 and 655 flops
clock tree, repair               10.8 min; +10.0 ps setup at SS, +8.5 ps hold at FF
clock drivers upsized            4 (three BUFx12 to BUFx16f, one to BUFx24)
hold buffers at the tree         1,103 (46 in r05)
global route                     11.1 min; 0 overflow, +9.1 ps, 393 hold buffers
detailed route                   83.5 min, 7 passes, 15,677 markers after the first, 0 at the end
final report, GDS                3.6 min
================================ ==================================================

The sizing reached the tree's upper levels too: one of the two first-level
buffers and two of the four second-level buffers of the register tree drive
some clock pins directly and were upsized, so their branches got faster than
their siblings. That is the likely cause of the
1,103 hold buffers at the tree; it was not measured separately.

Sign-off (r07a, whole, both modes):

::

  SIGNOFF FAIL vfu_slice (not signed off): 24 passed; failed: slack, clocks;
  open: electrical

``clocks`` failed only on its pending row, which had nothing left to hold:
the clock-pin slew is now 43.2 ps at TT against 60. Its row was removed, the
hold miss got a row of its own, and the whole run was repeated on the same
layout (r07b), so that the top's ``levels`` check reads a current verdict:

::

  SIGNOFF OPEN vfu_slice (not signed off): 25 passed; open: slack, electrical

========================== ======================== =========================== =================
figure                     r05                      r07a                        bar
========================== ======================== =========================== =================
setup at SS                +26.6 ps                 +20.9 ps                    0
hold at FF                 +3.8 ps                  -7.8 ps (6 endpoints)       0
clock-pin slew at TT       74.9 ps                  43.2 ps                     60 ps
signal slew at SS          335.5 ps (28 pins)       360.5 ps (34 pins)          320 ps
clock skew, port skew      65.6, 42.4 ps            60.7, 33.1 ps               port 58.8 ps
static IR drop             0.83%                    1.09% (7.6 mV)              2.0% share
power, sustained workload  41.4 mW                  41.4 mW                     reported
placed cells, utilization  50,963, 57.7%            51,472, 58.0%               54,000
wire                       266,000 um               266,669 um
DRC                        0 (15,139 stock)         0 (15,167 stock, 51 of 252  stock classes
                                                    windows)
========================== ======================== =========================== =================

The hold misses are six input-port paths, ``op_cap_slot`` and ``op_cap_en``
through their port buffers into ``u_ctrl/cap_*_s0``:

::

  Startpoint: op_cap_slot[0] (input port clocked by clk)
  Endpoint: u_ctrl/cap_slot_s0[0]$_DFF_P_
                              0.0000    0.1390 v input external delay
     1   10.6172    0.0298    0.0174    0.1579 v input503/Y (BUFx2_ASAP7_75t_L)
                    0.0121    0.0008    0.1652 ^ u_ctrl/cap_slot_s0[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                       -0.0078   slack (VIOLATED)

The capture flops are clocked 26 ps after the registers' mean, from which the
input delay counts, and the flow's repair saw these paths with margin at
global route. The slew misses are one net, ``u_collector/_0532_``: an INVx8
drives 88 collector loads over 40 by 12.7 um, which the global-route estimate
put under the repair's 288 ps target and extraction puts at 360.5 ps.

ECO attempt. A repair script on the routed database took out the fill,
extracted the wires, split the four nets over 288 ps into halves behind
BUFx6f cells (8 cells), put HB1xp67 delay cells at the 50 register and bank
inputs under 5 ps of hold slack, legalized only the new cells, removed the
wires of the 109 nets that they touched, and routed again. Detailed routing
reported 578,953 markers at 30% of its first pass and was stopped, as r05's
ECO was at 556,075. The router read 468,990 guides, those of every net: the
routed database keeps the global-route guides of all 51,611 nets beside
their wires, so the router took the whole block as its work over the wires
already there. Removing the guides of the untouched nets before routing is
the next thing to try; it was not tried in this session, and the script was
not kept. The
partition stays as routed, and the two misses stay in signoff/pending.

Also run on this layout: the scan shift simulation (8 of 8 chains flush, 1,822
shift cycles) and the floorplan check (hole at 81.139 um holds the keep-out).
