Sarzana-VFU specification
=========================

Sarzana-VFU is the stochastic-rounding fused multiply-add vector unit of the
training processor. It takes decoded vector operations from the core's issue
stage and computes a x b + c in 16 lanes, one 16-lane operation a cycle, at
850 MHz on ASAP7 (SS, 0.63 V, 100 C). Inputs are BF16, FP8 E4M3 or FP8 E5M2.
Each lane keeps four FP32 accumulators. Results are written to the vector
register file as FP32 (round to nearest even) or as BF16, E4M3 or E5M2 with
stochastic rounding.

The unit is built as one top level, ``vfu``, which places one hardened
partition, ``vfu_slice``, four times (``u_slice0`` to ``u_slice3``). Slice
``s`` holds elements 4s to 4s+3 of every vector register, the four lanes that
compute them and their random generators. The top holds the operation queue,
the scoreboard, the generator-state memories, the load and store ports and the
APB registers.

What is visible at the ports and registers is specified in the interface
manual. This document covers the arithmetic, the operation
encoding, the pipeline and the implementation.

Levels, clocks and modes
------------------------

============ ============== ======================= ===================================
level        module         instances               sign-off configuration
============ ============== ======================= ===================================
top          ``vfu``        the block               ``signoff/vfu.toml``
partition    ``vfu_slice``  ``u_slice0`` to ``3``   ``signoff/vfu_slice.toml``
============ ============== ======================= ===================================

======== ====== ============ =========== ==========================================
clock    port   ``func``     ``shift``   domain
======== ====== ============ =========== ==========================================
``clk``  clk    1.176 ns     10 ns       everything but the APB registers
``pclk`` pclk   10 ns        10 ns       APB registers, asynchronous to ``clk``
======== ====== ============ =========== ==========================================

Two modes are signed off. In ``func``, ``scan_en`` and ``scan_mode`` are held
at 0. In ``shift``, ``scan_mode`` is held at 1 and both clocks run at 10 ns,
and ``scan_en`` is timed as data at that period into every scan flop's select
and every clock gate's test enable, in the top and in the slices. Setup
uncertainty is 35 ps and hold uncertainty 8 ps on every clock in every mode,
with 5% on-chip variation, early and late, and 10% on the SRAM macros, whose
views are typical only.

Number formats
--------------

========= ====== ========== ========== ====== ======================= =================
format    bits   exponent   mantissa   bias   specials                largest finite
========= ====== ========== ========== ====== ======================= =================
FP32      32     8          23         127    IEEE 754 binary32       (2 - 2^-23) 2^127
BF16      16     8          7          127    as binary32             (2 - 2^-7) 2^127
E4M3      8      4          3          7      NaN = S.1111.111 only   448
E5M2      8      5          2          15     IEEE style inf and NaN  57344
========= ====== ========== ========== ====== ======================= =================

Every format has subnormals, which are taken and produced exactly. E4M3 has no
infinity. The smallest normal exponents (``emin``) are -126 for FP32 and BF16,
-6 for E4M3 and -14 for E5M2.

A register element is 32 bits. A BF16 operand is read from bits 15:0 of its
element and an FP8 operand from bits 7:0. The other bits are ignored. A BF16
result is written to bits 15:0 and an FP8 result to bits 7:0, with the upper
bits of the element written as 0.

Arithmetic
----------

Every FMA operation computes, in each lane, the exact value

    x = a x b + c

where a and b are the lane's elements of two registers, decoded in the
operation's input format, and c is the addend. The product is exact (at most
16 significand bits). The addend is the named FP32 accumulator, or -0.0 when
the operation starts a chain. Adding -0.0 leaves every value, +0.0 included,
unchanged, so a chain's first step gives the product rounded once.

The accumulator is then replaced by ``RNE32(x)``, x rounded to binary32 with
round to nearest even, gradual underflow and overflow to infinity. Rounding
happens once, on the exact sum, so the operation is a true fused multiply-add.

Special cases, in order of precedence:

======================================================= =====================================
case                                                    x
======================================================= =====================================
a, b or c is a NaN                                      NaN
infinity times zero                                     NaN
infinite product plus infinite c of the other sign      NaN
infinite product or infinite c                          that infinity
exact sum is zero, product and c both -0.0              -0.0
exact sum is zero otherwise                             +0.0
======================================================= =====================================

A NaN result is always the positive canonical NaN of its format: 0x7FC00000
(FP32), 0x7FC0 (BF16), 0x7F (E4M3) and 0x7E (E5M2). NaN payloads are not
kept.

Stochastic rounding
~~~~~~~~~~~~~~~~~~~

