==========================================
Dosso-DSMEM microarchitecture
==========================================

1. Structure
============

The block is flat. Each of the eight core slices holds one copy of the per-core units, and one
copy each of the two crossbars, the barrier unit, the APB registers and the crossings serve the
whole block. The instance names below are used by the constraints and the floorplan scripts.

==============================  =======================  ===================================
Instance                        Module                   Job
==============================  =======================  ===================================
``u_core[N].u_req_in``          ``dsmem_req_in``         Request port, checks, allocation
``u_core[N].u_reqtab``          ``dsmem_reqtab``         Request table, table lookup
``u_core[N].u_rob``             ``dsmem_rob``            Reorder buffer, response port
``u_core[N].u_target``          ``dsmem_target``         Target queue, hazards, smem port
``u_core[N].u_target.u_alu``    ``dsmem_atomic_alu``     Atomic lanes
``u_request_xbar``              ``dsmem_xbar``           8x8, 170-bit flits, credits
``u_response_xbar``             ``dsmem_xbar``           8x8, 135-bit flits
``u_barrier``                   ``dsmem_barrier``        16 barriers
``u_apb``                       ``dsmem_apb_regs``       APB registers (``pclk``)
``u_error_log``                 ``dsmem_error_log``      Error collection (``clk``)
``u_membership_cdc``            ``dsmem_cdc_handshake``  ``pclk`` to ``clk``
``u_error_cdc``                 ``dsmem_cdc_handshake``  ``clk`` to ``pclk``
``u_clk_reset``                 ``dsmem_reset_sync``     ``rst_n`` synchronizer
``u_pclk_reset``                ``dsmem_reset_sync``     ``preset_n`` synchronizer
==============================  =======================  ===================================

2. Common rules
===============

- ``reset_n`` inputs of units are the synchronous, active-low reset of the unit's clock domain,
  taken from the domain's reset synchronizer. A unit may register it once for fan-out.
- ``port_open`` is the AND of the core domain's reset synchronizer output and the membership
  valid bit. It gates ``cN_req_ready``, ``cN_rsp_valid``, ``cN_smem_rd_valid``,
  ``cN_smem_wr_valid`` and ``bar_phase`` combinationally, is itself ``bar_arrive_ready``, and
  qualifies ``cN_smem_rvalid`` and ``bar_arrive_valid``. It is the last gate before the port, so that a reset closes the port
  on the next edge.
- Valid bits, pointers and counters have a synchronous reset and are never on a gated clock.
  Registers that hold only data or the state of an allocated slot have no reset, and their
  clock gates open only on a load: the port buffer, the flit registers, the crossbar outputs,
  the target queue, the operand buffer, the response slots' data, the write data, the
  completion word, and the ROB's tags, status, done bits and bypass word. Every read of them
  is qualified by a valid bit, a count or a pointer that the reset clears. Registers with a
  reset that sit on a gated clock have the reset in their gate's enable.
- Some data registers store the complement of their value, with ``_inverted`` in the name. The
  kit's scan flops have only an inverted output, so a register that loads a copy of another
  register's output, or drives a port, needs no inverter when the two differ in polarity.
- Clock gates are ``dsmem_clock_gate`` (``clk``, ``enable``, ``test_enable``,
  ``gated_clk``), with ``test_enable`` from ``scan_en``. Every unit that holds a clock gate has
  a ``test_enable`` input for it. SRAMs are ``dsmem_ram_64x64`` and ``dsmem_ram_32x46``
  (``clk``, ``read_enable``, ``read_address``, ``read_data``, ``write_enable``,
  ``write_address``, ``write_data``, ``write_mask``). Synchronizers are ``dsmem_sync``
  (``clk``, ``reset_n``, ``data_in``, ``data_out``) and ``dsmem_reset_sync`` (``clk``,
  ``async_reset_n``, ``test_mode``, ``reset_n``).
- Every output port comes from a register, at most through the ``port_open`` gate. Every input
  port goes to a register, at most through a few gates of decode.

3. Pipeline
===========

3.1 Request path
----------------

The request path is shown below. Each stage is a register, and edge numbers count from the
request transfer.

