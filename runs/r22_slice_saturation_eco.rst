r22: revision B's partition, the E5M2 saturation as a layout ECO
================================================================

r22 is the first run of revision B's layout ECO (``make slice-sat-eco``,
flow/vfu_slice/sat_eco.tcl) on revision A's final partition, r20, in the
partition's flow variant ``sat``, with 12 threads, beside the top's r21.
Revision B's synthesis of the patched RTL (``make eco-tree``, then
``make slice-synth`` in that copy) gives the netlist that sign-off's
``equiv`` compares the ECO's database with.

What the ECO did
----------------

From its report (build/vfu_slice/reports/asap7/vfu_slice/sat/6_eco_sat.txt):

- Fanout (design review R22): in each lane, ``pack_result[0]`` to ``[6]``
  are read only by their ``wb_data`` D pins, and ``pack_out_fmt[0]``,
  ``pack_out_fmt[1]`` and ``pack_infinity`` are read from QN by one gate
  and one scan input or hold cell each, as the plan expects. The script
  stops on any other load; it did not stop.
- Size (R16): 116,839 instances before the ECO, of them 51,372 logic
  instances (fillers and taps left out), whose 3% is 1,541.
- Flops: ``u_ctrl/sat``, ``u_ctrl/lane_fields_s0[0]`` and
  ``u_ctrl/lane_fields_s1[0]`` beside the flops of their neighbouring bits,
  on those flops' clock leaves, each put into its neighbour's scan chain
  after it, with copies of their input logic (the ``op_sat`` input buffer
  and two hold cells at the pin, the hold mux, the take logic). The spare
  flops ``spare_lane1_flop3`` to ``flop0`` became ``u_ctrl/sat_pipe[1]`` to
  ``[4]`` and ``spare_lane3_flop0`` became ``u_ctrl/pack_sat``, on their own
  clock leaves. Each lane's saturation is 9 cells beside its ``wb_data``
  registers. One delay cell went ahead of ``u_ctrl/pack_sat``'s scan input
  (3.5 ps of hold at FF on placement estimates).
- 53 cells added, 5 spare flops renamed, 0 moved, 117 nets changed.

Spare cells (R26): every lane had 8 spare flops and 21 spare gates; after
the ECO lane 1 has 4 flops and lane 3 has 7, and all 84 spare gates remain.

Routing
-------

The ECO routed every net again along its guides (51,450 nets lost their
wires, 51,560 routed, 0 violations): r20 showed that the router, run again
on the unchanged routed partition, finds 743 markers that it cannot clear
among kept wires (runs/r20_slice_rebuild.rst), so a route of the 117 changed
nets alone was not tried. Sign-off counts 24,644 nets whose wires differ
from revision A's. The whole stage, with fill, GDS and the picture, took
about 45 min beside the top's routing.

Chains
------

The chain files were written again from revision A's, with the new flops
after their neighbours and the spares under their register names: chain 3
grows from 655 to 658 flops and the others keep their lengths.
``tests/scan/run.sh vfu_slice`` on r22's database: 8 of 8 chains flush
(1,828 shift cycles), SCAN PASS. Chain 3 now reads as not inverted, where
revision A's read as inverted, so the top's chain report for revision B must
be written again (R23; not run).

Views
-----

``make slice-sat-views`` wrote revision B's Liberty and LEF into
build/vfu_slice/views_b, one corner a run. Reading the ECO's SPEF, the
timer did not find 741 of the names (for example ``net
u_lane3/u_sr_saturate/eco_d0_net_52 not found``): the database is
hierarchical, and the ECO created its cells and nets in the top module under
names that carry the lanes' paths, which the SPEF reader takes as hierarchy.
Those nets are timed without wires in revision B's views. Creating the
ECO's cells in their lane's module would remove this; it is not done.

Sign-off
--------

The first whole run of ``signoff/vfu_slice_eco.toml`` failed only
``frozen``: its clock-tree and placement items counted the five renamed
spare flops as removed and the eight register names as added, and the
filler pattern in ``except`` matched no change, since the check does not
count fillers. The configuration now excepts those thirteen names with the
reason, and sets goals of at most 1,541 cells added and none moved. The
second whole run (``-j 3 --record``, 25 min)::

  SIGNOFF PASS vfu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================== ============== ==============
figure                              r20 (rev. A)   r22 (rev. B)
=================================== ============== ==============
equivalence with its own netlist    pass           pass (revision B's synthesis)
frozen: ports, pins, outline, tree  n/a            pass, 13 flops excepted
cells added, removed, moved         n/a            58, 5, 0 (the renamed spares
                                                   count as removed and added)
setup at SS                         +26.2 ps       +23.9 ps
hold at FF and SS                   +6.1, +13.2 ps +6.1, +15.3 ps
signal slew, worst pin              279.6 ps       282.7 ps
clock-pin slew at TT                41.0 ps        43.9 ps
port-register skew at SS            31.4 ps        32.2 ps
static IR drop, VDD and VSS         0.55%, 0.65%   0.55%, 0.65%
power, sustained workload           41.4 mW        41.4 mW
placed cells                        51,368         51,421
mutants, control mutants            30 of 30,      30 of 30,
                                    19 of 20       19 of 20
=================================== ============== ==============

Not run on revision B: the top with revision B's partition (its views and
GDS, the top's frozen check, the ``op_sat`` path at the top, the top's scan
flush through revision B's chains, flat timing and the target scripts).