For a BF16, E4M3 or E5M2 result, the lane's generator gives a 16-bit random
value r, and x (the exact sum, not the rounded accumulator) is rounded as
follows. Let m be the format's mantissa width and E the exponent of x, so that
``2^E <= abs(x) < 2^(E+1)``. The rounding position is ::

    q = max(E, emin) - m

so that below the format's normal range the position is the lowest subnormal
bit. Then ::

    t = floor(abs(x) 2^(16-q))
    abs(result) = floor((t + r) / 2^16) 2^q

with the sign of x. The value r is thus added in the 16 bits below the rounding
position, and everything below those 16 bits is truncated. The result rounds
away from zero with probability ``frac(abs(x) 2^-q)``, quantized to 1/65536. A
rounding that carries out of a binade gives the next power of two, which is
representable.

Results outside the format's range:

============================================ =========== =========== ==============
case                                         BF16        E4M3        E5M2
============================================ =========== =========== ==============
\|result\| above the largest finite value     infinity    448         infinity
x infinite                                   infinity    NaN         infinity
x NaN                                        NaN         NaN         NaN
x zero                                       signed zero signed zero signed zero
============================================ =========== =========== ==============

A finite x that rounds to zero keeps its sign. In revision A the
operation's saturation bit (``sat``) has no effect. Revision B gives it the
meaning below.

E5M2 saturation in revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision B, an FMA with ``sat`` set that writes an E5M2 result gives
57344 with the sign of x wherever the table above gives infinity for a
finite x. This covers a rounding that carries out of the top binade (57344 <
abs(x) < 65536 with ``t + r >= 2^19``) and an x whose magnitude is 65536 or
more before rounding.

============================================ ==================== ====================
E5M2 result                                  ``sat`` clear        ``sat`` set
============================================ ==================== ====================
x finite, rounded magnitude above 57344      infinity             57344
x finite, rounded magnitude 57344 or less    as rounded           as rounded
x infinite                                   infinity             infinity
x NaN                                        NaN                  NaN
============================================ ==================== ====================

Every finite x above 57344 in magnitude therefore gives 57344 whatever r.
The bit has no effect on BF16, E4M3 and FP32 results, on the accumulator,
which is always ``RNE32(x)``, or on the generator, which steps as it does
without the bit. Operations other than FMA ignore it, and so does an FMA
without ``wb``. In revision B the slice control carries the bit five cycles
beyond the lane word, and each lane reads ``in_sat`` in X+5, beside the
operation in its pack stage. Revision B is built as an ECO on revision A's
layout, as the plan "E5M2 saturation (revision B)" describes.

Generator
~~~~~~~~~

Each lane has a 32-bit state s. A stochastic result steps it once, and r is
taken from the new state:

    s = s xor (s << 13)
    s = s xor (s >> 17)
    s = s xor (s << 5)
    r = s[31:16]

All shifts are logical on 32 bits. Every lane steps on every operation that
writes a stochastic result. Operations that write FP32 or nothing do not step
it.

A seed v gives global lane i (0 to 15, lane i of slice i/4) the state

    s_i = v xor K_i,   K_i = (0x9E3779B9 (i + 1)) mod 2^32

and 0x6D2B79F5 where that would be zero. Core reset loads every lane with the
state of seed 0, and makes stream 0 and context 0 active.

Operations
----------

An operation is a 64-bit word on ``iss_op``.

=========== ========== ===============================================================
bits        field      meaning
=========== ========== ===============================================================
3:0         opcode     see below
5:4         in_fmt     FMA input format: 0 BF16, 1 E4M3, 2 E5M2, 3 reserved (as BF16)
7:6         acc        FMA accumulator index
8           start      FMA: the addend is -0.0 instead of the accumulator
9           wb         FMA: write the result to register dst
11:10       out_fmt    FMA result format: 0 FP32 nearest even, 1 BF16, 2 E4M3, 3 E5M2
12          sat        E5M2 saturation select, ignored in revision A
13          reserved   ignored
19:14       dst        destination register (FMA, LOAD), stream (SEED)
25:20       src_a      register a (FMA), source register (STORE)
31:26       src_b      register b (FMA)
63:32       imm        SEED: the seed; CTXSW: context in 35:32, stream in 45:40
=========== ========== ===============================================================

====== ======== =================================================================
code   name     action
====== ======== =================================================================
0      NOP      nothing
1      FMA      acc[acc] = RNE32(a x b + c); with wb, dst = result in out_fmt
2      LOAD     dst = the next 512-bit load return
3      STORE    the next store transfer = src_a
4      CTXSW    save the lane generators to the active stream, make the named
                context and stream active and load the stream's state
5      SEED     write stream dst's state from the seed; if dst is the active
                stream, also load the lanes with it
6-15   (none)   reserved, executed as NOP
====== ======== =================================================================

