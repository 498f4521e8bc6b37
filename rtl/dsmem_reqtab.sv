// ----------------------------------------------------------------------
// dsmem_reqtab.sv
// Request table, free list and response lookup
// ----------------------------------------------------------------------

module dsmem_reqtab
  import dsmem_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,

  // Allocation
  output logic                 free_valid,
  output logic [TXN_BITS-1:0]  free_txn,
  input  logic                 alloc,
  input  table_entry_t         alloc_entry,
  output logic                 write_count_nonzero,

  // Response lookup
  input  logic                 response_valid,
  input  response_flit_t       response_inverted,

  // Completion to the reorder buffer
  output logic                 complete_valid,
  output logic [SLOT_BITS-1:0] complete_slot,
  output logic [1:0]           complete_status,
  output logic [DATA_BITS-1:0] complete_data
);

  localparam int ENTRY_BITS = $bits(table_entry_t);
  localparam int COUNT_BITS = $clog2(TXN_COUNT + 1);

  response_flit_t response;

  assign response = ~response_inverted;

  function automatic logic counts_as_write(input logic [3:0] opcode);
    return (opcode == OP_WRITE) | is_atomic(opcode);
  endfunction

  // ----------------------------------------------------------------------
  // Table macro
  // ----------------------------------------------------------------------

  // The lookup uses the slot and opcode of the entry only
  logic [ENTRY_BITS-1:0] lookup_word;
  /* verilator lint_off UNUSEDSIGNAL */
  table_entry_t          lookup_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  free_valid_q;
  logic [TXN_BITS-1:0]   free_txn_q;

  // The mask is the reset, high whenever an entry can be written, so that
  // the 46 mask pins need no tie cell each
  dsmem_ram_32x46 u_table (
    .clk           (clk),
    .read_enable   (response_valid),
    .read_address  (response.txn),
    .read_data     (lookup_word),
    .write_enable  (alloc),
    .write_address (free_txn_q),
    .write_data    (alloc_entry),
    .write_mask    ({ENTRY_BITS{reset_n}})
  );

  assign lookup_entry = lookup_word;

  // ----------------------------------------------------------------------
  // Free list
  // ----------------------------------------------------------------------

  // The offered entry is held in free_txn_q and is not in spare_q. The
  // next offer is found from spare_q alone, so the late allocation only
  // selects between two registered choices.
  logic [TXN_COUNT-1:0] spare_q;
  logic [TXN_COUNT-1:0] spare_next;
  logic [TXN_BITS-1:0]  candidate;
  logic                 candidate_found;
  logic                 offer_next;
  logic [TXN_COUNT-1:0] taken_onehot;
  logic [TXN_COUNT-1:0] released_onehot;

  // Lowest spare entry
  always_comb begin
    candidate = '0;
    for (int index = TXN_COUNT - 1; index >= 0; index--) begin
      if (spare_q[index]) begin
        candidate = TXN_BITS'(index);
      end
    end
  end

  assign candidate_found = |spare_q;
  assign offer_next      = alloc | ~free_valid_q;
  assign taken_onehot    = (offer_next & candidate_found) ? (TXN_COUNT'(1) << candidate) : '0;
  assign released_onehot = response_valid ? (TXN_COUNT'(1) << response.txn) : '0;
  assign spare_next      = (spare_q & ~taken_onehot) | released_onehot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spare_q      <= {{(TXN_COUNT-1){1'b1}}, 1'b0};
      free_valid_q <= 1'b1;
      free_txn_q   <= '0;
    end else begin
      spare_q <= spare_next;
      if (offer_next) begin
        free_valid_q <= candidate_found;
        free_txn_q   <= candidate;
      end
    end
  end

  assign free_valid = free_valid_q;
  assign free_txn   = free_txn_q;

  // ----------------------------------------------------------------------
  // Completion stage
  // ----------------------------------------------------------------------

  logic                 complete_valid_q;
  logic                 stage_enable;
  logic                 stage_clk;
  logic [1:0]           complete_status_q;
  logic [DATA_BITS-1:0] complete_data_inverted_q;

  assign stage_enable = response_valid;

  dsmem_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // The word is stored inverted, so that the crossbar register's inverted
  // output loads it and its own inverted output drives the macros.
  always_ff @(posedge stage_clk) begin
    complete_status_q        <= response.status;
    complete_data_inverted_q <= response_inverted.data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      complete_valid_q <= 1'b0;
    end else begin
      complete_valid_q <= response_valid;
    end
  end

  assign complete_valid  = complete_valid_q;
  assign complete_slot   = lookup_entry.slot;
  assign complete_status = complete_status_q;
  assign complete_data   = ~complete_data_inverted_q;

  // ----------------------------------------------------------------------
  // Count of outstanding writes and atomics
  // ----------------------------------------------------------------------

  // The count falls in the completion cycle, when the entry's opcode has
  // been read from the macro.
  logic [COUNT_BITS-1:0] write_count_q;
  logic [COUNT_BITS-1:0] write_count_next;
  logic                  write_added;
  logic                  write_removed;

  assign write_added   = alloc & counts_as_write(alloc_entry.opcode);
  assign write_removed = complete_valid_q & counts_as_write(lookup_entry.opcode);

  always_comb begin
    case ({write_added, write_removed})
      2'b10:   write_count_next = write_count_q + COUNT_BITS'(1);
      2'b01:   write_count_next = write_count_q - COUNT_BITS'(1);
      default: write_count_next = write_count_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_count_q <= '0;
    end else begin
      write_count_q <= write_count_next;
    end
  end

  assign write_count_nonzero = (write_count_q != '0);

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n) alloc |-> free_valid_q);
  assert property (@(posedge clk) disable iff (!reset_n) response_valid |-> ~spare_q[response.txn]);
  assert property (@(posedge clk) disable iff (!reset_n) response_valid |-> ~(free_valid_q & (free_txn_q == response.txn)));
  assert property (@(posedge clk) disable iff (!reset_n) write_removed |-> (write_count_q != '0));

endmodule
