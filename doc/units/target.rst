==========================================
Target unit
==========================================

Each core slice holds one target unit (``dsmem_target``) with its atomic ALU
(``dsmem_atomic_alu``). The unit takes the request flits addressed to its core from the request
crossbar, performs them on the core's shared-memory port, and sends one response flit per
request into the response crossbar. Accesses to one word are performed in the order in which
they reached the unit. The ports are those of the Microarchitecture, section 4.4, with a
``test_enable`` input for the clock gates.

1. Pipeline
===========

1.1 Request path
----------------

The request path is shown below. Edge numbers are those of the Microarchitecture, section 3.1.

=====  ===========================  ==========================================================
Edge   Register                     Contents
=====  ===========================  ==========================================================
2      Crossbar output (xbar)       ``in_valid`` and ``in_flit``
3      Target queue head            The oldest flit, where the issue decision is made
4      Read or write register       A read or an atomic loads the read register
                                    (``rd_valid``), a plain write the write register
                                    (``wr_valid``) or the write queue. An atomic also takes
                                    an operand entry.
=====  ===========================  ==========================================================

The target queue is the head register and three entries behind it. A flit goes straight to the
head when the head is empty or leaves in the same cycle, so a flit that meets no hazard issues
on the edge after it arrives. Every request takes a response slot when it issues.

The write register serves the ALU first (section 1.3). A plain write that finds it taken by an
atomic's write-back, held for a forwarded atomic, or holding a stalled write, waits in a write
queue of four entries, and the register takes the oldest waiting write before a new one. A queue
entry holds the word, byte mask and slot of the write. Its data waits in the data register of
its response slot, which a write's response does not use, and the write handshake clears it to
the zero data of the response. Issue therefore goes on at one request a cycle in any mix of
reads, writes and single-lane atomics. Under that load a write waits for at most four
write-backs, because the write channel carries one write a cycle and each request asks for at
most one. Such a write reaches ``wr_valid`` up to four cycles after its issue, so up to 9 cycles
after its transfer, against the bound of 5 of the Specification, section 2.2, which section 5
explains.

1.2 Read return
---------------

The response slot taken at issue is also the landing register of the read data. On the edge that
samples ``rvalid`` the data is written into the slot of the oldest read in flight, whose index
comes from a small list filled at issue. A plain read is then ready, and when its slot is the
head of the response queue, ``out_valid`` is high from that edge. This is one stage fewer than
the Microarchitecture, section 3.2, allows. Because every read owns a slot, returning data never
waits and no read FIFO is needed.

1.3 Atomics
-----------

An atomic issues one read of its word. Once the data has landed, the ALU takes the atomic in
passes of ``ATOMIC_LANES`` lanes. Lane k belongs to group k / ``ATOMIC_LANES``, and each pass
takes the lowest group that still has lanes to act on. A CAS acts on at most one lane of each pair
(lanes 0 and 1, lanes 2 and 3) and reads its compare value from the other lane of the pair in
the operand.

The first pass takes the old word from the slot, or from the write data register when the atomic
is forwarded (section 3). It writes the old value of each lane acted on, zero elsewhere, back
into the slot as the response data. Every pass writes the merged word into the write data
register, and later passes take their old word from there. The last pass raises ``wr_valid``
with the byte mask of the lanes acted on. The write data register is therefore also the ALU
result register, and the ALU itself holds no flops.

1.4 Responses
-------------

Responses leave in the order of issue, one a cycle, from the head slot. A read is ready when its
data lands. A write is ready on its write handshake, with zero data, and an atomic on the
handshake of its write-back, so that a fence behind a write or an atomic completes only after
the memory has taken the write (Interface specification, section 6.1). ``out_valid`` is a
register. The status is always OK.

