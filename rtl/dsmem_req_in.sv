// ----------------------------------------------------------------------
// dsmem_req_in.sv
// Request port, checks, allocation and crossbar input flit
// ----------------------------------------------------------------------

module dsmem_req_in
  import dsmem_pkg::*;
#(
  parameter int CORE_ID = 0
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,
  input  logic                 port_open,
  input  logic [NUM_CORES-1:0] membership,

  // Request port
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [3:0]           req_opcode,
  input  logic [ADDR_BITS-1:0] req_addr,
  input  logic [MASK_BITS-1:0] req_mask,
  input  logic [DATA_BITS-1:0] req_data,
  input  logic [TAG_BITS-1:0]  req_tag,

  // Request table
  input  logic                 table_free_valid,
  input  logic [TXN_BITS-1:0]  table_free_txn,
  output logic                 table_alloc,
  output table_entry_t         table_alloc_entry,
  input  logic                 table_write_count,

  // Reorder buffer
  input  logic                 rob_free,
  input  logic [SLOT_BITS-1:0] rob_free_slot,
  output logic                 rob_alloc,
  output logic [TAG_BITS-1:0]  rob_alloc_tag,
  output logic                 rob_alloc_done,
  output logic [1:0]           rob_alloc_status,

  // Request crossbar
  output logic                 flit_valid,
  output logic [CORE_BITS-1:0] flit_target,
  output request_flit_t        flit,
  input  logic                 flit_grant,

  // Errors
  output logic                 error_valid,
  output logic [1:0]           error_kind,
  output logic [3:0]           error_opcode,
  output logic [ADDR_BITS-1:0] error_addr
);

  typedef struct packed {
    logic [1:0]           status;
    logic [3:0]           opcode;
    logic [ADDR_BITS-1:0] addr;
    logic [MASK_BITS-1:0] mask;
    logic [DATA_BITS-1:0] data;
    logic [TAG_BITS-1:0]  tag;
  } port_entry_t;

  // ----------------------------------------------------------------------
  // Checks of the incoming request
  // ----------------------------------------------------------------------

  // The checks are made on the way into the port buffer, so that the
  // allocation cycle only decodes two stored status bits.
  logic [LANE_COUNT-1:0] lane_any;
  logic [LANE_COUNT-1:0] lane_all;
  logic                  lane_partial;
  logic                  mask_empty;
  logic                  cas_mask_bad;
  logic                  atomic_mask_bad;
  logic [CORE_BITS-1:0]  req_target;
  logic                  member_bad;
  logic [1:0]            check_status;

  always_comb begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_any[lane] = |req_mask[4*lane +: 4];
      lane_all[lane] = &req_mask[4*lane +: 4];
    end
  end

  assign lane_partial    = |(lane_any & ~lane_all);
  assign mask_empty      = ~|lane_any;
  assign cas_mask_bad    = (req_opcode == OP_CAS) & ((lane_any[0] & lane_any[1]) | (lane_any[2] & lane_any[3]));
  assign atomic_mask_bad = is_atomic(req_opcode) & (lane_partial | mask_empty | cas_mask_bad);
  assign req_target      = req_addr[ADDR_BITS-1 -: CORE_BITS];
  assign member_bad      = ~membership[CORE_ID] | ~membership[req_target];

  // Status in the order of the check table
  always_comb begin
    if (!is_known(req_opcode)) begin
      check_status = STATUS_OPCODE;
    end else if (req_opcode == OP_FENCE) begin
      check_status = STATUS_OK;
    end else if (member_bad) begin
      check_status = STATUS_MEMBER;
    end else if (atomic_mask_bad) begin
      check_status = STATUS_OPCODE;
    end else begin
      check_status = STATUS_OK;
    end
  end

  // ----------------------------------------------------------------------
  // Port buffer, two entries
  // ----------------------------------------------------------------------

  logic        ready_q;
  logic        accept;
  logic [1:0]  entry_count_q;
  logic [1:0]  entry_count_next;
  logic        write_pointer_q;
  logic        head_pointer_q;
  logic        head_leave;
  logic        fence_held_q;
  logic        fence_held_next;
  port_entry_t incoming;
  port_entry_t entry_q [2];
  port_entry_t head;

  assign req_ready = ready_q & port_open;
  assign accept    = req_valid & req_ready;

  assign incoming.status = check_status;
  assign incoming.opcode = req_opcode;
  assign incoming.addr   = req_addr;
  assign incoming.mask   = req_mask;
  assign incoming.data   = req_data;
  assign incoming.tag    = req_tag;

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic        load_enable;
    logic        entry_clk;
    port_entry_t entry;

    assign load_enable = accept & (write_pointer_q == 1'(index));

    dsmem_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign entry_q[index] = entry;
  end

  assign head = entry_q[head_pointer_q];

  // ----------------------------------------------------------------------
  // Allocation of the head request
  // ----------------------------------------------------------------------

  // Only the head entry is allocated. A remote request that finds the
  // flit register busy stays allocated in the head entry, which then
  // serves as the skid register of the flit stage.
  logic                head_valid;
  logic                head_fence;
  logic                head_local;
  logic                head_remote;
  logic                resources_free;
  logic                allocate;
  logic                head_allocated_q;
  logic [TXN_BITS-1:0] head_txn_q;

  assign head_valid     = (entry_count_q != 2'd0);
  assign head_fence     = (head.opcode == OP_FENCE);
  assign head_local     = (head.status != STATUS_OK) | head_fence;
  assign head_remote    = ~head_local;
  assign resources_free = head_local ? ~(head_fence & table_write_count) : table_free_valid;
  assign allocate       = head_valid & ~head_allocated_q & rob_free & resources_free;

  // Reorder buffer slot, every request
  assign rob_alloc        = allocate;
  assign rob_alloc_tag    = head.tag;
  assign rob_alloc_done   = head_local;
  assign rob_alloc_status = head.status;

  // Table entry, remote requests only
  assign table_alloc              = allocate & head_remote;
  assign table_alloc_entry.spare  = '0;
  assign table_alloc_entry.tag    = head.tag;
  assign table_alloc_entry.word   = head.addr[WORD_BITS-1:0];
  assign table_alloc_entry.target = head.addr[ADDR_BITS-1 -: CORE_BITS];
  assign table_alloc_entry.opcode = head.opcode;
  assign table_alloc_entry.slot   = rob_free_slot;

  // Failed checks
  assign error_valid  = allocate & (head.status != STATUS_OK);
  assign error_kind   = head.status;
  assign error_opcode = head.opcode;
  assign error_addr   = head.addr;

  // ----------------------------------------------------------------------
  // Crossbar input flit register
  // ----------------------------------------------------------------------

  // The grant arrives late in the cycle. It reaches only the flit clock
  // gate enable and the few control flops below.
  typedef struct packed {
    logic [CORE_BITS-1:0] target;
    logic [3:0]           opcode;
    logic [TXN_BITS-1:0]  txn;
    logic [WORD_BITS-1:0] word;
    logic [MASK_BITS-1:0] mask;
    logic [DATA_BITS-1:0] data;
  } flit_register_t;

  logic           flit_valid_q;
  logic           flit_ready;
  logic           flit_offer;
  logic           flit_load;
  logic           flit_enable;
  logic           flit_clk;
  flit_register_t flit_next;
  flit_register_t flit_q;

  assign flit_ready = ~flit_valid_q | flit_grant;
  assign flit_offer = head_allocated_q | (allocate & head_remote);
  assign flit_load  = flit_ready & flit_offer;
  assign head_leave = flit_load | (allocate & head_local);

  assign flit_next.target = head.addr[ADDR_BITS-1 -: CORE_BITS];
  assign flit_next.opcode = head.opcode;
  assign flit_next.txn    = head_allocated_q ? head_txn_q : table_free_txn;
  assign flit_next.word   = head.addr[WORD_BITS-1:0];
  assign flit_next.mask   = head.mask;
  assign flit_next.data   = head.data;

  assign flit_enable = flit_load;

  dsmem_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (flit_enable),
    .test_enable (test_enable),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_q <= flit_next;
  end

  // The source field is the constant core number and takes no flops
  assign flit_valid  = flit_valid_q;
  assign flit_target = flit_q.target;
  assign flit.opcode = flit_q.opcode;
  assign flit.source = CORE_BITS'(CORE_ID);
  assign flit.txn    = flit_q.txn;
  assign flit.word   = flit_q.word;
  assign flit.mask   = flit_q.mask;
  assign flit.data   = flit_q.data;

  // ----------------------------------------------------------------------
  // Control state
  // ----------------------------------------------------------------------

  always_comb begin
    case ({accept, head_leave})
      2'b10:   entry_count_next = entry_count_q + 2'd1;
      2'b01:   entry_count_next = entry_count_q - 2'd1;
      default: entry_count_next = entry_count_q;
    endcase
  end

  // A fence closes the port from its acceptance until it completes
  assign fence_held_next = (fence_held_q & ~(head_leave & head_fence))
                         | (accept & (req_opcode == OP_FENCE));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q          <= 1'b1;
      entry_count_q    <= '0;
      write_pointer_q  <= 1'b0;
      head_pointer_q   <= 1'b0;
      fence_held_q     <= 1'b0;
      head_allocated_q <= 1'b0;
      head_txn_q       <= '0;
      flit_valid_q     <= 1'b0;
    end else begin
      ready_q          <= (entry_count_next != 2'd2) & ~fence_held_next;
      entry_count_q    <= entry_count_next;
      write_pointer_q  <= write_pointer_q ^ accept;
      head_pointer_q   <= head_pointer_q ^ head_leave;
      fence_held_q     <= fence_held_next;
      head_allocated_q <= flit_offer & ~flit_ready;
      flit_valid_q     <= flit_load | (flit_valid_q & ~flit_grant);
      if (allocate) begin
        head_txn_q <= table_free_txn;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n) table_alloc |-> table_free_valid);
  assert property (@(posedge clk) disable iff (!reset_n) rob_alloc |-> rob_free);
  assert property (@(posedge clk) disable iff (!reset_n) accept |-> (entry_count_q != 2'd2));

endmodule
