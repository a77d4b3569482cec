Sarzana-VFU interface manual
============================

This manual gives everything that is seen at the ports and the APB registers
of ``vfu``, fully enough to verify the unit from outside. The arithmetic and
the operation encoding are defined in the Sarzana-VFU specification.

Ports
-----

======================= ====== ====== ====== ======= ================================================
port                    dir    width  edge   clock   meaning
======================= ====== ====== ====== ======= ================================================
``clk``                 in     1      west           core clock, 850 MHz
``rst_n``               in     1      west           core reset, active low, asynchronous assertion
``pclk``                in     1      west           APB clock, 100 MHz, asynchronous to ``clk``
``presetn``             in     1      west           APB reset, active low, asynchronous assertion
``iss_valid``           in     1      north  clk     an operation is offered
``iss_ready``           out    1      north  clk     the unit accepts it
``iss_op``              in     64     north  clk     the operation
``ld_valid``            in     1      north  clk     a load return is offered
``ld_ready``            out    1      north  clk     the unit accepts it
``ld_data``             in     512    north  clk     element i in bits 32i+31:32i
``st_valid``            out    1      east   clk     a store transfer is offered
``st_ready``            in     1      east   clk     the receiver accepts it
``st_data``             out    512    east   clk     element i in bits 32i+31:32i
``apb_sel``             in     1      west   pclk    APB select
``apb_enable``          in     1      west   pclk    APB access phase
``apb_write``           in     1      west   pclk    APB write
``apb_addr``            in     12     west   pclk    byte address; bits 1:0 are ignored
``apb_wdata``           in     32     west   pclk    write data
``apb_rdata``           out    32     west   pclk    read data, valid with ``apb_ready``
``apb_ready``           out    1      west   pclk    the access completes
``apb_slverr``          out    1      west   pclk    the access failed, valid with ``apb_ready``
``scan_en``             in     1      west           scan shift enable, 0 in functional use
``scan_mode``           in     1      west           scan test mode, 0 in functional use
``scan_in``             in     9      west   clk     chains 0 to 7 on ``clk``, chain 8 on ``pclk``
``scan_out``            out    9      west   clk     as ``scan_in``
======================= ====== ====== ====== ======= ================================================

``clk`` may run at any rate from ``pclk``'s up to 850 MHz, and ``pclk`` at up
to 100 MHz.

Every output is driven from a flop. ``apb_ready``, ``apb_slverr``,
``iss_ready``, ``ld_ready`` and ``st_valid`` are also forced low at once by
their domain's reset. A transfer happens on a rising edge of its clock at which
valid and ready are both high. Valid and the data it qualifies hold until the
transfer.

Issue
-----

An operation is accepted at a rising edge of ``clk`` with ``iss_valid`` and
``iss_ready`` high. ``iss_op`` is encoded as the specification's operation
table gives. Accepted operations are never lost or reordered, except by a core
reset, which discards every operation not yet completed.

``iss_ready`` is low while the core is in reset, in the first cycle after the
core reset ends, while the queue (132 entries) is full, and while the queue
memory is draining after a dispatch stall. The offering side may hold
``iss_valid`` high across any number of cycles.

Bit 12 of ``iss_op`` (``sat``) is ignored by revision A. In revision B it
makes an FMA's E5M2 result saturate to 57344 where revision A gives
infinity, as the specification gives. The two revisions have the same ports,
timing and registers, and ``ID`` reads 0x56465531 in both, so software
cannot tell them apart through the unit. The revision is recorded with each
hand-off, and software that sets ``sat`` must know that it runs on revision
B.

Load return
-----------

``ld_data`` transfers are taken in order by LOAD operations in issue order:
the n-th LOAD after a core reset writes the n-th load return accepted after
that reset. A return may arrive before or after its LOAD is issued. The unit
holds up to two returns that no LOAD has taken yet and keeps ``ld_ready`` low
while it holds two. ``ld_ready`` is low while the core is in reset and in the
first cycle after it ends. A LOAD whose return has not arrived waits, and every
operation behind it waits too.

Store
-----

Each STORE gives one ``st_data`` transfer, in issue order, with the register
as written by every operation issued before it. The unit buffers up to four
transfers, the one offered on ``st_data`` included, so ``st_ready`` may stay
low for any time without loss; while the buffer has no room for a further
store, STOREs wait at dispatch.

