==========================================
Dosso-DSMEM interface specification
==========================================

1. Overview
===========

The ``dsmem`` block links the eight cores of one GPU processing cluster. Each core owns one
request port, one response port and one shared-memory port. A core reads, writes and runs
32-bit atomics on the shared memory of any member core by sending single-flit requests on its
request port. Every accepted request is answered by exactly one response on the same core's
response port, in the order in which the requests were accepted. The block also combines barrier
arrivals for 16 cluster barriers and has an APB register file for cluster membership and error
reporting.

This document states what is seen at the ports and registers. It is the reference for the
testbench and the reference model. Sizes are in bits unless stated otherwise, and a cycle is one
period of ``clk``.

2. Clocks, resets and test inputs
=================================

The clock and reset inputs are listed below.

=============  ==========  ============================================================
Port           Direction   Description
=============  ==========  ============================================================
``clk``        in          Core clock, 1.0 GHz. Every port except APB is sampled on its
                           rising edge.
``rst_n``      in          Core-domain reset, active low. Asserts asynchronously and is
                           released internally after two ``clk`` edges.
``pclk``       in          APB clock, 100 MHz, asynchronous to ``clk``.
``preset_n``   in          APB-domain reset, active low. Asserts asynchronously and is
                           released internally after two ``pclk`` edges.
``scan_en``    in          Scan shift enable. Held at 0 in functional operation.
``test_mode``  in          Holds the reset synchronizers released during test. Held at 0
                           in functional operation.
``scan_in``    in [43:0]   Scan chain inputs.
``scan_out``   out [43:0]  Scan chain outputs. Driven low until the chains are stitched.
=============  ==========  ============================================================

3. Request port
===============

3.1 Signals
-----------

Each core N (0 to 7) has the request port below. A transfer takes place on a rising edge of
``clk`` at which ``cN_req_valid`` and ``cN_req_ready`` are both high. The requester holds the
request fields stable from the cycle in which it raises ``cN_req_valid`` until the transfer.

======================  =========  ======  =================================================
Port                    Direction  Bits    Description
======================  =========  ======  =================================================
``cN_req_valid``        in         1       Request present
``cN_req_ready``        out        1       Request accepted on this edge if valid is high
``cN_req_opcode``       in         4       Operation, see 3.2
``cN_req_addr``         in         17      Bits [16:14] select the target core, bits [13:0]
                                           the 128-bit word in its shared memory
``cN_req_mask``         in         16      Byte enables of the 128-bit word
``cN_req_data``         in         128     Write data or atomic operands
``cN_req_tag``          in         8       Returned unchanged with the response
======================  =========  ======  =================================================

``cN_req_ready`` comes from a register and does not depend on ``cN_req_valid`` in the same
cycle. The requester must not expect it to be high in any particular cycle.

3.2 Opcodes
-----------

The opcodes are listed below. A lane is one 32-bit word of the 128-bit word (lane k holds bytes
4k to 4k+3). An atomic acts on lane k when mask bits 4k to 4k+3 are all set.

========  ==========  ===================================================================
Code      Name        Operation
========  ==========  ===================================================================
``0x0``   READ        Returns the whole 128-bit word. The mask is ignored.
``0x1``   WRITE       Replaces the bytes whose mask bit is set.
``0x2``   FENCE       Release fence. Completes when this core has no write or atomic
                      outstanding. Address, mask and data are ignored.
``0x4``   SWAP        Lane := operand
``0x5``   CAS         Compare-and-swap on one lane of each pair, see 3.3
``0x8``   ADD         Lane := lane + operand, modulo 2^32
``0x9``   AND         Lane := lane AND operand
``0xA``   OR          Lane := lane OR operand
``0xB``   XOR         Lane := lane XOR operand
``0xC``   MIN         Lane := signed minimum of lane and operand
``0xD``   MAX         Lane := signed maximum of lane and operand
``0xE``   MINU        Lane := unsigned minimum of lane and operand
``0xF``   MAXU        Lane := unsigned maximum of lane and operand
========  ==========  ===================================================================

Codes ``0x3``, ``0x6`` and ``0x7`` are unknown. The operand of lane k is data lane k.

3.3 Compare-and-swap
--------------------

