r17: the top with its store head beside the port
================================================

r17 builds the top again from r16's synthesis (RTL d1b386d, the top's
SDC of b33b605) on r15's partition views, with one change to the flow
(30b2c5d): the 512 store head registers are held in two columns beside the
east edge through global placement, each at the height of the ``st_data``
pin that it drives, and released before legalization
(flow/vfu/global_place_pre.tcl and global_place_post.tcl). It was run as
``make top-final NUM_CORES=12`` from the placement stage; synthesis and the
floorplan ran again because the top's configuration file changed, with the
same result.

Why
---

In r16 the head registers sat where the placer put them, between the store
ring and the east edge, from x = 156.7 to 536.4 um, while ``st_ready``
enters at x = 567.8 um. ``st_ready`` arrives 590 ps into the 1,176 ps cycle
and enables all 512 head registers, so its fan-out crossed about 410 um of
the strip: setup -195.5 ps at SS on ideal clocks at placement, -96.5 ps after
the tree and its repair, and -153.6 ps after the global route's repair, every
worst path from ``st_ready`` into the head (runs/r15_r16_rebuild.rst). The
head's other paths have room for that distance: the ring and the staging
register reach it in a whole cycle, and its outputs leave through the east
edge, beside which it now stands.

Stages
------

================================ ==========================================================
stage (12 threads, wall time)    result
================================ ==========================================================
placement                        10.4 min; the head held at x = 556.1 to 563.5 um,
                                 y = 175.8 to 281.1 um; ``repair_design`` put 591 buffers
                                 on 183 nets over the slew limit (r16: 1,375 on 441);
                                 setup -23.7 ps at SS on ideal clocks, 26 endpoints
                                 (``st_data`` and ``u_load_port/first_q``; r16: -195.5 ps)
clock tree, repair               11.4 min; slice clock pins 377.6 to 379.0 ps at SS, an
                                 advance of 231.9 to 233.3 ps (aim 235); after the tree
                                 setup -76.2 ps at SS; after repair setup +1.2 ps and hold
                                 +33.9 ps at SS, hold +19.2 ps at FF (margin 20), with
                                 4,679 hold buffers (r16: setup -96.5 ps, 6,035 buffers)
global route                     10.3 min (r16: 44.7 min), 0 overflow; setup -49.5 ps at
                                 SS before repair on 507 endpoints and -38.5 ps after it on
                                 2, both scan inputs (below); hold met with its 20 ps margin
                                 after 516 hold buffers (r16: 1,155); the hook read the
                                 slice pairs 5.8 ps apart at SS and added no delay buffer
detailed route                   54.2 min, 0 violations after the fourth pass (11,025 after
                                 the first); setup +11.5 ps at SS, hold -6.1 ps at SS and
                                 -11.4 ps at FF on the routed extraction
timing ECO                       58 min; no endpoint under 5 ps of setup, so no threshold
                                 swap; 2 clock buffers for 9 register clock pins over
                                 58 ps; 277 nets over 256 ps: 66 buffers from
                                 ``repair_design`` and 323 in chains, most on the
                                 generator state's single-load nets into the slices; 1,073
                                 hold delay cells in four rounds (601, 262, 142, 68);
                                 2,329 nets changed and every net routed again; after it
                                 setup -1.1 ps at SS on 1 endpoint and hold -3.3 ps at FF
                                 in the flow's timing, which leaves ``scan_en`` free
final                            10 min; 33,701 cells, 4,546 hold buffers, 562 clock
                                 buffers, 489 SLVT cells (1.5%), utilization 62.6% with
                                 the slices and memories; GDS written
================================ ==========================================================

The two endpoints left at global route are the scan inputs of
``u_apb/count_hold_q[31]`` and ``[13]``, fed from the lockup latch
``scan_top_lockup_7`` through about 430 ps of wire buffers, half a cycle
from the latch's falling edge. The flow times func with ``scan_en`` free, so
that scan paths get hold repair; sign-off's func mode holds ``scan_en`` at 0,
which takes those paths out, and its shift mode times them at 10 ns. On the
global route database the path from ``st_ready`` into ``st_data[221]``, which
led the repair at its start, has +22.5 ps at SS.