Operations take effect in issue order. A register is named by its number (0
to 63) within the active context (0 to 15). Its bank is the number's low two
bits, and its word within the bank is ``{context, number[5:2]}``.

Pipeline
--------

An operation accepted in cycle 0 that finds the queue empty is dispatched in
cycle 1. Call its dispatch cycle d. Its slice operation word is launched from
the top's flops in d+1 and captured by the slices' input flops, which hold it
in d+2.

====== ============================================================================
cycle  stage
====== ============================================================================
d-1    issue handshake, operation captured in the issue port flop
d      dispatch decision
d+1    slice operation word and ``wr_data`` leave the top's flops
d+2    slice input flops; bank addresses applied; load data enters the write path
d+3    bank read data; collector slots capture at the end of the cycle
d+4    operands decoded from the slots, subnormal inputs normalized
d+5    significand product, normalized, and exponent sum; a product below FP32's
       normal range placed on its subnormal grid
d+6    accumulate loop, first cycle: exponent difference, align, add, leading-zero
       anticipation
d+7    accumulate loop, second cycle: normalize, round to FP32, accumulator write
d+8    stochastic rounding: random value added below the corrected rounding position,
       normalizing shift
d+9    one-bit correction, pack
d+10   write-back flop; bank write when the bank is not read
====== ============================================================================

With d = 1 the bank write is in cycle 11, so issue to register write takes 12
cycles (0 to 11) without a bank conflict. Every write-back has this latency,
whatever its format. A write-back that meets a read of its bank waits in the
bank's write buffer, which is a bank conflict and lies outside the 12 cycles.

Accumulate loop
~~~~~~~~~~~~~~~

An accumulator is read in d+6 and written at the end of d+7, so a dependent
accumulate dispatched two cycles later reads the new value with no bypass. The
two cycles hold align, add, normalize and FP32 rounding, with no added stage
and no multicycle exception.

The loop is split into two paths, as in the two-cycle adder described in
"Verifying Centaur's Floating Point Adder" (Swords, 2008, section "Case
Splitting"):

- The far path takes an exponent difference of 2 or more, or any effective
  addition. It aligns over the whole guarded width, with a sticky bit over
  everything shifted out, and normalizes by at most one bit.
- The near path takes an effective subtraction with an exponent difference of
  0 or 1. It aligns by at most one bit, subtracts, and normalizes by the
  leading-zero anticipator's count.

The pipeline flop between the two cycles splits the longest path in half. The
product is formed before the loop and is never on it.

The stochastic-rounding branch takes the unrounded sum and the anticipated
leading-zero count from the loop's first cycle. The rounding position is
worked out in d+7 beside the loop, from the anticipated count and the near
path's one-bit correction, because r added at a position that is one bit
short cannot give the exact result. In d+8, r is added below that position
before the normalizing shift, and d+9 corrects the shift by one bit. For a
result below the output format's normal range, r is added below the format's
lowest subnormal bit instead, found from the exponent known in the first
cycle. The branch adds nothing to the loop.

Queue and dispatch
------------------

The issue port flop feeds a head of four flop entries ahead of dispatch, and
behind the head a 128-entry queue memory (``fakeram7_128x64``, single port).
While dispatch keeps up, operations pass from the port flop through the head
and never touch the memory. While dispatch is stalled and the head is full,
newly accepted operations are written to the memory. When dispatch resumes
with entries in the memory, ``iss_ready`` is held low and the memory is read
once a cycle into the head until it is empty, and the bypass then resumes. A
stall of s cycles so costs about s cycles of issue. ``iss_ready`` is also low while the head and
memory together are full (132 entries) and while the core is in reset.

Dispatch is in order, at most one operation a cycle. The scoreboard holds the
operation at the head of the queue while any of these is true:

============================= =================================================================
operation                     held while
============================= =================================================================
any                           ``CTRL.HOLD`` is set
FMA                           a, b (or dst with wb) has a write pending
FMA                           the same accumulator was dispatched in the previous cycle
FMA with wb                   dst's bank has four writes outstanding
stochastic FMA                an earlier CTXSW or SEED has not yet loaded the lanes
LOAD                          no load return is waiting, dst has a write pending, dst's bank
                              has four writes outstanding, a write-back enters dst's bank in
                              the same cycle, or the generator transfer owns ``wr_data``
STORE                         src_a has a write pending, or the store buffer has no free credit
CTXSW                         a write is outstanding, a stochastic FMA has not stepped its
                              generator, or an earlier CTXSW or SEED is still in progress
SEED                          an earlier CTXSW or SEED is in progress; for the active
                              stream, also while a stochastic FMA has not stepped its generator
============================= =================================================================

A write is pending from the dispatch of its writer until it is written to its
bank. Writes outstanding to a bank are those dispatched and not yet written,
so a bank's four-entry write buffer can never overflow, whatever the reads of
the bank and the load returns into it. A write stops counting in the cycle
after the scoreboard decides its drain, so a write-back dispatched in d that
drains as it arrives frees its place for a dispatch in d+9. A run of
write-backs into one bank therefore dispatches at most four operations every
nine cycles, and fewer when reads of that bank delay the drains.

Operand collector
~~~~~~~~~~~~~~~~~

Each slice has eight operand slots, each loaded from any of the four banks.
A slot keeps bits 15:0 of each element of the 128-bit bank word, which are all
that an operand format uses, so a slot is 64 bits wide. The scoreboard keeps a tag for each slot: the register it holds, and
whether it is valid. An FMA operand whose register is in a valid slot is taken
from it and is not read from its bank. A missing operand is read into a slot
chosen in round-robin order, never the slot of the same operation's other
operand. A write dispatched to a register clears that register's slot, and a
CTXSW or a core reset clears every slot.

When both operands of an FMA miss and lie in one bank, only a is read in the
first cycle, and the operation stays at the head. In the next cycle a hits in
its slot and b is read, so a same-bank FMA costs one extra cycle. An FMA whose
a and b are the same register reads it once.

Bank write buffers
~~~~~~~~~~~~~~~~~~

Each bank has a write buffer of four entries (address and data), for
write-backs and load returns alike. In each cycle the scoreboard drains bank j
when the bank is not read in that cycle and a write is buffered or arriving.
A drain writes the oldest buffered entry, or the arriving write itself when
the buffer is empty. A write drained in slice cycle t is seen by any read in
t+1 or later. The scoreboard mirrors every buffer's contents so that it knows
when each pending write completes.

Slice buses
~~~~~~~~~~~

``rd_data`` carries a store's bank read, or the saved generator states, and
``wr_data`` a load return, or restored or seeded generator states. A STORE
dispatched at d and a CTXSW dispatched at d' use ``rd_data`` at d+4 and d'+4,
which never meet because d and d' differ. The scoreboard reserves ``wr_data``
for the generator transfer of a CTXSW or SEED and holds LOADs off it.

Context switch and seeding
~~~~~~~~~~~~~~~~~~~~~~~~~~

A CTXSW is dispatched once every earlier write has reached its bank and every
earlier stochastic FMA has stepped its generator. Its slice word tells the
lanes to put their generator states on ``rd_data``. The top writes them to
the old stream's word in both generator-state memories (lanes 0 to 7 in
``u_state_lo``, 8 to 15 in ``u_state_hi``), reads the new stream's words in
the next cycle and sends them back on ``wr_data``, and the lanes load them.
Operations dispatched after the CTXSW address the new context.

