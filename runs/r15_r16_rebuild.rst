r15 and r16: both levels again from an empty build folder
=========================================================

The build folder that held r11 to r14 was lost with its machine, so every
database had to be made again. ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12``
was started at 10:11 in a checkout of 9015445 with an empty build folder,
the partition first. Its stages read the partition's files as they stood at
9015445 (RTL c09a09e, partition flow unchanged since r11; the timing ECO
script changed later in the run, with its default steps kept). The top's
stages began at 14:01 and read the files of eaa46bf: RTL d1b386d, which holds
the APB handshake fix of design review case R13 (specification, Freeze), and
the top's SDC with the cells' slew limit (f6aa955) and the handshake reset's
bound (b33b605).

r15: the partition
------------------

================================ ==========================================================
stage (12 threads, wall time)    result
================================ ==========================================================
synthesis                        4.3 min; 44,818 cells, 5,227 flops, 70 clock gates, as before
floorplan                        2.3 min
placement                        11.2 min, with its report and picture
clock tree, repair               11.0 min
global route                     14.0 min
detailed route                   87.0 min, 7 passes, 15,212 markers after the first
                                 (r07: 15,677), 0 at the end
timing ECO                       90.6 min: on its extraction setup -4.3 ps at SS and hold
                                 -10.0 ps at FF before, 4 slow nets split into 11 buffered
                                 groups, 44 hold cells in three rounds, 96 nets changed,
                                 51,570 routed again (5 passes, 15,205 markers after the
                                 first); after: setup +21.3 ps at SS, hold +1.9 ps at FF
final report, GDS, views         9.0 min; 51,111 cells, 6,652.8 um2, 1.8% SLVT, 3,260 hold
                                 buffers, 266,845 um of wire
================================ ==========================================================

The first pass of detailed routing found 15,212 markers where r07, from the
same RTL and nearly the same flow, found 15,677, so r15 is a new layout and
not a copy of r07 and r11. Its sign-off run (``signoff run
signoff/vfu_slice.toml -j 3 --record``, beside the top's flow):

::

  SIGNOFF PASS vfu_slice: 27 passed; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults, record

It took 60 minutes on three cores, DRC last. Against r11b:

========================== ===================== ===================== ================
figure                     r11b                  r15                   bar
========================== ===================== ===================== ================
setup at SS                +22.6 ps              +21.3 ps              0
hold at FF, TT, SS         +5.9, n/a, +15.5 ps   +3.5, +10.3, +13.9 ps 0
signal slew                302.5 ps (FF)         301.8 ps (FF)         320 ps
clock-pin slew at TT       41.5 ps               42.8 ps               60 ps
skew at port registers     32.6 ps               33.1 ps (SS)          58.8 ps
static IR drop             1.10% VSS, 0.38% VDD  1.09% VSS, 0.38% VDD  2.0% share
power, sustained workload  41.4 mW               41.4 mW               reported
placed cells               51,537                51,527                54,000
DRC, LVS, routing          pass                  pass (0 markers)      clean
mutants, coverage          100%, 100% and 100%   100%, 100% and 100%   90%
========================== ===================== ===================== ================

The top's levels check reads this run's verdict, so r16 counts the slices at
r15's 41.45 mW. The scan shift simulation of r15's final netlist:
``SCAN PASS: 8 chains flush, 1822 shift cycles`` (chains of 654 and 655
flops).

r16: the top
------------

================================ ==========================================================
stage (12 threads, wall time)    result
================================ ==========================================================
synthesis                        1.7 min; 20,568 cells, 5,054 flops, 11 clock gates
floorplan                        1.6 min
placement                        9.3 min; ``repair_design`` found 441 nets over the slew
                                 limit (the SDC's 320 ps less the 10% margin) and 32 over
                                 capacitance, and put 1,375 buffers on them; 25,644 cells,
                                 62.1% with the macros; setup -195.5 ps at SS on ideal
                                 clocks, from ``st_ready`` into the store head
clock tree, repair               20.2 min; slice clock pins 339.4 to 340.8 ps at SS, an
                                 advance of 244.4 to 245.8 ps (aim 235); store head 35 ps
                                 late; after repair setup -96.5 ps at SS on 824 ``st_data``
                                 endpoints (r12: -40.2 ps), hold +11.1 ps at FF with 6,035
                                 hold buffers, 6,524 endpoints, most of them scan inputs
                                 in the store ring and head
global route                     44.7 min, 0 overflow; ``repair_design`` put 153 buffers
                                 on 102 nets; setup -179.1 ps at SS before repair and
                                 -153.6 ps after, on 1,422 endpoints, the worst all
                                 ``st_data`` (r12: -79.0 ps on 784); hold met with its
                                 20 ps margin after 1,155 hold buffers (r12: 844); the
                                 hook read the slice pairs 3.8 ps apart at SS and added no
                                 delay buffer; 34,302 cells
================================ ==========================================================

r16's setup into the store head is 57 ps worse than r12's after the tree and
75 ps worse at global route, on the same paths from ``st_ready`` through its
fan-out to the 512 head multiplexers. At the tree, the worst path spends
110.1 and 117.4 ps in two buffers of that fan-out that drive long wires
(``u_store_port/place10383`` and ``place7673``, both named by the placement
stage). On r16's global route database the 512 head registers lie from
x = 156.7 to 536.4 um (y = 179.3 to 256.0 um), while ``st_ready`` enters at
the east edge (x = 567.8 um, y = 281.8 um), so its fan-out spans about
410 um of the die's width. r12's databases no longer exist, so the two trees
and the head's spread were not compared; what changed between the runs is the
slew limit in the SDC (441 nets buffered at placement), the partition's
views (r15 for r11) and the handshake fix. The stage was judged at global
route and not taken on into detailed routing, which needs timing nearly met.

The crossings check was run on r16's floorplan (``--only crossings -D
stage=2_floorplan``). It found the new reset path from the APB half of the
count handshake into its core half without an entry, and passes 8 of 8
with it listed. The SDC, constrained and exceptions checks pass on r16's
synthesized netlist (``--early``).

Not done: the top's detailed routing, timing ECO, final stage and sign-off,
flat timing, the scan shift simulation and the target scripts on r16. The
``make signoff`` run was stopped at 15:19, as its detailed routing began, and
r16's global route database (5_1_grt.odb) is kept in the build folder.