``st_valid`` is low while the core is in reset. A core reset discards buffered
store transfers that have not been accepted.

Timing seen at the ports
------------------------

For an operation accepted in cycle 0 that finds the queue empty and waits for
nothing:

============================================= ======================================
event                                         cycle
============================================= ======================================
dispatch                                      1
STORE: bank read                              3
STORE: ``st_valid`` with its data             7, if the store buffer was empty
FMA with write-back: register written         11, seen by a bank read in 12
============================================= ======================================

A STORE that depends on an FMA's write-back is dispatched so that its bank read
falls in the cycle after the write. An FMA whose a and b are different
registers of one bank, neither of them held in the operand collector, waits
one cycle more at dispatch, and so does every operation behind it (the
specification, section "Operand collector"). The measured figures use these
numbers:

- ``FIGURE issue_to_write_cycles``: an FMA with write-back to register r is
  accepted in cycle T0 into an empty, idle unit, and a STORE of r right after
  it. With ``st_valid`` first high in cycle T1 for that store, the write
  happened in cycle T1 - 5, and the figure is T1 - 4 - T0 (cycles T0 to the
  write, inclusive). It is 12 at the specified timing.
- ``FIGURE accumulate_interval_cycles``: two chains of dependent FMAs into one
  accumulator, of 8 and 16 operations, the last writing back, each followed by
  a STORE of its result. The figure is the difference of their issue-to-store
  times divided by 8. It is 2.
- ``FIGURE fma_issues_per_cycle``: in the sustained workload, FMAs accepted
  divided by the cycles from the first accepted FMA to the last, inclusive.

Sustained workload
~~~~~~~~~~~~~~~~~~

The workload that measures throughput issues 1,024 operations with
``iss_valid`` always high: FMAs whose a and b lie in different banks, over
four interleaved accumulators, with one write-back every 16 operations and one
LOAD every 64, the write-backs and loads spread over all four banks. Load
returns are offered ahead of need and ``st_ready`` stays high. No operation
reads a register within 16 operations of its write. It must reach at least 0.98
FMA issues a cycle.

Ordering where requests meet
----------------------------

Every outcome below is that of executing the operations one at a time in issue
order. The unit stalls dispatch as needed to give it.

======================================================== ================================================
case                                                     outcome
======================================================== ================================================
a LOAD and an FMA write-back to one register             the later in issue order wins
two writes to one register                               the later in issue order wins
a STORE of a register with a write in flight             the STORE sees the write
an FMA reading a register with a write in flight         the FMA sees the write
two FMAs into one accumulator, back to back              the second adds to the first's result
a SEED of the active stream behind a stochastic FMA      the FMA uses the old sequence, later ones the new
a CTXSW with operations in flight                        operations before it complete in the old context
                                                         and stream, operations after it use the new
two CTXSW back to back                                   the first stream's state is saved before the
                                                         second switch reads or writes any state
a CTXSW to the stream already active                     the sequence continues unbroken
a CTXSW to a stream never seeded or saved                the generators' state is undefined
a load return arriving while no LOAD is waiting          held, at most two; ``ld_ready`` falls at two
a counter read during a core reset                       ``apb_slverr`` high and ``apb_rdata`` 0, as the
                                                         Resets section gives
a write to ``CTRL`` during a core reset                  ``CTRL`` takes it, and a hold also holds every
                                                         operation accepted after the reset
an access during an APB reset                            does not complete; taken again after the reset
                                                         if the master keeps it up
``st_ready`` low for a long time                         STOREs wait at dispatch; nothing is lost
reading a register never written since core reset        undefined data
======================================================== ================================================

Accumulators are not initialised by reset. A chain must begin with an FMA
whose ``start`` bit is set.

Resets
------

The core domain (``clk``) and the APB domain (``pclk``) each have their own
reset. Each is asserted asynchronously and released through a two-stage
synchronizer on its own clock, so the logic leaves reset two rising edges after
the reset input rises. ``pclk`` must run during an APB reset and for two rising
edges after it, at power-up too, also where APB is not used.

Core reset alone (``rst_n`` low, ``presetn`` high):

- Every operation not yet completed, every held load return and every buffered
  store transfer is discarded. ``iss_ready``, ``ld_ready`` and ``st_valid``
  fall as ``rst_n`` falls, and stay low while the reset lasts and in the first
  cycle after it ends.
