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