A response also waits until its request is as old as a single-pass atomic at its response, five
edges after the issue edge, so that ``out_valid`` rises six edges after issue at the earliest. A
five-stage shift of the issue strobe (``issue_age``) and a count of the slots that are old
enough (``mature_count``) give this, because slots age in issue order. Without stalls every
response then leaves a fixed number of cycles after its request transfer, whatever its kind. The
response crossbar has one output per requester and no buffer, so two responses for one
requester meet only when their requests met at the request crossbar. A response that waited
would hold back every later response of its target, and at one request a cycle the target could
never make up that cycle.

2. Hazard table
===============

The hazard table is the set of words held by the read register, the operand buffer, the write
queue and the write register. Together they cover every request from issue until its last
shared-memory access is accepted, as listed below.

===============  ===========================  ===============  ==========================
Holder           Request                      From             Until
===============  ===========================  ===============  ==========================
Read register    Read or atomic               Issue            Read handshake
Operand buffer   Atomic, forwarded or not     Issue            Last ALU pass
Write queue      Plain write that waits       Issue            Load of the write register
Write register   Plain write                  Issue or queue   Write handshake
Write register   Atomic write-back            Last ALU pass    Write handshake
===============  ===========================  ===============  ==========================

An atomic moves from its operand entry to the write register on one edge, so it holds an entry
until its write-back is accepted. The head issues when its word matches no entry, or under the
forwarding rule, and the resources of its kind are free. The conditions are given below. All are
decided in one cycle from registers and the two ready inputs.

==========  ==============================================================================
Request     Issues when, besides a response slot being free
==========  ==============================================================================
Read        The read register is empty or its read is accepted in this cycle
Write       The write queue has a free entry, or the write register takes a waiting write
            in this cycle
Atomic      The read register as for a read, and an operand entry is free
==========  ==============================================================================

3. Forwarding rule
==================

A register holds the word of the last atomic issued. Every atomic issue sets it. A plain write
issue clears it, and so does a plain write that loads the write data register while no operand
entry is valid. An atomic at the head whose word equals that register issues in spite of its
hits and is marked forwarded, unless no operand entry is valid and a write waits in the queue.
It reads memory like any atomic, but drops the data. Its first pass takes the old word from the
write data register, which then holds the result of the last atomic on that word. Any other hit
waits until the entry is retired.

The rules below keep the write data register holding that result.

- A plain write issued after the last atomic loads the write data register at issue or later,
  so its issue clears the last-atomic register.
- While an operand entry is valid, the last atomic has not made its last pass. From that pass
  on, the forwarded atomic is the next at the ALU, and no plain write loads the write data
  register while the atomic at the ALU has data ready, while it is forwarded and before its
  first pass, or between two passes of one atomic. A write that waited in the queue can load the
  register only before the last atomic's last pass, which is harmless.
- With no operand entry valid, the last atomic has written its result, and a queued write that
  loads the register now overwrites it. That load clears the last-atomic register, and an atomic
  that would issue while a write waits in the queue is not forwarded, because the queue's head
  can load the register on the edge of the issue.
- A forwarded atomic waits for its own read data before its first pass, so the ALU takes atomics
  in the order of their reads and the dropped data never lands after the response.

An assertion of the unit checks that a forwarded atomic's first pass finds the write data
register loaded last by the ALU.

The forwarded atomic is thus the next atomic to enter the ALU after the one whose result it
takes, and no other pass comes between them. Without stalls it enters in the next cycle, and two
single-lane atomics on one word sent in consecutive cycles give write-backs on consecutive
edges. With stalls the two passes move apart, and the register keeps the result until then.

4. Sizing
=========

4.1 Target queue and credits
----------------------------

A credit is spent by the crossbar grant in the cycle before edge 2. The flit reaches the head at
edge 3 and issues at edge 4, ``in_credit`` is high in the next cycle, and the crossbar's counter
takes it at edge 5, ready for the grant in the following cycle. Four credits, one per queue
entry, therefore keep one flit a cycle. ``in_credit`` is a register set by each issue.

4.2 Response queue and operand buffer
-------------------------------------

A slot is taken at issue and freed when the crossbar takes the response, so the response queue
never overflows and ``rd_valid`` and ``wr_valid`` come straight from their registers. The slot
counts below assume a two-cycle memory, both ready inputs high and a grant in every cycle.