The lanes form two pairs, lanes 0 and 1 and lanes 2 and 3. CAS acts on each lane k whose four
mask bits are set, and at most one lane of each pair may be selected, so any 32-bit word can be
the target. For each such lane k, the swap value is data lane k and the compare value is data
lane k XOR 1, the other lane of its pair. If the stored lane k equals the compare value, it is
replaced by the swap value. The other lane of the pair is left unchanged.

3.4 Checks and error status
---------------------------

Each request is checked in the order below. The first check that fails sets the response
status, and the request then has no effect on any shared memory.

=====  ==============================================================  ==================
Step   Condition                                                        Status
=====  ==============================================================  ==================
1      Opcode unknown                                                   ``2`` (OPCODE)
2      Opcode FENCE: no further checks                                  ``0`` (OK)
3      Core N, or the target core ``addr[16:14]``, is not a member      ``1`` (MEMBER)
4      Atomic whose mask has a lane with some but not all bits set,     ``2`` (OPCODE)
       an empty mask, or a CAS that selects both lanes of a pair
=====  ==============================================================  ==================

Every failed check also sets a sticky error bit and may fill the error log (section 8).

4. Response port
================

4.1 Signals
-----------

Each core N has the response port below. A transfer takes place on a rising edge at which
``cN_rsp_valid`` and ``cN_rsp_ready`` are both high. Once raised, ``cN_rsp_valid`` and the
response fields stay stable until the transfer.

======================  =========  ======  =================================================
Port                    Direction  Bits    Description
======================  =========  ======  =================================================
``cN_rsp_valid``        out        1       Response present
``cN_rsp_ready``        in         1       Requester takes the response
``cN_rsp_status``       out        2       ``0`` OK, ``1`` MEMBER error, ``2`` OPCODE error
``cN_rsp_tag``          out        8       Tag of the request
``cN_rsp_data``         out        128     See 4.2
======================  =========  ======  =================================================

4.2 Response data
-----------------

Responses are delivered in the order in which the requests were accepted on the same port,
whatever their targets. The response data is given below.

===============  ==================================================================
Request          Response data
===============  ==================================================================
READ             The word as it stood when the shared memory accepted the read
WRITE, FENCE     Zero
Atomic           The old value of each lane that the atomic acted on, zero in the
                 other lanes. CAS returns the old value of each lane it acted on.
Any error        Zero
===============  ==================================================================

5. Shared-memory port
=====================

5.1 Signals
-----------

Each core N has the shared-memory port below, which the fabric masters on behalf of every
requester. Reads and writes use separate channels, each with a valid and ready handshake on a
rising edge of ``clk``.

========================  =========  ======  ============================================
Port                      Direction  Bits    Description
========================  =========  ======  ============================================
``cN_smem_rd_valid``      out        1       Read present
``cN_smem_rd_ready``      in         1       Memory accepts the read
``cN_smem_rd_addr``       out        14      Word address
``cN_smem_wr_valid``      out        1       Write present
``cN_smem_wr_ready``      in         1       Memory accepts the write
``cN_smem_wr_addr``       out        14      Word address
``cN_smem_wr_mask``       out        16      Byte enables
``cN_smem_wr_data``       out        128     Write data
``cN_smem_rvalid``        in         1       Read data present
``cN_smem_rdata``         in         128     Read data
========================  =========  ======  ============================================

5.2 Memory contract
-------------------

The shared memory behaves as follows, and the fabric relies on it.

- Read data returns in the order in which reads were accepted, at least two cycles after the
  accepting edge (a read accepted on edge t gives ``rvalid`` at edge t+2 or later).
- A read returns the word as it stood when the read was accepted: a write accepted on an
  earlier edge is seen, a write accepted on the same or a later edge is not.
- ``rvalid`` cannot be stalled. The fabric keeps at most eight reads outstanding.
- A core-domain reset empties the memory's read pipeline, so no data returns for a read accepted
  before ``rst_n`` was asserted.

The fabric keeps ``rd_valid`` and ``wr_valid`` high until the transfer, with the address, mask
and data stable.

6. Ordering and atomicity
=========================

6.1 Rules
---------

The block gives the guarantees below.

- Accesses to one word of one target are performed in the order in which they reached that
  target. Requests from one core to one target reach it in the order in which they were
  accepted, so one core's accesses to one word are performed in its own order.
