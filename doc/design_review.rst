Design review
=============

The plan was reviewed once before design work, against the requirements
alone, by reviewers who had no part in it. Each finding below was worked
through a concrete case, the plan was changed as stated, and no requirement
was eased. The last column names the test or run in this repository that
covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - One dispatch stall sent the next operation into the single-port
       queue memory. With reads and writes alternating and ``iss_valid``
       held high, the memory never drained: 0.50 issues a cycle for the rest
       of the run, 13 to 15 cycles from issue to write, and each accumulator
       recurring every 4 cycles.
     - A four-entry flop head ahead of dispatch. After a stall,
       ``iss_ready`` is held low and the memory is read every cycle until it
       is empty, so a stall of s cycles costs about s cycles and the bypass
       resumes.
     - Bench run ``test=stalls``: stalls forced in mid-run (a read-after-write
       wait and store back-pressure), with the issue rate measured back at
       one a cycle after each, and ``CTRL.HOLD`` filling all 132 entries
       before they drain.
   * - R2
     - high
     - A write-back's fixed bank slot (cycle 11) met the reads of the
       operation dispatched 7 or 8 cycles later in the same bank, although
       its a and b sat in different banks: about 0.97 issues a cycle with
       one write-back per 16 FMAs, 0.67 with every operation writing back.
       Load returns added more conflicts.
     - A four-entry write buffer on every bank, for write-backs and load
       returns, drained in cycles in which the bank is not read. The
       scoreboard mirrors the buffers, drives their drains and treats
       buffered writes as pending.
     - Bench run ``test=workload`` (write-backs and loads to every bank, at
       least 0.98 issues a cycle, ``FIGURE fma_issues_per_cycle``);
       ``test=random`` (read-after-write through buffered writes);
       ``test=stalls`` (a buffer-full stall).
   * - R3
     - medium
     - A store dispatched at d and a context switch at d+1 both drove the
       slice's ``rd_data`` flop at d+3, so either ``st_data`` carried
       generator state or a saved stream held store data. ``wr_data`` had the
       same clash between a load return and a restore.
     - A store and a switch use ``rd_data`` at the same offset from their
       dispatch, so they never meet. The scoreboard reserves ``wr_data``
       for the generator transfer and holds loads off it.
     - Bench run ``test=context``: a store right before a switch, and a load
       return arriving during a switch, against the model.
   * - R4
     - medium
     - Two back-to-back switches: the second sampled the lanes before the
       first had restored them and wrote the old stream's state into the new
       stream's word. A seed of the active stream one cycle behind a
       stochastic operation gave that operation the seeded value.
     - A switch, seed or stochastic operation waits while an earlier switch
       or seed has not loaded the lanes, and a seed of the active stream
       waits for the stochastic operations before it.
     - Bench run ``test=context``: back-to-back switches, a switch from A to
       B and back to A, and a seed of the active stream right behind a
       stochastic operation, each bit-exact against the model.
   * - R5
     - medium
     - An E5M2 result of exact value 2^-18 should round to 2^-16 with
       probability 1/4, but injecting below the anticipated position left
       the sum at 2^-18 and pack truncated it to zero every time. E4M3 below
       2^-6 and BF16 below 2^-126 failed alike.
     - For results below the format's normal range, the random value is
       added below the format's lowest subnormal bit.
     - Bench run ``test=formats`` (subnormal stochastic results in every
       format and the mean of many roundings of one value); the lane bench
       in tests/lane; the model's own tests.
   * - R6
     - high
     - The slice was sized at 52% of cells over the free area, while the
       sign-off tool and the flow count cells plus macros over the core: the
       100 x 130 um slice read 71%.
     - Starting utilization is (synthesized cell area + macro area) / core
       area. The outlines were recomputed from the first synthesis.
     - The floorplan check script on each level's floorplan, and the trial
       floorplan runs recorded under runs/.
   * - R7
     - medium
     - Halves of a slice-boundary path that add up to the period less
       uncertainty left no room for 5% variation on the clock paths the
       levels don't share (about 45 ps) or for the slice view's latency
       error, so two passing halves failed flat timing. The 40 um
       ``wr_data`` hops were hold risks.
     - 45 ps are taken from the period before the split, leaving 1,096 ps
       for the two halves. Hold buffers are planned on ``wr_data``.
     - Flat timing across the levels at SS and FF, setup and hold, from both
       netlists and each slice's parasitics (``scripts/flat_timing.sh``).
       Run on the routed levels of r05 and r06: every path across the slice
       boundary passes (worst +63.0 ps setup at SS, +2.9 ps hold at FF on
       ``wr_data``); the misses lie inside the top.
   * - R8
     - medium
     - The plan called the locked ``cells`` values ceilings and sized the
       floorplan from 27,000, while sign-off reads ``cells`` as the planned
       size and allows 1.5 times it in synthesis.
     - ``cells`` in the locked limits is a loose ceiling (twice the
       estimate, and 1.5 times that in synthesis). The estimates of 12,000
       and 27,000 are tracked by the project's cell report.
     - The cell report of the first synthesis of each level, recorded under
       runs/ and in the specification.
   * - R9
     - medium
     - At 3 lanes a slice kept 96 of 128 bits, so loads lost lanes 3, 7, 11
       and 15. At 5 lanes 160 bits exceeded the bank word and the generator
       words. Only 4 lanes work with the fixed ports and memories.
     - ``LANES`` is 4. Trial synthesis sets the outlines, and a count far
       from 27,000 corrects the planned size in the specification. No lane
       is added or removed to reach a size.
     - The first synthesis cell count, with the decision recorded in the
       specification.