A SEED computes the sixteen lane states from its seed and writes them to the
stream's words. When the stream is the active one, it waits for every earlier
stochastic FMA to step, and also loads the lanes. Stochastic FMAs, CTXSW and
SEED behind it wait until the lanes are loaded. Back-to-back switches, a
switch from A to B and back to A, and a seed of the active stream right
behind a stochastic FMA all give the sequence of the in-order model.

A stream that has been neither seeded nor saved since power-up has no defined
state. The generator-state memories are not cleared by reset.

Slice operation word
--------------------

The top drives one word, ``op_*``, to all four slices. Each field acts in the
slice cycle s in which the slice's input flops hold it (s = d+2 for the
operation dispatched at d), unless a later cycle is given. The slices hold no
control state beyond the write buffers' pointers and what ``op_*`` tells them.

=================== ====== ========================================================================
field               width  meaning
=================== ====== ========================================================================
``op_rd_en``        4      read bank j in s
``op_rd_addr``      32     bank j's read address in bits 8j+7:8j
``op_cap_en``       4      capture bank j's read data into a slot at the end of s+1
``op_cap_slot``     12     that slot, bank j in bits 3j+2:3j
``op_drain``        4      write bank j in s, from its buffer or the arriving write
``op_ld_en``        1      ``wr_data`` holds load data in s; it enters the write path
``op_ld_bank``      2      the load's bank
``op_ld_addr``      8      the load's word in the bank
``op_st_en``        1      ``rd_data`` takes bank ``op_st_bank``'s read data at the end of s+1
``op_st_bank``      2      the store's bank
``op_gen_save``     1      ``rd_data`` takes the lane generators at the end of s+1
``op_gen_load``     1      ``wr_data`` holds generator states in s; the lanes load them at its end
``op_fire``         1      the lanes take an FMA from the slots in s+2
``op_a_slot``       3      slot of operand a
``op_b_slot``       3      slot of operand b
``op_in_fmt``       2      input format
``op_acc``          2      accumulator
``op_start``        1      addend -0.0
``op_wb``           1      write the result back; it enters the write path in s+8
``op_out_fmt``      2      result format
``op_sat``          1      reserved saturation select, carried to every lane
``op_wb_bank``      2      the write-back's bank
``op_wb_addr``      8      the write-back's word in the bank
=================== ====== ========================================================================