- An atomic reads and writes its word with no other access to that word in between.
- Accesses to different words are not ordered, except through a release fence.
- A FENCE is answered only when every write and atomic accepted earlier on the same port has
  been answered. The request port accepts nothing while a fence waits. With no write or atomic
  outstanding, the port can accept the next request on the second edge after the FENCE's
  transfer.
- A write or atomic is answered only after the shared memory has accepted its read or write.

6.2 Cases where requests meet
-----------------------------

The outcome of each case in which requests can meet on one word or resource is given below.

=========================================  ==================================================
Case                                       Outcome
=========================================  ==================================================
Two cores send to one word in one cycle    Order is free: the crossbar's round-robin
                                           arbiter picks one first, and both are then
                                           performed in arrival order. A read returns
                                           a value that one of the serial orders gives.
Two cores send to one target in one cycle  Both are accepted. The one that loses
                                           arbitration reaches the target one cycle later.
Read, then write to one word, from one     The read returns the old word, even when the
core, with ``rd_ready`` low and            write channel is free (the write waits).
``wr_ready`` high
Write, then read to one word               The read returns the written bytes.
Atomic, then atomic to one word            The second uses the first one's result, whatever
                                           the gap between them and whatever stalls of
                                           ``rd_ready`` or ``wr_ready`` fall between their
                                           reads. Two atomics on one word in consecutive
                                           cycles forward the result in one cycle
                                           (section 10.2).
Atomic, other atomic, atomic on the first  The third waits for the first one's write; the
word (add W, add X, add W)                 running sum of W is exact.
Plain write, then atomic to one word       The atomic sees the written value.
WRITE at a target whose write channel      Atomic write-backs go first. The WRITE waits
carries atomic write-backs                 for up to four of them and reaches the shared
                                           memory up to 9 cycles after its transfer
                                           (section 10.2). Later accesses to its word
                                           wait for it, and accesses to other words do
                                           not.
Atomic, then read to one word              The read returns the atomic's result.
Read and write channels stalled apart      Reads and writes to different words proceed
                                           independently. Accesses to one word wait.
Eight barrier arrivals in one cycle        All eight are counted in that cycle (section 7).
Barrier arrival while the port is closed   ``bar_arrive_ready`` is low, so the arrival waits
                                           and is counted once the port opens.
Core removed from a barrier it arrived at  Its mask bit is cleared when the core domain takes
and added again                            the membership without it, so only a new arrival
                                           counts after it is added again.
Membership change against a request in     A request accepted before the core domain takes
flight                                     the new membership completes under the old one.
                                           See 8.3 for the time bound.
APB access against a reset                 See section 9.
=========================================  ==================================================

7. Barrier port
===============

The barrier signals are listed below. They are sampled and driven on ``clk``. An arrival of
core N takes place on a rising edge at which ``bar_arrive_valid[N]`` and
``bar_arrive_ready[N]`` are both high. The core holds ``bar_arrive_valid[N]`` and its barrier
number stable from the cycle in which it raises the valid until the transfer.

======================  =========  ======  =================================================
Port                    Direction  Bits    Description
======================  =========  ======  =================================================
``bar_arrive_valid``    in         8       Bit N: core N arrives in this cycle
``bar_arrive_id``       in         32      Bits [4N+3:4N]: the barrier core N arrives at
``bar_arrive_ready``    out        8       Bit N: an arrival of core N is taken on this edge
``bar_phase``           out        16      Phase bit of each barrier
======================  =========  ======  =================================================

``bar_arrive_ready`` comes from registers and does not depend on ``bar_arrive_valid``. All eight
bits are high together, once the core domain is out of reset and holds a valid membership, and
low otherwise, like ``cN_req_ready``.

Each barrier has an arrival mask of eight bits and a phase bit, both zero after reset. An
arrival is handled as follows.

- An arrival from a core that is not a member is ignored and counted as a barrier error.
- An arrival from a core whose mask bit is already set in the current phase is ignored and
  counted as a barrier error.
- Otherwise the core's mask bit is set.