- The register file's contents become undefined. Accumulators are undefined.
  The lane generators are loaded with the state of seed 0, context 0 and
  stream 0 become active. The generator-state memories keep their contents.
- ``CTRL`` keeps its value, so a hold set before or during the reset also
  holds every operation accepted after it. ``STATUS.CORE_RESET`` reads 1.
  Accesses to registers other than the counters work as usual.
- For counter reads, the APB side takes the core to be in reset at every rising
  edge of ``pclk`` from the third after ``rst_n`` falls (or the fourth, where
  ``rst_n`` falls within a flop's setup window before the first) up to the
  third after ``rst_n`` rises, that edge included. A pulse of any length is
  seen at one edge at least. A read of ``FMA_COUNT`` or ``STALL_COUNT``
  completes with ``apb_slverr`` high and ``apb_rdata`` 0 if the core is taken
  to be in reset at any rising edge of ``pclk`` after the one that ends its
  setup phase, up to the one at which ``apb_ready`` rises. A counter read whose
  setup phase ends at the first or second rising edge of ``pclk`` after
  ``rst_n`` rises therefore fails, and one whose setup phase ends at the third
  succeeds. A read that does not fail returns the count at some point of its
  access, which is 0 after the core reset has acted, until an operation is
  dispatched. A failed read has no later effect, and the next counter read
  completes with the usual wait states.
- The first operation or load return offered in the first cycle in which
  ready is high is accepted.

APB reset alone (``presetn`` low, ``rst_n`` high):

- The core keeps running. ``CTRL`` returns to 0 (hold released), so a core held
  by ``CTRL.HOLD`` resumes dispatch.
- ``apb_ready`` and ``apb_slverr`` are low during the reset and in the first
  cycle after it ends, so no access completes. An access in progress when
  ``presetn`` falls, or begun during the reset, must be started again. If the
  master keeps its access phase up instead, the unit takes it as a new access
  at the first rising edge of ``pclk`` after the reset ends and completes it
  as usual, a write to ``CTRL`` included.
- The first access whose setup phase follows the reset's end completes as
  usual.

Both resets together give the union of the two.

APB registers
-------------

APB accesses use the usual setup and access phases. An access completes in
the first access-phase cycle in which ``apb_ready`` is high. Registers held in
the ``pclk`` domain complete with no wait state. ``FMA_COUNT`` and
``STALL_COUNT`` are read from the core domain by a handshake and complete after
a few wait states. With ``clk`` running, ``apb_ready`` rises at most 12
``pclk`` cycles after the edge that ends the setup phase.

======== =============== ====== ================ ============================================================
address  name            access reset            meaning
======== =============== ====== ================ ============================================================
0x000    ``ID``          RO     0x56465531       identification
0x004    ``CTRL``        RW     0                bit 0 ``HOLD``: no operation is dispatched while set;
                                                 issue continues until the queue is full
0x008    ``STATUS``      RO                      bit 0 ``CORE_RESET``: the core domain is in reset;
                                                 bit 1 ``HOLD_SEEN``: the core has taken ``HOLD`` = 1;
                                                 bit 2 ``QUEUE_EMPTY``: no operation is waiting in the queue.
                                                 While the core is in reset only ``CORE_RESET`` is defined.
0x00C    ``FMA_COUNT``   RO     0 at a core      FMAs dispatched since the core reset, modulo 2^32
                                reset; an APB
                                reset keeps them
0x010    ``STALL_COUNT`` RO     0 at a core      cycles in which an operation waited at the head of the queue,
                                reset; an APB    modulo 2^32
                                reset keeps them
======== =============== ====== ================ ============================================================

Unused bits read 0. A write to a read-only register is ignored and completes
with no error. An access to any other address completes with ``apb_slverr``
high, and a read returns 0. ``STATUS`` bits are synchronized from the core and
may lag it by three ``pclk`` cycles, counted to the edge that ends the read's
setup phase. A write to ``CTRL`` takes effect from the end of its setup phase
and reaches the core within three ``clk`` cycles of the access completing.

Scan
----

With ``scan_mode`` and ``scan_en`` high, every flop of the unit, SRAMs aside,
is on one of nine chains between ``scan_in`` and ``scan_out``. Chains 0 to 7
are clocked by ``clk`` and chain 8 by ``pclk``. In functional use both controls
are 0. Until the chains are stitched in the layout, ``scan_out`` is 0.