The word has 98 bits. A lane with a stochastic result steps its generator at
the end of s+6. ``rd_data`` is valid at the slice's pins in s+2 and in the
top's store or generator path from s+3. Lane i of the slice uses bits
32i+31:32i of ``wr_data``, ``rd_data`` and each 128-bit bank word.

Lane
~~~~

Each ``vfu_lane`` computes one element. Its inputs come from the collector
slots and a control flop during the decode cycle X (d+4) and are registered at
its end. The write-back result leaves from the lane's output flop in X+6
(d+10), together with its valid bit.

=================== ====== ===== ==================================================
port                dir    width meaning
=================== ====== ===== ==================================================
``clk``, ``rst_n``  in     1     core clock, synchronous reset
``in_valid``        in     1     an FMA enters in X
``in_a``, ``in_b``  in     32    the lane's elements of a and b
``in_fmt``          in     2     input format
``in_acc``          in     2     accumulator
``in_start``        in     1     addend -0.0
``in_wb``           in     1     write back
``in_out_fmt``      in     2     result format
``in_sat``          in     1     reserved saturation select
``gen_load``        in     1     load the generator from ``gen_load_state`` at the end of the cycle
``gen_load_state``  in     32    the state to load
``gen_state``       out    32    the generator's state flop
``wb_valid``        out    1     write-back result valid, X+6
``wb_data``         out    32    the result element, upper bits zero for narrow formats
=================== ====== ===== ==================================================

The generator steps at the end of X+4 (d+8) for an operation with ``in_wb``
and a stochastic ``in_out_fmt``. The generator flops have no reset. The four
slices share one layout, so a lane cannot know its global index, and the
top loads the seed-0 states over ``wr_data`` after every core reset instead.
The scoreboard treats that load as an earlier SEED of the active stream, so
no stochastic FMA steps a generator before it.

Clocking, reset and scan
------------------------

``clk`` enters on the west edge at the height of the top's strip. The top's
tree runs east along the strip and drops to each slice's clock pin in the
middle of its north edge. It delivers the slices' pins early by about the
slices' own insertion delay, so that slice and top registers see the edge
together. The SRAM clock pins hang on the register tree, not on a separate
macro tree. ``pclk`` drives only the APB unit at the west end.

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-stage synchronizer (``vfu_reset_sync``) in ``vfu``. The core reset reaches
the slices synchronized, on their ``rst_n`` pin, and every register outside the
synchronizers uses it synchronously, so that every flop can become an ASAP7
scan flop. The APB handshakes cross between ``pclk`` and ``clk`` through
two-stage synchronizers (``vfu_sync``).

Both halves of the count handshake have a reset of their own. Either ``rst_n``
or ``presetn`` clears a capture flop on ``pclk`` at once, which the APB half
reads only through a two-stage ``vfu_sync`` on ``pclk``. The output register of
that synchronizer alone resets the request and drives the completion and the
abort of a counter read, so all three see a reset at the same ``pclk`` edge,
and a pulse of any length reaches them at one edge at least. A counter read in
progress then ends with an error, as the interface manual, section "Resets",
gives. The same register resets the core half (the request's synchronizer and
the acknowledge) at once, through a third ``vfu_reset_sync`` on ``clk``. The
core half is released two ``clk`` edges after the APB half, whose request has
been low since the APB half entered reset, so the core never answers a request
that a reset dropped. An acknowledge raised before the reset can still be on
its way into ``pclk``. The acknowledge's synchronizer has no reset, and a new
request waits for it to read 0. With ``scan_mode`` high, the two resets reach
the handshake directly, as they reach the other registers through
``vfu_reset_sync``.

Clock gates are ASAP7 ``ICGx1`` cells behind the wrapper ``vfu_clock_gate``,
which the RTL instantiates wherever one enable loads 16 flops or more. The
gate latches its enable while ``clk`` is low, and its test enable is
``scan_en``, so that every gated register is clocked while shifting. Synthesis
inserts no gates of its own. A slice has 70 gates and the top 11:

===================== ============================================ ====== =================================================
module                registers                                    flops  enable
===================== ============================================ ====== =================================================
``vfu_bank``          write buffer entry k (4 a bank)              136    a push into entry k (``tail`` = k)
``vfu_collector``     operand slot k (8)                           64     a bank capture that names slot k
``vfu_lane``          ``multiply_*``                               48     ``in_valid``
``vfu_lane``          ``align_*``                                  49     ``multiply_valid``
``vfu_lane``          ``normalize_*``                              53     ``align_valid``
``vfu_lane``          ``accumulator_*`` [i] (4)                    35     ``normalize_valid`` and ``normalize_acc`` = i
``vfu_lane``          ``stochastic_*``                             85     ``normalize_valid`` and ``normalize_wb``
``vfu_lane``          ``pack_*``                                   58     ``stochastic_valid``
``vfu_lane``          ``wb_data``                                  32     ``pack_valid``
``vfu_rng``           ``state``                                    32     a load or a step
``vfu_slice``         ``rd_data``                                  128    a store read or a generator save
``vfu_slice_ctrl``    lane word (``a_select`` to ``sat``)          24     ``fire_s1``
``vfu_apb``           ``count_hold_q``                             32     the first cycle of a synchronized count request
``vfu_issue``         ``port_op_q``                                64     an accepted issue
``vfu_issue``         head entry k (4)                             64     an insert into entry k, or a pop
``vfu_load_port``     ``stage_q`` (``wr_data``)                    512    a load take or a generator restore
``vfu_store_port``    ``staged_q`` (``rd_staged``)                 512    ``rd_capture``
``vfu_store_port``    ring entry k (3)                             512    a push into entry k
===================== ============================================ ====== =================================================

The store head (``st_data``) and the load port's two holding registers
(``first_q``, ``second_q``) keep their enables as multiplexers. Their enables
come from ``st_ready`` and ``ld_valid``, late in the cycle, and a gate is
clocked a tree's depth before the registers from which the port budgets
count: in r06, gated by synthesis, the path from ``st_ready`` into the head's
gate missed by 67.2 ps at SS. The kit's only simulation model of the gate
is for the regular threshold voltage and built on a primitive of its own, so
the project keeps a model of ``ICGx1_ASAP7_75t_L`` in rtl/models beside the
memories'.

Each slice has eight scan chains. The top joins chain k of every slice in
series with its own core-clock chains, with a lockup latch where a chain
passes from one slice to the next, and keeps the ``pclk`` flops on a ninth
chain. No chain ends on a synchronizer's first stage. The slice's RTL leaves
``scan_in`` unread and ties every ``scan_out`` low, and its chains are
stitched in the layout. The top's RTL runs chain k from ``scan_in[k]``
through the four slices, with the lockup latches between them, and the
layout stitches the top's own flops after the last slice.

The stitch runs after global placement and orders the flops by location, so
that flops added by a later change join the chains in the same way. The flops
are cut into one strip a chain across the edge that holds the scan pins (north
in the slice, west at the top). A chain runs out along one half of its strip
and back along the other, so that it starts and ends near its pins. The ASAP7
scan flop has only an inverted output, so every stage inverts.

===== ============================================ =====================
chain slice                                        top
===== ============================================ =====================
0-7   ``scan_in[k]``, 654 or 655 flops,            ``scan_in[k]``, chain k of ``u_slice0``
      ``scan_out[k]``                              to ``u_slice3``, then about 620
                                                   core-clock flops, ``scan_out[k]``
8     (none)                                       ``scan_in[8]``, the 46 ``pclk`` flops,
                                                   ``scan_out[8]``
===== ============================================ =====================

At the top, a chain passes from one slice to the next, and from the last
slice to the top's flops, through a ``DLLx1`` lockup latch, open while ``clk``
is low, because the slice's registers are clocked at the end of a tree of
their own. The three latches between slices are in the RTL, so that the
slices' scan inputs are the same in the RTL, the synthesized netlist and the
layout; the last one is added with the stitch. The 16 spare flops of a slice are on its chains. The
stitch writes the length of every chain next to the database
(``scan_chains.txt``), and a shift simulation of the final netlists checks
that every chain flushes.

Memories
--------

==================== ===================== =========== ================================== ===============
wrapper              macro                 count       organization                       use
==================== ===================== =========== ================================== ===============
``vfu_sram_256x128`` ``fakeram_256x128``   4 a slice   256 words of 128 bits, single port register bank
``vfu_sram_128x64``  ``fakeram7_128x64``   1           128 words of 64 bits               operation queue
``vfu_sram_64x256``  ``fakeram7_64x256``   2           64 words of 256 bits               generator state
==================== ===================== =========== ================================== ===============

Each macro reads or writes once a cycle when ``ce_in`` is high, with read data
valid after the clock edge that samples the address. A write does not change
the read data of that cycle, and a cycle with ``ce_in`` low keeps the last
read data. The kit ships no usable simulation model of these macros, so the
project keeps its own in rtl/models.