A second review of the plan, again against the requirements alone, was made
after the first pass to GDS. Its cases were worked through the design as it
then stood, each with a directed test. Three of them the design already met,
one it failed and was fixed, and one is met by the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R10
     - high
     - The plan adds the random value below the position the anticipator
       predicts. Where the prediction is one bit high on an exact result,
       the value lands one bit too high and rounds an exact result up for
       half the draws.
     - The rounding position comes from the near path's one-bit correction,
       worked out in d+7, and the far path's own normalized exponent, so
       r is never placed by the prediction alone. Already in the design.
     - Lane bench sections ``exact_sums``, ``far_normalization`` and
       ``rounding_thresholds`` (every format, r swept over each power of
       two); the model test ``test_exact_sums_for_every_random_value``
       (all 65,536 values of r).
   * - R11
     - high
     - The plan forms only the product before the loop, so a product in
       [2, 4) or a subnormal product could take the far path and need a
       long left shift (1.9921875 squared minus 4.0 in BF16, 2^-9 x 1.0
       in E4M3).
     - Subnormal inputs are normalized in d+4 and the product in d+5,
       with products below FP32's normal range placed on its subnormal
       grid. Already in the design. The specification's pipeline table now
       says so.
     - Lane bench section ``product_normalization``; the model test
       ``test_product_normalized_before_the_loop``.
   * - R12
     - high
     - The plan stalls dispatch when a write buffer is full, too late for
       the three operations already dispatched that read the bank, whose
       write-backs are then lost.
     - Writes outstanding are counted from dispatch. Already in the design.
       The specification now gives the rate, four write-backs into one bank
       every nine cycles.
     - Bench run ``test=stalls``: FMAs every cycle reading bank 0 and
       writing back to it, mixed with loads and same-bank operands, with the
       stall count against the model and every result stored; an assertion
       that no write reaches a full buffer.
   * - R13
     - high
     - The plan does not say what either reset alone does to the APB
       handshakes. The design's APB side saw a core reset through a plain
       synchronizer, which misses a short pulse, so a counter read across
       it completed without an error and the core answered the old request
       again.
     - Either reset clears the request through a reset synchronizer of its
       own, and a counter read that sees a core reset ends with
       ``apb_slverr``. The interface manual states the outcome of each
       reset against each access.
     - Bench runs ``test=core_reset`` and ``test=apb_reset``: pulses of
       every length against every register access, and an access in the
       first cycle after each reset, at both clock ratios.
   * - R14
     - medium
     - The locked limits give the top's drop analysis power only for its
       own memories, so four slices counted at 0 W would pass the top's
       1.0% share.
     - The sign-off command takes each slice's power from the partition's
       own sign-off run of the same layout, and its levels check leaves the
       top open while that run is missing or not passed.
     - The top's whole sign-off run (power, ir and levels). In r09a, run
       while the partition's report was missing, the slices counted 0 W.
       r09b, with the report, took 41.45 mW a slice.

