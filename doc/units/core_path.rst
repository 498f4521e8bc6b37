==========================================
Core path units
==========================================

Each core slice holds one request stage (``dsmem_req_in``), one request table
(``dsmem_reqtab``) and one reorder buffer (``dsmem_rob``). Together they take requests from the
core's request port, send remote operations into the request crossbar, match returning
responses to their requests and deliver one response per request on the response port, in
request order. Their ports are given in the Microarchitecture, sections 4.1 to 4.3.

1. Request stage
================

1.1 Port buffer
---------------

The request port writes a two-entry buffer. ``req_ready`` is a register holding "the buffer
will not be full after this edge and no fence is held", so it never depends on ``req_valid`` in
the same cycle. ``port_open`` is ANDed onto it as the last gate. Each entry holds the request
fields (173 bits) and the status of its checks (2 bits), and is on its own gated clock enabled
by the transfer. The entries have no reset, and the entry count qualifies every read.

With two entries the port takes one request per cycle while the stage behind it takes one per
cycle. The second entry catches the request that arrives on the edge at which the registered
ready first reflects a stall.

1.2 Checks
----------

The checks of the Interface specification, section 3.4, are made on the way into the buffer,
from the request fields and the current membership. The result is stored as a status, in the
table below, so the allocation cycle decodes two stored bits only. A request is therefore
checked against the membership in force on the edge of its transfer.

======  ===========================================================================
Status  Stored when
======  ===========================================================================
0       FENCE, or a known opcode that passes the membership and mask checks
1       Known opcode other than FENCE, and the core or the target is not a member
2       Unknown opcode, or an atomic with a partial lane, an empty mask, or a CAS
        that selects both lanes of a pair, both cores being members
======  ===========================================================================

1.3 Allocation and fence hold
-----------------------------

Only the head entry of the buffer is allocated, in request order. Every request takes the ROB
slot at the tail (``rob_free``, ``rob_free_slot``). A remote request, that is a read, write or
atomic with status 0, also takes the table entry offered by ``table_free_valid`` and
``table_free_txn``. The table entry written is ``table_entry_t`` with slot, opcode, target,
word and tag, and the spare bits zero.

A request whose status is not 0 completes into the ROB at allocation, with that status and
zero data, and raises ``error_valid`` for one cycle with its kind, opcode and address. It takes
no table entry and sends no flit.

A FENCE closes the port from the edge of its transfer, through the registered ready, until it
leaves the buffer. At the head it waits until ``table_write_count`` is low, then completes into
the ROB with status OK and zero data. Every write and atomic accepted before it was allocated
before it, so the count covers them. Reads do not hold a fence.

Allocation stalls only when the head has no free ROB slot, when a remote head has no free
table entry, or when a fence waits.

1.4 Crossbar input flit register
--------------------------------

The flit register holds the request flit and its target (170 bits, the source field being the
constant core number) and loads when it is empty or granted. ``flit_grant`` arrives late from
the arbiters at the die centre. It drives only the enable of the flit register's clock gate and
about ten control flops (flit valid, buffer head pointer, buffer count, ready, fence hold,
head allocated).

A remote head that is allocated while the flit register is full and not granted stays in the
port buffer, marked allocated, with its transaction ID in a 5-bit register. The head entry is
then the skid register of the flit stage, and the next grant loads the flit register from it.
Allocation never depends on the grant, and no separate skid register is needed.

2. Request table
================

The table holds 32 entries of ``table_entry_t`` in one ``dsmem_ram_32x46``. The entry is written
at allocation, at the index offered in ``free_txn``, as a whole word under a write mask that is
the unit's reset, as in the ROB.

The free list is a 32-bit vector of spare entries plus the offered entry, held in the
``free_valid`` and ``free_txn`` registers and not in the vector. The next offer is the lowest
spare entry, found from the vector alone, so that the allocation, which arrives late in the
cycle, only chooses between the current offer and that registered choice. An entry freed by a
lookup joins the vector on the same edge and can be offered from the next.

The response crossbar output register drives the macro read address (``response.txn``)
directly. On the next edge the entry is freed, and the response status and data are staged in a
gated register. In the following cycle ``complete_valid``, ``complete_slot`` (from the macro
read data), ``complete_status`` and ``complete_data`` go to the ROB. One allocation and one
lookup are taken per cycle.

The count of outstanding writes and atomics rises at the allocation of a write or atomic and
falls in the completion cycle, when the entry's opcode has been read from the macro.
``write_count_nonzero`` is decoded from the count register.

3. Reorder buffer
=================

3.1 Slot state
--------------

The ROB has 64 slots, allocated in order at the tail and delivered in order from the head. Data
is held in two ``dsmem_ram_64x64`` (bits 63:0 and 127:64), written at ``complete_slot`` by every
completion. Every write is of the whole word, and the write mask is the unit's reset, which is
high whenever a write can happen, so that the mask pins need no tie cells. The slot state is held in flops as listed below.

========  ====  ================================================================
Field     Bits  Meaning
========  ====  ================================================================
tag       8     Request tag, on a gated clock per slot opened by the allocation
status    2     Status, code 3 standing for OK with zero data
done      1     Completed, set by a local completion or by ``complete_valid``
========  ====  ================================================================