=====================  =========================================================  =====
Request                Slot held                                                  Slots
=====================  =========================================================  =====
Read                   Issue at edge 4, accepted at 5, lands at 7, old enough     7
                       at 9, leaves at 10
Write                  Issue at edge 4, accepted at 5 to 9, old enough at 9,      7
                       leaves at 10
Single-pass atomic     Issue at edge 4, first pass after 7, write-back accepted   7
                       at 9, leaves at 10
=====================  =========================================================  =====

Every request holds its slot for the six cycles of a single-pass atomic, and a freed slot is
taken again on the next edge, so the unit has seven slots, which keep one request a cycle of any
kind (Interface specification, section 10.1). An operand entry (opcode, lanes, word, forwarded
flag, slot and 128 bits of operand) is held from issue to the last pass, five cycles for a
single-pass atomic, so the unit has five. A write waits in the write queue for at most four
write-backs (section 1.1), so the queue has four entries, and its data waits in its response
slot. No size depends on ``ATOMIC_LANES``.
At most seven reads are in flight, within the eight that the memory allows.

4.3 Flops and cells
-------------------

The flop count at two lanes is given below. The synthesis of the block in run r20 gave 2,843
flops and 8,502 cells for each copy of the unit at one lane. The plan's budget of 1,100 flops for
the unit and 100 for the ALU is below the storage that the queue of four flits and the seven
response slots need on their own.

=========================================  =====
Part                                       Flops
=========================================  =====
Target queue and pointers                  688
Read register and slot list                42
Operand buffer, ALU state, last atomic     809
Write register                             163
Write queue and pointers                   144
Response queue, issue age and count        995
Total                                      2,841
=========================================  =====

5. Throughput and latency
=========================

The figures below were measured with the unit alone, both ready inputs high, two-cycle read
data and a grant in every cycle.

==========================================  ==================================================
Traffic                                     Figure
==========================================  ==================================================
Reads                                       One a cycle, responses one a cycle
Writes                                      One a cycle
Full-mask atomics other than CAS            1, 2 and 4 words a cycle at 1, 2 and 4 lanes
Single-lane atomics on distinct words       One a cycle
Single-lane atomics on one word             Write-backs on consecutive edges (runs of twelve)
CAS                                         One or two passes
Flit at the head to ``rd_valid`` or         One edge (edge 3 to edge 4)
``wr_valid``
==========================================  ==================================================

With the response age a read's response leaves two edges after its data lands, and every
response leaves six edges after its issue without stalls.

A plain write that meets write-backs of atomics issued before it reaches ``wr_valid`` up to four
cycles late, so up to 9 cycles after its transfer, which misses the Specification's bound of 5
(section 2.3 there gives why no order of the write channel meets it at one request a cycle). The top-level testbench measures one
request and one response a cycle on every port with rotating targets and mixed reads, writes
and single-lane atomics (``+test=workload``).

6. Model of the pipeline
========================

6.1 Scope
---------

``model/rumur/target_pipeline.m`` models the pipeline cycle by cycle, and ``make -C model/rumur
target_pipeline`` runs it. One rule firing is one clock edge. Its inputs are the flit from the
crossbar, ``rd_ready``, ``wr_ready``, ``rvalid`` for the oldest read at least two edges after its
acceptance, and the response grant. The model holds the target queue with credits, the read
register, the write register with its data, the write queue, the operand buffer with the ALU
pass state, the last-atomic register, the response slots and the memory's read pipeline, with
only the stalls and bypasses of the RTL. Idle fields are undefined.

Words have two lanes, and the ALU takes one lane a pass, so a two-lane atomic takes two passes.
Five requests arrive in any order, each a read, a write or an add on one or both lanes of one of
three words. Five are the fewest that reach the counterexample of ``LOADS_CLEAR_LAST`` (section
6.2). The write queue needs the third word. A write waits there only while the write register or
the ALU holds another word, and two waiting writes never share a word, because the second hits
the first. The words are a scalarset, so the checker keeps one state for each renaming of the
words, about a sixth of the states at three words.