All arrivals sampled on one edge are applied together. A barrier completes when the membership
is not empty and its mask covers every member. Its phase bit then toggles and its mask clears.
The condition is evaluated in every cycle, so removing a member that has not arrived completes
the barrier. The mask bits of cores that are not members are cleared on the edge after the core
domain takes a new membership, so an arrival made before a core was removed never counts after
it is added again. ``bar_phase`` changes on the second rising edge after the edge that samples
the completing arrival, at the latest. An arrival on any edge after the one that samples the
completing arrival counts in the barrier's new phase.

8. APB registers
================

8.1 Bus
-------

The APB port is APB4 without PPROT, on ``pclk``, with a 12-bit byte address and 32-bit data.
An access takes a setup and an access cycle, and ``apb_pready`` is high in the access cycle
when the APB domain is out of reset. ``apb_pslverr`` is high for an address that is not listed
below. Such a read returns zero and such a write has no effect.

=================  =========  ======  ======================================================
Port               Direction  Bits    Description
=================  =========  ======  ======================================================
``apb_psel``       in         1       Select
``apb_penable``    in         1       Access phase
``apb_pwrite``     in         1       Write
``apb_paddr``      in         12      Byte address
``apb_pwdata``     in         32      Write data
``apb_pstrb``      in         4       Write byte strobes
``apb_prdata``     out        32      Read data
``apb_pready``     out        1       Transfer done
``apb_pslverr``    out        1       Address not mapped
=================  =========  ======  ======================================================

8.2 Register map
----------------

The registers are listed below. A write changes only the bytes whose strobe is set. Bits not
listed read as zero, and writes to them have no effect.

=========  ================  ======  ==========================================================
Address    Name              Access  Fields
=========  ================  ======  ==========================================================
``0x000``  ID                RO      ``0x4453_4D01``
``0x004``  MEMBERSHIP        RW      [7:0] MEMBERS: bit N set when core N is a member.
                                     [30] PENDING (RO): set by a write of byte 0, cleared
                                     when the core domain has taken the written value.
                                     [31] VALID (RO): set by the first write of byte 0,
                                     cleared by ``preset_n``. Reset value 0.
``0x008``  ERROR_STATUS      W1C     [7:0] MEMBER error per requesting core, [15:8] OPCODE
                                     error per requesting core, [23:16] BARRIER error per
                                     arriving core. Sticky, cleared by writing 1.
``0x00C``  ERROR_LOG         RO/W1C  [31] VALID, [29:28] KIND (1 MEMBER, 2 OPCODE,
                                     3 BARRIER), [26:24] CORE, [23:20] OPCODE (zero for a
                                     barrier error), [16:0] ADDR (the barrier number in
                                     [3:0] for a barrier error). Holds the first error
                                     after VALID was last clear. Writing 1 to bit 31 clears
                                     VALID alone. The other fields keep the old record
                                     until the next one is taken.
``0x010``  CONFIG            RO      [2:0] ATOMIC_LANES, [7:4] number of cores minus one
=========  ================  ======  ==========================================================

8.3 Timing of crossings
-----------------------

The membership is sent from the APB domain to the core domain continuously, by a request and
acknowledge handshake. A request accepted more than 80 cycles of ``clk`` after the APB write of
MEMBERSHIP completes is checked against the new value, and one accepted before that write
completes against the old one. Between the two, either value may be used. A ``preset_n``
within 80 ``clk`` cycles after the write may cancel it, and the core domain then keeps the
membership that it held before the write.

Request errors reach ERROR_STATUS and ERROR_LOG at most 10 cycles of ``pclk`` after the response
that reports them. Barrier errors reach them at most 10 ``pclk`` cycles after the arrival. When
several errors occur before one transfer, ERROR_LOG keeps the one seen first. A request error is
seen when the request leaves its port buffer, at or after its transfer and before its response,
and a barrier error one edge after its arrival. Errors of one core are therefore seen in its
request order, and errors of requests of different cores that were waiting in their ports
together may be kept in either order. Among errors seen in one cycle, the lowest requesting
core comes first, and request errors come before barrier errors.

Software that removes a core and adds it again waits for PENDING to clear between the two
writes, so that the removal takes effect in the core domain. PENDING clears at most 13 ``pclk``
cycles after the later of the write's completion and the rise of ``rst_n``. The bound is two
transfers of the continuous membership crossing: the one under way at that point, and the
next, which carries the new value and whose acknowledge must return.