The zero-data flag is carried in the status. A local completion with status OK (a fence) is
stored as code 3. Every code other than 0 delivers zero data, and code 3 is delivered as OK.
Allocation rewrites status and done, so a delivered slot needs no clearing. Status and done
share a second gated clock per slot, opened by the allocation or the completion of that slot,
which never fall in the same cycle. None of the slot state has a reset. A done bit is read only
for the head slot while the slot count shows it allocated, so an unknown value left by a reset
is never read.

``free`` is a register holding "the slot count after this edge is below 64", and ``free_slot``
is the tail pointer. A slot is freed when its response leaves the slot state for the delivery
stage, so two more responses can wait behind the 64 slots.

3.2 Delivery and bypass
-----------------------

The delivery stage holds the next response for the response register. Its tag and status are
registers. Its data is either the macros' read register or a 128-bit bypass register.

When the stage is empty or moving to the response register, the head slot is taken as follows.

- The head is done: the macros read the head slot (``read_enable`` high). The read data stays in
  the macros' read register while no further read is issued, so the stage holds it under
  backpressure.
- The head completes in this cycle: the completion data is loaded into the bypass register. A
  macro read of a slot written on the same edge returns old data, so this case must bypass.

The head read is issued as soon as the stage can take a slot. With ``rsp_ready`` high it is
issued every cycle, and done slots stream at one response per cycle.

3.3 Response register
---------------------

``rsp_status``, ``rsp_tag`` and ``rsp_data`` come from a gated register and ``rsp_valid`` from
an ungated flop. ``port_open`` is ANDed onto ``rsp_valid`` as the last gate. The register loads
when it is empty or its response is transferred. Zero data is applied on the way in.
``rsp_ready`` reaches the response register enable, the stage, the macro read enable, the head
pointer and the slot count.

4. Reset and clock gating
=========================

``reset_n`` is the synchronous reset of the core domain. Valid bits, pointers, counts, the
free list, the delivery stage and the response register are reset, and all but the response
register are on ``clk``. The gated registers are the port buffer entries, the flit register,
the completion stage, the ROB's tags, status and done bits, the bypass register and the
response register. Each gate is a ``dsmem_clock_gate`` with ``test_enable`` from ``scan_en``.
Only the response register has a reset, and only its gate's enable includes ``!reset_n``.
The other gated registers hold data or slot state, which a valid bit, a count or a pointer
qualifies.

The completion word of the request table, the ROB's bypass word and the response tag and data
are stored inverted or true so that each register loads the kit flop's inverted output of the
one before it: the crossbar hands over its flop's inverted output, the completion word stores
it as it comes, the bypass register loads the completion word's inverted output, which is the
word itself, and the response register stores the complement, so that its inverted output
drives the port.

After a reset the ROB is empty, the delivery stage and the response register are empty, and
every table entry is free. Responses waiting before the reset are never delivered. The macros
keep their contents, which are not read before they are rewritten. A request presented during
the reset is taken once ``port_open`` rises.

5. Latency
==========

The request path stages are given below. Edges count from the request transfer.

=====  ======================  ===================================================
Edge   Register                Condition
=====  ======================  ===================================================
0      Port buffer entry       Request transfer
1      Flit register           Head allocated in cycle 0 and the flit register
                               empty or granted
1      ROB slot done           Error or fence, with no writes outstanding
2      Port reopens            After a fence that did not wait
=====  ======================  ===================================================

The response path stages are given below. Edges count from the edge that samples ``rvalid``
at the target, as in the Microarchitecture, section 3.2.

=====  =============================  ==============================================
Edge   Register                       Contents
=====  =============================  ==============================================
3      Table macro read, stage        Entry of ``response.txn``, status and data
4      Bypass register or ROB write   Head completion bypassed, any other written
5      Response register              ``rsp_valid`` high
6      Transfer                       With ``rsp_ready`` high
=====  =============================  ==============================================

With ``rsp_ready`` held high, a response is transferred on edge ``max(R + 3, P + 1)``, where
``R`` is the edge at which the table samples its response (or at which a local completion is
allocated) and ``P`` is the transfer edge of the previous response. A read without contention
therefore returns in 6 cycles against the bound of 7. A local completion allocated on edge 1
is transferred on edge 4.

6. Sizes
========

The flop counts per core are given below. Cell counts are estimates from a trial synthesis of
each unit alone at the slow corner, without layout, and include the macros.

============  =====  =====  ==========  ==================================================
Unit          Flops  Cells  Clock       Main storage
                            gates
============  =====  =====  ==========  ==================================================
req_in        533    1,227  3           Port buffer 2 x 175, flit register 170, control 13
reqtab        175    633    1           Free list 38, write count 6, completion stage 131
rob           1,003  2,984  66          Tags 512, status 128, done 64, pointers 20,
                                        delivery stage 140, response register 139
Total         1,711  4,844  70
============  =====  =====  ==========  ==================================================

The two port buffer entries are needed for a registered ``req_ready`` at one request per cycle.
The completion stage holds the response data for the cycle in which the macro returns the slot.
The bypass register is needed for the response register to be loaded on edge 5 when the head
completes while the delivery stage is moving. Without it that response is delayed by one cycle
and a cycle is lost in the stream.