The sizes of the model and of the unit are compared below.

=====================  =====  ======
Part                   Model  Unit
=====================  =====  ======
Words                  3      16,384
Target queue entries   3      4
Response slots         3      7
Operand entries        2      5
Write queue entries    2      4
=====================  =====  ======

With three words at most two writes wait, and a write at the head while two wait always hits one
of the three words. The two entries of the model therefore behave as the four of the unit, and
no write issues into a full queue. A second run with one entry (``WRITES`` set to 1) covers that
case, a write that issues into a full queue on the edge where the queue's head loads the write
register.

The checks are listed below.

- Every response equals the result of performing the requests serially in arrival order,
  atomics included.
- Accesses to one word are performed in arrival order. A forwarded atomic's dropped read does not
  count.
- The memory equals the serial result once the unit is idle.
- No write or atomic is answered before its write is accepted.
- A write waits in the write queue only while the write register or the ALU is busy.
- From every reachable state, a state with every request answered can be reached. Every edge
  that changes the state moves a request on or settles a registered output, so a state from
  which no such state can be reached leads to one whose every edge leads back to it. The
  checker's stuttering check reports such a state and is therefore the check of progress. Once
  every request is answered, the model starts again from reset, so that the final state is not
  reported.
- Covers show that each case of design review findings R1 and R2 (a), (b), (c), a forwarded
  atomic between passes, a write queued behind an atomic write-back and behind a forwarded
  atomic, an atomic behind a queued write of its word, a forwarded atomic whose first pass
  follows a queued write that loaded the write register while the operand buffer was busy, and
  full target, response and write queues are reached.

The runs give the results below, within the limit of 300 seconds a run. The design and
one-entry runs use four threads and each fault run one. One thread does not reach the deeper
counterexamples of the five-request model within the limit, so each fault run uses the smallest
size that shows its error, which is four requests, or five with single-lane adds only (``FLITS``
set to 3). Times are those of the search, without the build of the verifier.

==========================  ====================  =================================  ==========  ========
Run                         Size                  Result                             States      Time (s)
==========================  ====================  =================================  ==========  ========
Design                      Five requests         No error, every cover reached      14,625,651  228
One-entry write queue       Five requests         No error, every cover reached      14,619,435  228
``READS_HOLD_ENTRY``        Four requests         Stops on its error (section 6.2)   50,024      0
``WRITES_CLEAR_LAST``       Four requests         Stops on its error                 907,746     45
``FORWARD_SAME_WORD``       Four requests         Stops on its error                 440,182     18
``FORWARDED_HOLD_ENTRY``    Four requests         Stops on its error                 447,819     18
``WRITES_WAIT_FORWARD``     Four requests         Stops on its error                 524,665     23
``FORWARD_WAITS_READ``      Four requests         Stops on its error                 441,765     20
``ANSWER_AFTER_WRITE``      Four requests         Stops on its error                 215,766     9
``QUEUED_WRITES_HIT``       Four requests         Stops on its error                 60,780      1
``LOADS_CLEAR_LAST``        Five, single-lane     Stops on its error                 939,373     43
``FORWARD_EMPTY_QUEUE``     Four requests         Stops on its error                 888,335     47
==========================  ====================  =================================  ==========  ========

The progress check stops on a copy of the model in which a forwarded atomic never enters the
ALU, after 426,886 states.

6.2 Findings and decisions
--------------------------

Each design choice below is a constant of the model. A fault run sets it false and must stop on
the error given. The last column names the test case that replays the counterexample. A name
without an extension is a step of the cases run of the testbench.

==========================  ======================================  =========================================
Choice set false            Error                                   Test case
==========================  ======================================  =========================================
``READS_HOLD_ENTRY``        Access out of arrival order (R1)        ``target_r1_read_then_write``
``FORWARD_SAME_WORD``       Memory differs from the serial result   ``target_r2a_add_behind_write``,
                            (R2 (a) and (b))                        ``target_r2b_add_other_word``