Each wrapper has the ports ``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and
``rdata``, which map one to one onto the macro's ``clk``, ``ce_in``,
``we_in``, ``addr_in``, ``wd_in`` and ``rd_out``.

Floorplan
---------

The top is a 2:1 rectangle. The four slices stand in one row along its south
edge, 12 um apart, all R0, and the top's own logic fills a strip along the
north edge. Load data for a slice enters on the north pins directly above it,
is registered in the strip and goes straight down into the slice. The
``op_*`` word fans out from the scoreboard in the middle of the strip. Store
data comes up out of each slice and runs east to the east-edge pins. No bus
runs through a channel between slices.

Issue and load return are on the north edge, store on the east, and clock,
reset, APB and scan on the west. Every slice pin is on the slice's north edge.

Inside a slice, data flows from north to south. The four banks stand in two
pairs below the pins, each pair facing a shared channel in which its collector
slots sit. The lanes fill the southern band, with the accumulate loops at the
south edge.

The die's thermal and process monitor needs a 20 x 20 um keep-out on the
top's south edge, its west side at 40% of the top's width. That spot lies
inside ``u_slice1``. Because the four slices share one layout, each slice
carries a 20 x 20 um hole at the same place on its south edge, with no cell
and no wire on M1 to M4. The monitor then sits over the loop logic of
``u_slice1``.

Slices route on M1 to M6 and the top on M1 to M7. The top crosses the slices
only on M7.

Outlines
~~~~~~~~

Starting utilization is the sign-off tool's and the flow's measure:
synthesized cell area plus macro area, over the core area, at the floorplan.
It is 52% in each slice.

The trial synthesis (hierarchical, clock gates inserted, LVT) gives the
slice 44,818 cells and 5,470 um2, besides 5,618 um2 of banks (four of 16.72 x
84 um). The lanes take 7,415 cells each, the collector 4,698 and each bank
with its write buffer about 2,120. The top's own logic is 18,683 cells and
2,640 um2, most of it the 4,600 flops of the load and store paths. Both are
far above the first estimates of 27,000 and 12,000, so the planned sizes are
corrected to 45,000 cells a slice and 19,000 for the top. Four lanes a slice
stay, because no other count fits the 512-bit ports and the 128-bit banks.
The locked ceilings of 54,000 and 24,000 still hold.

At 52% the slice's core is 21,317 um2. With a 2.16 um margin and 1.3:1 it is
131.9 x 171.5 um. Four slices and three 12 um channels make a row of 563.7
um, so with the margins the top is 568.0 x 284.0 um at 2:1, and the strip
above the slices is about 108 um tall. The monitor's keep-out then has its
west side 227.2 um from the top's southwest corner, 81.1 um into
``u_slice1``.

Freeze
~~~~~~

The RTL is frozen at commit ``c09a09e``, the last RTL change, and the freeze
is declared with the first pass to GDS. From then on the RTL, the outlines,
the macro places and the pins are fixed, and a later RTL change needs a reason
from a report, a review or a failing test. Changes since the freeze:

- ``vfu.sv``: the scan links between slices pass lockup latches in the RTL
  (``g_scan_lockup``), and the top's flops join each chain after the last
  slice. Reason: in sign-off run r08, the equivalence check and the RTL
  comparison found the 32 slice scan inputs driven by latches that only the
  layout had.
- ``vfu.sv`` and ``vfu_apb.sv``: both halves of the APB count handshake are
  reset by either reset and released APB half first, and a counter read ends
  with an error on a core reset of any length. Reason: the bench's core reset run, given short ``rst_n``
  pulses against every register access, failed 22 trials, in which a counter
  read completed without an error and the core answered the old request
  again; with the request's reset alone, a probe of short ``presetn`` pulses
  with ``clk`` at 10 ns found 52 of 7,008 counter reads that took the other
  counter's value, the core's answer to the read that the reset had dropped.