=====  ==========================  ==========================================================
Edge   Register                    Contents
=====  ==========================  ==========================================================
0      Port register (req_in)      Request fields; ``req_ready`` is a registered not-full
                                   flag of a two-entry port buffer
1      Crossbar input flit         Checks done, table entry and ROB slot allocated, flit
       (req_in)                    built. Errors and fences complete into the ROB here.
2      Crossbar output (xbar)      Flit at the target's slice
3      Target queue head (target)  Four-entry queue with credits to the crossbar
4      Read or write register      ``rd_valid`` or ``wr_valid`` seen from here
       (target)
=====  ==========================  ==========================================================

3.2 Response path
-----------------

The read-return path is shown below. Edge numbers count from the edge that samples ``rvalid``.

=====  ==========================  ==========================================================
Edge   Register                    Contents
=====  ==========================  ==========================================================
0      Read-data register          ``rdata`` and the read's request information
3      Response queue (target)     ``out_valid`` of the head slot, set once its request is
                                   as old as a single-pass atomic (two edges of waiting
                                   without stalls); the head feeds the crossbar
4      Crossbar output (xbar)      Flit at the requester's slice
5      Table lookup (reqtab)       Macro read of the entry; status and data staged
6      ROB write or bypass (rob)   Slot filled, or the flit passes to the output
7      Response register (rob)     ``rsp_valid`` seen from here
=====  ==========================  ==========================================================

4. Unit interfaces
==================

4.1 dsmem_req_in
----------------

Parameter ``CORE_ID``. The unit owns the request port, the checks of interface section 3.4, the
fence hold, the allocation of a table entry (remote operations only) and of a ROB slot (every
request), and the crossbar input flit register with its skid register. The crossbar's grant
only reloads the flit register, so its fan-out ends there.

========================  ====  =====================  ==========================================
Port                      Dir   Type                   Meaning
========================  ====  =====================  ==========================================
``clk``, ``reset_n``      in
``port_open``             in    logic
``membership``            in    [7:0]                  Core-domain copy
``req_*``                 in/o                         The core's request port
``table_free_valid``      in    logic                  A table entry is free (registered)
``table_free_txn``        in    [4:0]                  Index of that entry (registered)
``table_alloc``           out   logic                  Take the entry in this cycle
``table_alloc_entry``     out   table_entry_t          Written into the table
``table_write_count``     in    logic                  Outstanding writes and atomics > 0
``rob_free``              in    logic                  A ROB slot is free (registered)
``rob_free_slot``         in    [5:0]                  Index of the tail slot (registered)
``rob_alloc``             out   logic                  Take the slot in this cycle
``rob_alloc_tag``         out   [7:0]
``rob_alloc_done``        out   logic                  Complete at once (error, fence)
``rob_alloc_status``      out   [1:0]
``flit_valid``            out   logic                  To the request crossbar
``flit_target``           out   [2:0]
``flit``                  out   request_flit_t
``flit_grant``            in    logic                  Combinational, same cycle
``error_valid``           out   logic                  A check failed in this cycle
``error_kind``            out   [1:0]                  1 MEMBER, 2 OPCODE
``error_opcode``          out   [3:0]
``error_addr``            out   [16:0]
========================  ====  =====================  ==========================================

4.2 dsmem_reqtab
----------------

The unit holds 32 entries of ``table_entry_t`` in one ``dsmem_ram_32x46``, a free list, and the
count of outstanding writes and atomics. A response flit from the response crossbar is looked up
by its transaction ID, the entry is freed, and the completion goes to the ROB one cycle later.

========================  ====  =====================  ==========================================
Port                      Dir   Type                   Meaning
========================  ====  =====================  ==========================================
``clk``, ``reset_n``      in
``free_valid``            out   logic                  To req_in ``table_free_valid``
``free_txn``              out   [4:0]
``alloc``                 in    logic
``alloc_entry``           in    table_entry_t
``write_count_nonzero``   out   logic                  To req_in ``table_write_count``
``response_valid``        in    logic                  From the response crossbar output
``response_inverted``     in    response_flit_t        Complement of the flit
``complete_valid``        out   logic                  To the ROB, one cycle later
``complete_slot``         out   [5:0]
``complete_status``       out   [1:0]
``complete_data``         out   [127:0]
========================  ====  =====================  ==========================================