``FORWARDED_HOLD_ENTRY``    Access out of arrival order (R2 (c))    ``target_r2c_read_behind_forwarded``
``WRITES_CLEAR_LAST``       Memory differs from the serial result   ``target_write_since_last_atomic``
                            (``LOADS_CLEAR_LAST`` also false)
``WRITES_WAIT_FORWARD``     Memory differs from the serial result   ``target_write_while_forward_waits``
``FORWARD_WAITS_READ``      Response data                           ``target_forward_waits_own_read``
``ANSWER_AFTER_WRITE``      Answered before the write was accepted  ``target_atomic_answer_after_write``
``QUEUED_WRITES_HIT``       Access out of arrival order             ``target_queued_write_hit``
``LOADS_CLEAR_LAST``        Memory differs from the serial result   ``target_loaded_write_clears_last``,
                                                                    and the step queued writes before a
                                                                    forwarded atomic of ``+test=atomics``
                                                                    shows the fault with seven requests
``FORWARD_EMPTY_QUEUE``     Memory differs from the serial result   ``target_forward_on_queued_load``,
                                                                    also replayed by the step write queue
                                                                    forward of ``+test=atomics``
==========================  ======================================  =========================================

Two choices make up the forwarding rule of the unit. An atomic at the head is forwarded when the
last-atomic register is valid and names its word, unless no operand entry is valid while a plain
write waits in the write queue (``FORWARD_EMPTY_QUEUE``). A plain write that loads the write
register, from the queue or at issue, on an edge at which no operand entry is valid clears the
last-atomic register (``LOADS_CLEAR_LAST``), because the last atomic has then written its result
and the plain write overwrites it. An atomic issued on that edge sets the register. If an operand
entry is valid when the forwarded atomic issues, the last atomic has not yet made its final pass,
and from that pass on the forwarded atomic holds the write register. If none is valid, no write
waits in the queue and no plain write has loaded the register since the last atomic's final pass.

Without ``LOADS_CLEAR_LAST``, a write to word A is stalled in the write register, a write to
word B waits in the queue, and an add on word C takes the register first when the write to A is
accepted. The write to B loads the register after the add's write-back. A read of C then issues
and holds the read register, and a second add on C hits it, issues as forwarded and takes the
data of the write to B as its old word. Without ``FORWARD_EMPTY_QUEUE``, the second add needs no
read. It hits the first add's write-back and issues as forwarded on the edge at which that
write-back is accepted, while the write to B loads the register on the same edge.

An empty write queue as the only condition, without the clear on a load, does not keep the
result, because the queue can drain before the second add issues. A copy of the model with that
condition stops on the counterexample of ``LOADS_CLEAR_LAST``, after 939,373 states in 44 s at
the size of that fault run, and after 13,935,643 and 11,223,453 states in 219 s and 154 s in two
runs at the design size with four threads. At four requests it finds no error, even with four
response slots, three operand entries and four queue entries (1,272,977 states, 18 s), because
the second add then finds no entry of its word once the queue has drained. The read that gives
it one is the fifth request.

With ``LOADS_CLEAR_LAST`` the clear at the issue of a plain write is not needed. A plain write
issued after the last atomic loads the write register either before that atomic's final pass,
which overwrites it, or on an edge with no operand entry valid, which clears the last-atomic
register. With ``WRITES_CLEAR_LAST`` alone set false, the design run finds no error (15,106,531
states, 250 s). The unit keeps that clear, and its fault run turns off both clears.

``WRITES_CLEAR_LAST``, ``WRITES_WAIT_FORWARD`` and ``FORWARD_WAITS_READ`` guard the use of the
write data register as the ALU result register. Without them a plain write to another word,
issued after the last atomic, overwrites the result, a plain write takes the register while a
forwarded atomic waits for its read, or the late read data of a forwarded atomic overwrites its
response. ``ANSWER_AFTER_WRITE`` makes an atomic ready on the handshake of its write-back instead
of on its first pass, so that a fence behind it completes only after the memory has taken the
write.