The plan of revision B, the E5M2 saturation ECO, was reviewed before its RTL
patch was written, against the requirements and that plan alone. Each
finding below has been settled in the plan. The last column gives the test
that covers it on revision B's copy of the tree (``make eco-tree``) with its
result, or the run planned for the physical ECO. Every new test was also
seen to fail on a deliberate fault from revision B's ``tests/faults``, named
in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 30

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R15
     - high
     - The top's net from ``u_scoreboard/op_sat`` through its buffers to the
       four slice pins has only been repaired for slew and capacitance,
       because revision A's slice views give the pin no arc. With the top
       frozen, a setup miss at SS or a hold miss at FF on that net would
       have no allowed fix, and the plan gave the pin no budget.
     - ``op_sat`` has the 0.700 ns budget of every ``op_*`` input and, in
       revision B's views, an arc like ``op_out_fmt[0]``'s. A hold miss gets
       a delay cell inside the slice ECO. A setup miss gets a resized or
       added buffer on the top's net alone, with the top's frozen check
       keeping ``logic`` instead of ``netlist`` and naming those cells.
     - Run in part. Sign-off of the top on revision B's partition views
       (r26) times every ``op_sat`` pin and passes setup and hold at every
       corner in both modes (r24 missed only on the paths that revision
       A's top missed too); the slack at the ``op_sat`` pins beside
       ``op_out_fmt[0]``'s was not read out.
   * - R16
     - high
     - New cells take filler sites, so a frozen check that keeps placement
       reports every filler removed, and filler insertion run again could
       report thousands. The 3% base of 1,545 came from r15's 51,527
       instances, which may include fillers and taps. On logic instances
       alone it is about 810.
     - The base counts every instance but fillers and tap cells, read from
       r15's database before the ECO. The slice's frozen table keeps
       placement with the fillers excepted and a written reason.
       ``check_placement`` must be clean, and the frozen report must show
       about 50 cells added and none moved.
     - Run r22 on r20's partition: the ECO counted 51,372 logic
       instances (3%: 1,541) before it started and added 53 cells, moved
       none and renamed 5 spare flops. Sign-off of
       ``signoff/vfu_slice_eco.toml`` passes frozen (ports, pins, pin order,
       outline, clock tree and placement, with the 13 renamed or new flops
       excepted, since the check does not count fillers), placement, and
       the goals of at most 1,541 cells added (58, the renamed spares
       counted too) and none moved (runs/r22_slice_saturation_eco.rst).
   * - R17
     - high
     - No test caught a saturation condition without its format term. An
       E4M3 result of 384 (0x7C) or 416 (0x7D) with ``sat`` set would become
       352 (0x7B), and BF16 or FP32 results with a low byte of 0x7C, 0x7D,
       0xFC or 0xFD would change too.
     - Directed cases with ``sat`` set on E4M3 results of +-384 and +-416,
       BF16 results 0x3F7C, 0x3F7D, 0x427C and 0x427D of both signs, FP32
       results with low bytes 0x7C, 0x7D, 0xFC and 0xFD, and the overflow of
       every format.
     - Bench run ``test=formats`` (section 10) and the lane bench's
       saturation records, both passing. Both fail with the format term
       dropped, and so does the lockstep run with ``sat`` as issued
       (``format_dropped``).
   * - R18
     - high
     - The threshold cases were not given for each sign and ``sat`` value:
       t + r = 2^19 against 2^19 - 1, \|x\| = 57344 and 57344.125 at
       r = 65535, a result rounded up to 57344, sums past 65536 and past
       FP32's range, and a carry on the near path after the anticipator's
       one-bit correction. The behaviour table said x = 57344 where \|x\| is
       meant.
     - The plan's threshold table, built as eight write-backs of 16 lanes in
       ``formats`` with r chosen by the seed, both signs and both ``sat``
       values. Far-path carries come from chunk sums, near-path carries from
       an addend of 2^16 to 2^17 less a product of 2^15 to 2^16 whose
       leading one is anticipated one place high. The case generator checks
       every lane against the table's codes. The behaviour table now says
       \|x\|.
     - Bench run ``test=formats`` (section 9) and the lane bench's
       saturation records, passing. Section 9 fails with no saturation, the
       infinity term dropped, or the chain one to four stages late
       (``never_saturate``, ``infinity_dropped``, ``chain_plus_1`` to
       ``_4``). The runs on the ECO netlist are planned with the physical
       ECO.
   * - R19
     - medium
     - With ``sat`` alternating back to back, a chain an even number of
       stages off reads an equal bit, and across a gap the held bit hides an
       offset.
     - Sixteen back-to-back FMAs that all overflow, with a single 1 among
       0s, a single 0 among 1s, an irregular run, and that run again with
       gaps of two and three cycles.
     - Bench run ``test=formats`` (section 11), passing. It fails with the
       chain two or one stages early and one to four stages late, 6 of 6
       (``chain_minus_2`` to ``chain_plus_4``).
   * - R20
     - medium
     - No case had a dispatch stall between FMAs of different ``sat``, a
       core reset with overflows in flight, or ``sat`` set on the other
       operations.
     - Same-bank operands that always miss the slots, so each FMA waits a
       cycle, with ``sat`` alternating. Two core reset cases, in which every
       FMA cut by the reset has one ``sat`` value and the first FMA after it
       the other and an E5M2 overflow. ``sat`` on NOP, LOAD, STORE, CTXSW,
       SEED and an FMA without ``wb``, each between two overflowing FMAs
       with ``sat`` clear. The four-state run repeats the reset and
       other-operation sequences.
     - Bench runs ``test=formats`` (sections 12 and 13), ``test=core_reset``
       and ``test=core_reset +cases=core_reset_reverse``, and
       ``tests/xcheck``, all passing. Section 12 fails with the chain two
       stages early or late, section 13 with the chain one stage off or fed
       from the input flop (``chain_ungated``), both reset cases with the
       chain late, which keeps a bit across the reset, and the four-state
       run with a chain stage that never loads (``chain_stuck``).
   * - R21
     - high
     - Neither the sustained workload nor the lockstep run ever had ``sat``
       set, so neither the rate with ``sat`` nor the claim that ``sat``
       changes only data was shown.
     - The workload draws ``sat`` for every FMA from a generator of its own,
       and half of its E5M2 write-backs start from a product that overflows,
       so 80 results saturate, 25 later results that read them change, and
       46 overflow to infinity with ``sat`` clear. The lockstep runs with
       ``sat`` cleared for both designs, every port compared on all eleven
       runs, and again with ``sat`` as issued, where a store lane may differ
       only where the model's stores with and without ``sat`` differ.
     - Bench run ``test=workload`` at 0.9844 issues a cycle, ``make
       eco-lockstep`` and ``make eco-lockstep-sat``, all passing. The
       workload fails with no saturation and with every chain fault. The
       lockstep with ``sat`` cleared fails when every overflow saturates
       (``sat_dropped``), and the one with ``sat`` as issued fails on
       unmarked lanes (``format_dropped``).
   * - R22
     - medium
     - The plan assumed that r15 holds ``pack_result`` under its name,
       driving only the ``wb_data`` D pins, and that ``pack_infinity`` lies
       outside ``vfu_sr_pack``. Another load of ``pack_result`` would see
       0x7C before the correction.
     - ``vfu_sr_saturate`` reads only ``vfu_sr_pack``'s output port and the
       lane's ``pack_out_fmt`` and ``pack_infinity`` flops, and nothing but
       ``wb_data`` reads ``pack_result`` in the RTL. A fanout report on r15
       confirms each net and its loads before the ECO starts. A dependent
       FMA reads a saturated result at the minimum issue distance, as an
       E5M2 operand, and a STORE reads it too.
     - Bench run ``test=formats`` (section 14), passing. It fails with no
       saturation and with the chain late. The ECO's fanout report on r20's
       partition (r22) found each of the four lanes' ``pack_result[0]`` to
       ``[6]`` read only by its ``wb_data`` D pin, and ``pack_out_fmt`` and
       ``pack_infinity`` read from QN by one gate and one scan input or hold
       cell each; the script stops on any other load, and did not.
   * - R23
     - medium
     - The top was treated as unchanged, but its chains through the slices
       grow by 4 and 8 flops, and a new flop whose SI takes its neighbour's
       QN inverts the data of every flop after it.
     - The top's flush runs with revision B's slice netlist and chain files,
       and the top's chain report is written again from that run.
     - Done. The partition's flush with revision B's chains passes (r22:
       8 of 8, chain 3 grown from 655 to 658 flops). The top's flush with
       revision B's slice netlist and chain report passes 9 of 9 chains
       (r24, and r26 with 7,026 shift cycles), chain 3 grown from 3,245 to 3,257 flops and still read as
       inverted at the top's ports. The top's own chain report counts only
       the top's flops, which revision B leaves as they are, so it stays as
       written.
   * - R24
     - medium
     - The plan left to the numerics review only the saturation of sums
       past the binade. It did not say that an infinite x stays infinite,
       that one operation can write an infinite accumulator and a result of
       57344, that results above 57344 lose up to one step of unbiased
       rounding, or that BF16 is untouched.
     - The plan lists each choice with its alternative. Three of the
       alternatives are wrong models on which the model's tests fail.
     - ``make eco-model-test``, 35 of 35 passing. The choices stay open
       until the customer's review.
   * - R25
     - medium
     - Integration could not tell the revisions apart, because the top and
       its ``ID`` register are unchanged, and nothing gave revision B's
       build or hand-off.
     - The interface manual says what bit 12 does in each revision and that
       the revision goes with each hand-off. ``make eco-tree`` and the
       ``eco-*`` targets build and test revision B in ``build/revision_b``.
     - Done. Revision B's partition views are written to a folder of
       their own, build/vfu_slice/views_b, the top's views with them to
       build/vfu/views_b, and ``make handoff`` writes build/handoff/B beside
       build/handoff/A. The integration notes say how to choose a revision
       and what the ``sat`` bit does in each.
   * - R26
     - low
     - The plan did not say which spare cells remain after the ECO, or weigh
       spare gates against new cells in filler sites.
     - A table of spare flops and gates per lane before and after the ECO.
       New cells go into filler sites beside ``wb_data``, and the spare
       gates stay for later fixes unless a lane lacks free sites.
     - Run r22: every lane had 8 spare flops and 21 spare gates. The ECO
       took lane 1's flops 0 to 3 and lane 3's flop 0 for the saturation
       chain, so lane 1 keeps 4 spare flops and lane 3 keeps 7, and all 84
       spare gates remain. Its 53 new cells took filler sites beside their
       cones.