Sign-off
--------

``signoff run signoff/vfu.toml -j 12 --record`` (58.8 min; DRC finished
last, at 3,523 s) is **SIGNOFF FAIL**: 26 checks pass, clocks fails, and
slack and electrical are open under their pending rows of the time (r16's
and r14's figures). The run read signoff/pending before r17's rows were
written; with them, clocks is open too. It was not run again.

================== =====================================================================
check              r17
================== =====================================================================
slack              setup +3.9 ps at SS (``st_ready`` into ``st_data[32]``), +127.8 ps
                   at TT, +191.1 ps at FF; hold +19.6 ps at SS, +8.4 ps at TT and
                   **-5.7 ps at FF** from ``ring_q[1180]`` into ``st_data[156]``
                   (2 of 11,664 endpoints, 8.4 ps in all), in func and shift
clocks             **port-register skew 71.1 ps at SS and 59.9 ps at TT** against
                   58.8 ps (``st_data[39]``; 413 and 54 of 1,628 port registers
                   over), 55.0 ps at FF; clock-pin slew 50.2 ps at TT (limit 60)
electrical         **3 pins over 320 ps at SS** (``u_store_port/place11909/A``
                   336.0 ps, ``u_gen_state/u_state_lo/place10064/A`` 329.4 ps,
                   ``u_store_port/place12204/A`` 325.7 ps) and 1 at TT (322.8 ps),
                   none at FF (r14: 1, 7 and 19)
ir                 0.60% VSS, 0.69% VDD (share 1.0%)
power              187.9 mW, the slices at r15's 41.45 mW each
drc, lvs, routing  pass; DRC on 331 of the 1,653 windows, 0 markers outside the
                   17 stock-block rules
equiv, rtl,        pass
gatesim, mutants,
coverage, bench
================== =====================================================================

The hold miss and the port skew have one cause: the head is clocked late on
purpose, 35 ps after the registers' mean at SS by the tree hook, which read
it at +31.6 to +44.8 ps on placement parasitics. After routing sign-off read
the head up to 71.1 ps after the mean at SS, and at FF its clock came 95.6 ps
after that of the ring register that feeds ``st_data[156]``. The timing ECO
ran its four hold rounds (1,073 delay cells) and read -3.3 ps at FF after
routing. The three slew misses are on nets that the ECO's own report, after
it had routed every net again, lists over its 256 ps target; whether they
were over it before the ECO was not read.

Other checks on r17
-------------------

- Scan: ``tests/scan/run.sh vfu`` on r17 with r15: ``SCAN PASS: 9 chains
  flush, 7002 shift cycles`` (3,240 and 3,245 flops through the four slices,
  and 46 on ``pclk``).
- Flat timing (``scripts/flat_timing.sh``, r17 with r15): setup -4.4 ps at
  SS from ``st_ready`` into ``st_data[32]`` and hold -5.7 ps at FF from
  ``ring_q[1180]`` into ``st_data[156]``, both inside the top; every path
  across the slice boundary passes: setup +310.9 ps into and +205.5 ps out of
  the slices at SS, hold +62.6 ps into and +57.3 ps out of them at SS,
  +11.3 ps and +34.9 ps at FF. The slice clock pins are 332.7 to 338.2 ps
  from the top's clock port at SS, 5.5 ps apart (r14: 23 to 26 ps). The
  input delay counts from the mean of every level's registers there (566.0
  ps at SS), against the top registers' mean (558.9 ps) in sign-off, which
  is why the ``st_ready`` path has 8.3 ps less.
- Targets (``scripts/targets.sh``): every item passes: SLVT 1.45% of the
  top's 33,721 cells and 1.78% of the unit's, aspect 2.00, channels
  11.982 um, the keep-out clean at both levels, IR 0.60% VSS and 0.69% VDD at
  the top, 1.70% VSS and 1.07% VDD for both levels added. The IR split was
  run once more after the sign-off run had written its report; its first run
  came before it and failed for want of that report.