4.3 dsmem_rob
-------------

The unit holds 64 slots. Data is kept in two ``dsmem_ram_64x64`` (bits 63:0 and 127:64). The
slot state (tag, status, done, zero data) is in flops, on two clock gates per slot. Slots are allocated in order at the tail
and delivered in order from the head, one a cycle, through the response register.

========================  ====  =====================  ==========================================
Port                      Dir   Type                   Meaning
========================  ====  =====================  ==========================================
``clk``, ``reset_n``      in
``port_open``             in    logic
``free``                  out   logic                  To req_in ``rob_free``
``free_slot``             out   [5:0]
``alloc``                 in    logic
``alloc_tag``             in    [7:0]
``alloc_done``            in    logic
``alloc_status``          in    [1:0]
``complete_valid``        in    logic                  From reqtab
``complete_slot``         in    [5:0]
``complete_status``       in    [1:0]
``complete_data``         in    [127:0]
``rsp_*``                 in/o                         The core's response port
========================  ====  =====================  ==========================================

4.4 dsmem_target
----------------

Parameter ``ATOMIC_LANES``. The unit holds the target queue (four entries, one credit returned
to the crossbar for each entry it frees), the hazard table, the read and write registers, the
read FIFO for returning data, the atomic ALU and the response queue.

========================  ====  =====================  ==========================================
Port                      Dir   Type                   Meaning
========================  ====  =====================  ==========================================
``clk``, ``reset_n``      in
``port_open``             in    logic
``in_valid``              in    logic                  From the request crossbar output
``in_flit_inverted``      in    request_flit_t         Complement of the flit
``in_credit``             out   logic                  One pulse per freed queue entry
``smem_*``                in/o                         The core's shared-memory port
``out_valid``             out   logic                  To the response crossbar
``out_dest``              out   [2:0]                  Requesting core
``out_flit``              out   response_flit_t
``out_grant``             in    logic                  Combinational, same cycle
========================  ====  =====================  ==========================================

4.5 dsmem_xbar
--------------

Parameters ``WIDTH`` (flit bits: 170 for requests, 135 for responses, whose destination
travels on ``in_dest``) and ``CREDITS`` (credits per output, 0 for none). Each output
has a ``dsmem_rr_arbiter``. An input requests the output named by ``in_dest`` when that output
has a credit, the grant returns in the same cycle, and the output register takes the granted
flit. With ``CREDITS`` above 0, a grant spends one credit and an ``out_credit`` pulse returns
one.

========================  ====  =====================  ==========================================
Port                      Dir   Type                   Meaning
========================  ====  =====================  ==========================================
``clk``, ``reset_n``      in
``in_valid``              in    [7:0]
``in_dest``               in    [7:0][2:0]
``in_flit``               in    [7:0][WIDTH-1:0]
``in_grant``              out   [7:0]                  Combinational
``out_valid``             out   [7:0]                  Registered
``out_flit_inverted``     out   [7:0][WIDTH-1:0]       Registered, complement of the flit
``out_credit``            in    [7:0]
========================  ====  =====================  ==========================================

4.6 dsmem_barrier, dsmem_error_log, dsmem_apb_regs, crossings
-------------------------------------------------------------

``dsmem_barrier`` takes ``bar_arrive_valid`` and ``bar_arrive_id`` through an input register,
the membership and ``port_open``, and drives ``bar_phase`` from a register. It reports a barrier
error per core (``error_valid[7:0]`` with ``error_id``).

``dsmem_error_log`` (``clk``) collects the request and barrier errors into sticky bits and the
first record, and hands them to ``u_error_cdc`` whenever that crossing is idle, clearing what it
handed over. ``dsmem_apb_regs`` (``pclk``) decodes APB, holds the registers of interface
section 8.2, sends the membership and its VALID bit continuously through ``u_membership_cdc``,
and merges the error transfers into ERROR_STATUS and ERROR_LOG.

``dsmem_cdc_handshake`` (parameters ``WIDTH`` and ``RESET_HOLD``) moves a held data word from a source domain to a
destination domain by a four-phase request and acknowledge pair, each synchronized by
``dsmem_sync``. The source loads a new word only when the previous transfer has finished, and
the destination sees a one-cycle ``data_valid`` with the word.