- ``vfu.sv``: the APB half of the count handshake reads the reset through a
  capture flop and a two-stage ``pclk`` synchronizer, whose register alone
  drives the request, the completion and the abort. Reason: each APB register
  read the asynchronously asserted reset on a path of its own, so a core
  reset falling just before a ``pclk`` edge could complete a read with a
  value that the counter never held (found by reasoning, and shown by the
  reset-domain check of the project's scripts).
- ``vfu_issue.sv``, ``vfu_load_port.sv`` and ``vfu_store_port.sv``:
  ``iss_ready``, ``ld_ready`` and ``st_valid`` are masked by the synchronized
  core reset. Reason: a failing test, in which a transfer offered in the cycle
  where ``rst_n`` fell was taken by logic in reset and lost.
- ``vfu_fma_add.sv``, ``vfu_fma_round.sv`` and ``vfu_lane.sv``: an exact
  near-path cancellation gives a zero of exponent 1. Reason: a failing test,
  in which the accumulator kept the anticipated exponent of the cancelled
  operands and lost a later product 30 or more binades below them.
- ``vfu_scoreboard.sv``: an assertion, for simulation only, that no write
  reaches a full write buffer.
- ``vfu_clock_gate.sv``, new, and the modules whose registers it gates
  (``vfu_bank``, ``vfu_collector``, ``vfu_lane``, ``vfu_rng``,
  ``vfu_slice_ctrl``, ``vfu_slice``, ``vfu_apb``, ``vfu_issue``,
  ``vfu_load_port``, ``vfu_store_port``), with ``scan_en`` carried down to
  every gate: the clock gates are instantiated in the RTL behind the wrapper,
  on the same 70 register groups of a slice and 11 of the top that synthesis
  gated before, and synthesis no longer inserts gates. Reason: the
  requirements ask for clock gates behind a wrapper, and synthesis inserted
  bare ``ICGx1`` cells, which stood open in signoff/pending as
  ``clock_gate_wrapper``. The port traces stay identical to the trial RTL's
  in the lockstep run.

Revision B, the E5M2 saturation, leaves the frozen RTL as it is. It is a
functional ECO on revision A's routed slice, with its RTL change as a patch
applied to a copy, as the plan "E5M2 saturation (revision B)" describes.

The outlines at freeze are:

========= ====================== ====================== ================================
level     die                    core                   area (die, core)
========= ====================== ====================== ================================
slice     131.922 x 171.450 um   127.602 x 167.130 um   22,618 um2, 21,326 um2
top       568.008 x 284.040 um   563.706 x 279.720 um   161,337 um2, 157,680 um2
========= ====================== ====================== ================================

The core lies 2.16 um inside the die on every side. The banks stand at fixed
places in the slice (``flow/vfu_slice/floorplan.tcl``), the slices, the queue
and the state memories at fixed places in the top (``flow/vfu/floorplan.tcl``),
and every pin at the place its level's pin script gives.

Power
-----

Each slice has followpin rails on M1 and M2 and straps on M5 and M6, and its
supply pins are its M6 straps. The banks' M4 supply pins join the M5 straps in
a macro grid. The top adds M7 straps over the whole outline, joined to the
slices' M6 pins and to its own M6 straps in the strip, and its supply pins are
its M7 straps. The static drop limit of 3% a rail is shared out as 2.0% inside
a slice and 1.0% in the top, because the two drops add. Memory power is 6 mW
for each 256x128, 3 mW for each 64x256 and 2 mW for the 128x64.

Budgets
-------

================================= =========================================== ================
item                              limit                                       measured by
================================= =========================================== ================
``clk`` period, func              1.176 ns                                    ``signoff``
uncertainty                       35 ps setup, 8 ps hold                      ``signoff``
OCV                               5% early and late, 10% on macros            ``signoff``
FMA issues a cycle                at least 0.98, sustained workload           ``signoff`` goal
issue to register write           at most 12 cycles                           ``signoff`` goal
dependent accumulate interval     exactly 2 cycles                            ``signoff`` goal
cells, slice                      planned 45,000                              project report
cells, top's own                  planned 19,000                              project report
IR drop                           slice 2.0%, top 1.0%                        ``signoff``
SLVT share                        at most 25% of cells                        project script
starting utilization              52% in each slice                           project script
channels between slices           at most 12 um                               project script
================================= =========================================== ================

The ``cells`` values in the locked limits (54,000 a slice, 24,000 the top)
were set at twice the first estimates, and synthesis may hold 1.5 times them.
The planned sizes are tracked by the project's own cell report
(flow/report_cells.tcl, run after each synthesis).

Slice-boundary paths
~~~~~~~~~~~~~~~~~~~~

Every slice input is captured in a flop near its pin and every slice output
leaves from a flop, so a path across the boundary is one half in the top and
one half in the slice. From the 1,176 ps period, 35 ps of setup uncertainty
and 45 ps are taken before the split. The 45 ps allow 5% of variation on the
clock paths that the levels do not share (about 450 ps on each side) and the
slice view's latency error. The remaining 1,096 ps are split by wire length:

=============================== =========== ============= =========================
direction                       top's half  slice's half  slice SDC
=============================== =========== ============= =========================
top flop to slice input flop    700 ps      396 ps        input delay 700 ps
slice output flop to top flop   700 ps      396 ps        output delay 700 ps
=============================== =========== ============= =========================

The top's half carries the strip's wire and repeaters. The 512 ``wr_data``
nets are short hops from the staging flops above each slice, so hold buffers
are planned on them. The project's flat timing script checks the sum.