``QUEUED_WRITES_HIT`` puts the write queue in the hazard table. Without it a write to word A
waits in the queue behind a stalled write to word B, a read of word A issues, and the read and
the write reach the port on one edge, where the read misses the write.

The forwarding rule needs no check for a pending plain access to the word. A pending plain write
to the word means either that the last-atomic register was cleared or that the atomic issued
after the write retired, and a pending plain read does not change the word. The rule is
therefore one compare with the last-atomic register and one test of the operand buffer and the
write queue.

The model also supports the decisions below.

- Response slots are taken at issue rather than at the handshake, so that no port valid needs a
  second gate and a write held in the write register always has its slot.
- A forwarded atomic still reads its word. The ALU then keeps the order of the reads, and every
  atomic reaches the port within the five-cycle request latency.
- Forwarding applies to the next atomic that enters the ALU after the one on the same word,
  which is the next cycle when nothing stalls.

6.3 What the model leaves out
-----------------------------

The model does not cover the items below.

- Reset and ``port_open``, which are held inactive.
- Operations other than add, values wider than three bits, and lane groups of more than one
  lane. These are checked by simulation of the unit at one to four lanes.
- The full sizes, which section 6.1 compares. Five requests fill the cut-down queues.
- The response age of section 1.4. It only holds back ``out_valid`` of the head slot, and the
  model may withhold the grant for any number of edges, so every order and stall that the age
  gives is among the model's behaviours. The count of old slots is checked by an assertion of
  the unit.
- The data selects, which use ``alu_ready``, the landing slot and a one-hot copy of the slot of
  the atomic at the ALU instead of the late handshakes. They rest on facts that simulation and an
  assertion check. A slot waiting for read data is neither a write slot nor the slot of the
  atomic at the ALU, a ready ALU keeps a plain write out of the write register, and the one-hot
  copy follows the head of the operand buffer.
- The register that holds a queued write's data, which is the data register of its response
  slot. The model derives a write's data from the request.
- The order in which the crossbar delivers flits, which is free.

7. Reset and clock gating
=========================

``reset_n`` clears every valid bit, pointer and counter, so all requests in flight are dropped,
and the crossbar starts again with four credits. The registers that hold only data are on
clock gates that open on a load, and have no reset, because a valid bit qualifies every read of
them. These are the queue head and entries, the operand entries, the response slots' data,
transaction and core, the read address, the write register (data, address, mask, slot and
atomic flag) and the word of the last atomic. The read and write addresses, the mask and the
write data at the port may therefore be unknown after a reset until the first transfer on their
channel, while ``smem_rd_valid`` and ``smem_wr_valid`` are low. All other flops have a
synchronous reset. ``port_open`` gates ``smem_rd_valid`` and ``smem_wr_valid`` as the last gate
and qualifies ``smem_rvalid``.

The queue entries, the operand data and the write data store the complement of their value.
The kit's scan flops have only an inverted output, so the crossbar's inverted output loads the
entries, the entries' inverted output is the flit again for the head multiplexer, the head's
inverted output loads the operand data and the write data, and the write data's inverted output
drives ``smem_wr_data``, all without an inverter. Only the head multiplexer's crossbar input
needs one, since the head takes the flit from the crossbar and from an entry.

8. Timing
=========

The trial synthesis at the slow corner meets the 1.0 GHz clock by the layout estimate at one to
four lanes, with 5% to 7% of the cells in SLVT, and still meets an 800 ps clock at two lanes.
The longest internal path is the ALU loop, from the operand buffer head through the operand
select, one ALU lane and the merge into the write data register. The operand head pointer is
one-hot, and the slot that holds the old word is selected by a one-hot register, so the loop
starts with no pointer decode. The ready and valid inputs arrive 500 ps into the cycle, so
they drive only enables, and the data selects of the write register and the response slots use
conditions taken from registers.