r18: the head's gates and enable trees (in progress)
----------------------------------------------------

r17's misses point at the head's clock: it is clocked late only so that
``st_ready`` meets setup. r17 held the head registers alone, and the placer
left the gates before each data pin out towards the ring. r18 (flow 13ebfb2)
goes after the ``st_ready`` path itself so that the head can be clocked
near the mean.

- First try, r18a (not committed): the enable's OAI22 of each bit held
  beside its register, the aim lowered to 10 ps. Setup on ideal clocks at
  placement was -24.0 ps into ``st_data[505]``: timing-driven placement and
  ``repair_design`` had made the enable a chain of three BUFx24 along the
  column, each with about 80 loads and 100 ps, and the AO21 before each
  OAI22 also takes the enable. After the tree the path from ``st_ready``
  into ``st_data[430]`` read -25.1 ps at SS with the head 7 to 14 ps after
  the mean.
- r18b, the same with a buffer tree built after global placement, stopped
  in its placement hook: by then the placer had already buffered the
  enable, so no net reached half the gates.
- r18c, in a scratch work area at placement only: the two levels of gates
  private to each data pin held (OAI22, AO21 and OA211, 1,536 gates), trees
  built after global placement on the placer's buffered nets. The worst
  ``st_ready`` path had +13.0 ps on ideal clocks.
- r18, committed: the same gates held, and the synthesis buffers removed
  and a two-level tree built before global placement on each of the five
  nets that reach 512 of them (16 BUFx4f and a BUFx12f each, 85 buffers),
  held as built through global placement and released after it.

================================ ==========================================================
stage (12 threads, wall time)    result
================================ ==========================================================
placement                        about 11 min; setup -14.3 ps at SS on ideal clocks, all
                                 17 failing endpoints in ``u_load_port/first_q`` (r17:
                                 -23.7 ps); every ``st_data`` endpoint at +4.2 ps or more
                                 (r17: -22.4 ps)
clock tree, repair               8.4 min in the tree step; the head read +9.6 to +10.1 ps
                                 from the mean at SS, with no delay buffer; slice pins
                                 233.9 to 235.2 ps ahead (aim 235); after repair the worst
                                 setup, -7.6 ps, is on scan inputs fed from lockup latches
                                 (timed because the flow leaves ``scan_en`` free), and hold
                                 -37.5 ps at SS on the scan input of
                                 ``u_issue/port_op_q[61]``, fed straight from
                                 ``read_pointer_q[5]`` whose clock comes 117 ps earlier;
                                 the repair left it with 1,002 ps of setup to spare
global route                     22.5 min, 0 overflow; setup repair left 4 endpoints,
                                 all scan inputs fed from lockup latches (worst -58.8 ps);
                                 the hold repair stayed at -20.7 ps on ``port_op_q[61]``'s
                                 scan input for several hundred iterations and then met
                                 its 20 ps margin everywhere, with 1,164 hold buffers
                                 (r17: 516); the hook read the slice pairs 4.1 ps apart.
                                 Read again on the saved database with global-route
                                 parasitics: the worst path from ``st_ready``, into
                                 ``st_data[464]``, has +49.0 ps at SS (r17: +22.5 ps), the
                                 head sits +14.9 to +31.9 ps from the registers' mean
                                 clock at SS, hold is +19.6 ps, and the 4 endpoints under
                                 0 are three ``count_hold_q`` scan inputs and
                                 ``u_slice3/scan_in`` (-59.1 ps)
================================ ==========================================================

Detailed routing of r18 began at 20:34, beside a CI run for part of the
time, and was stopped at 21:46, in a late pass with 2 violations left, to end
the session; the route stage wrote no stamp, so it runs again from the tree.
r18's timing ECO, final stage and sign-off were not run, so r18 has no
routed result yet. The
head stood 10 ps after the mean at the tree and up to 31.9 ps after it at
global route; r17 gained 26 ps more between the tree and sign-off, so
whether r18's head keeps within the 58.8 ps port-skew limit is still open.