The error crossing takes no new record in the 64 ``clk`` cycles after the core-domain reset is
released, two ``clk`` edges after ``rst_n`` rises. A record that was in the crossing when
``rst_n`` fell is still delivered whole or not at all, and a new record cannot change the data
under its capture. Errors of those 64 cycles are collected and reach the APB registers at most
10 ``pclk`` cycles after the window ends.

9. Resets
=========

9.1 Core-domain reset
---------------------

While ``rst_n`` is low, and afterwards until a valid membership has arrived from the APB
domain, the block behaves as below.

- ``cN_req_ready``, ``cN_rsp_valid``, ``cN_smem_rd_valid``, ``cN_smem_wr_valid``,
  ``bar_arrive_ready`` and ``bar_phase`` are low, so no transfer completes on any edge from the
  one after ``rst_n`` falls.
- ``cN_smem_rvalid`` is ignored.
- Every request in flight, every response not yet delivered, the request tables, the reorder
  buffers, the barrier masks and phases and any error not yet sent to the APB domain are lost.
  Requesters must not expect a response to a request accepted before the reset.
- ``cN_smem_rd_addr``, ``cN_smem_wr_addr``, ``cN_smem_wr_mask`` and ``cN_smem_wr_data`` are
  meaningful only while their channel's valid is high. After a reset they may be unknown until
  the first transfer on their channel. ``cN_rsp_tag``, ``cN_rsp_data`` and ``cN_rsp_status``
  are zero after a reset.

The APB domain is not affected. Its membership register keeps its value, and the continuous
transfer restores the core domain's copy within 80 cycles of ``clk`` after ``rst_n`` rises when
VALID is set. A request or barrier arrival presented in the first cycle after ``rst_n`` rises
waits until ``cN_req_ready`` or ``bar_arrive_ready`` rises and is then handled normally.

9.2 APB-domain reset
--------------------

While ``preset_n`` is low, and for two ``pclk`` edges after it rises, ``apb_pready`` is low,
so no APB transfer completes. MEMBERSHIP, ERROR_STATUS and ERROR_LOG return to zero. The core
domain keeps its last valid membership and keeps running, because it takes only copies whose
VALID bit is set. A MEMBERSHIP write shortly before ``preset_n`` falls may not reach the core
domain (section 8.3). Errors seen by the core domain during the reset are kept and
reported at most 13 ``pclk`` cycles after ``preset_n`` rises. An APB access started in the
first ``pclk`` cycle after ``preset_n`` rises waits for ``apb_pready`` and is then performed
normally.

10. Performance
===============

10.1 Throughput
---------------

Without contention (each target receives at most one request a cycle, no two requests in
flight share a word, both shared-memory channels are ready and reads return after two cycles),
each request port accepts one request a cycle and each response port delivers one response a
cycle for every mix of READs, WRITEs and single-lane atomics. This is 128 bytes a cycle each way
over the eight cores.

Each target processes ``ATOMIC_LANES`` lanes a cycle of full-mask atomics other than CAS.
``ATOMIC_LANES`` is 1, 2 or 4 and is read from CONFIG. A single-lane atomic takes one cycle
and a CAS at most two.

10.2 Latency
------------

The latency bounds without contention are listed below.

================================  ======  =========================================================
Path                              Bound   Measured as
================================  ======  =========================================================
Request to shared memory          5       Cycles from the edge of the request transfer to the
                                          first edge at which the target's ``rd_valid`` or
                                          ``wr_valid`` for it is high
Read data to response             7       Cycles from the edge at which ``rvalid`` is sampled to
                                          the edge of the response transfer, ``rsp_ready`` high
Atomic after atomic, one word     1       Cycles between the write-backs of two single-lane
                                          atomics on one word sent in consecutive cycles
================================  ======  =========================================================

A WRITE that meets write-backs of single-lane atomics at its target's write channel waits for up
to four cycles more, so it reaches the shared memory up to 9 cycles after its transfer and misses
the request-to-memory bound above. The specification, section 2.3, shows that no order of the
write channel meets that bound at one request a cycle together with the read-data bound. Atomics
that take more than one cycle (section 10.1) occupy the write channel for each of their cycles,
so a WRITE behind them can wait longer.
