// ----------------------------------------------------------------------
// dsmem_error_log.sv
// Sticky error bits and first error record
// ----------------------------------------------------------------------

module dsmem_error_log
  import dsmem_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   test_enable,

  // Request stage errors
  input  logic [NUM_CORES-1:0]                   request_error_valid,
  input  logic [NUM_CORES-1:0][1:0]              request_error_kind,
  input  logic [NUM_CORES-1:0][3:0]              request_error_opcode,
  input  logic [NUM_CORES-1:0][ADDR_BITS-1:0]    request_error_addr,

  // Barrier errors
  input  logic [NUM_CORES-1:0]                   barrier_error_valid,
  input  logic [NUM_CORES-1:0][BARRIER_BITS-1:0] barrier_error_id,

  // Transfer to the APB domain
  output logic                                   transfer_valid,
  input  logic                                   transfer_ready,
  output logic [50:0]                            transfer_data
);

  localparam logic [1:0] KIND_MEMBER  = 2'd1;
  localparam logic [1:0] KIND_OPCODE  = 2'd2;
  localparam logic [1:0] KIND_BARRIER = 2'd3;

  logic [NUM_CORES-1:0]                   request_valid_q;
  logic [NUM_CORES-1:0][1:0]              request_kind_q;
  logic [NUM_CORES-1:0][3:0]              request_opcode_q;
  logic [NUM_CORES-1:0][ADDR_BITS-1:0]    request_addr_q;
  logic [NUM_CORES-1:0]                   barrier_valid_q;
  logic [NUM_CORES-1:0][BARRIER_BITS-1:0] barrier_id_q;
  logic                                   detail_clk;

  logic [NUM_CORES-1:0]                   member_error;
  logic [NUM_CORES-1:0]                   opcode_error;
  logic [3*NUM_CORES-1:0]                 status_new;
  logic [3*NUM_CORES-1:0]                 status;

  logic                                   record_new_valid;
  logic [1:0]                             record_new_kind;
  logic [CORE_BITS-1:0]                   record_new_core;
  logic [3:0]                             record_new_opcode;
  logic [ADDR_BITS-1:0]                   record_new_addr;
  logic                                   record_valid;
  logic [1:0]                             record_kind;
  logic [CORE_BITS-1:0]                   record_core;
  logic [3:0]                             record_opcode;
  logic [ADDR_BITS-1:0]                   record_addr;
  logic                                   handover;

  // ----------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------

  // The error details come from all eight slices, so they are registered
  // here before the record is chosen.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid_q <= '0;
      barrier_valid_q <= '0;
      barrier_id_q    <= '0;
    end else begin
      request_valid_q <= request_error_valid;
      barrier_valid_q <= barrier_error_valid;
      barrier_id_q    <= barrier_error_id;
    end
  end

  dsmem_clock_gate u_detail_gate (
    .clk         (clk),
    .enable      ((|request_error_valid) | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (detail_clk)
  );

  always_ff @(posedge detail_clk) begin
    if (!reset_n) begin
      request_kind_q   <= '0;
      request_opcode_q <= '0;
      request_addr_q   <= '0;
    end else begin
      request_kind_q   <= request_error_kind;
      request_opcode_q <= request_error_opcode;
      request_addr_q   <= request_error_addr;
    end
  end

  // ----------------------------------------------------------------------
  // New errors of this cycle
  // ----------------------------------------------------------------------

  always_comb begin
    for (int n = 0; n < NUM_CORES; n++) begin
      member_error[n] = request_valid_q[n] & (request_kind_q[n] == KIND_MEMBER);
      opcode_error[n] = request_valid_q[n] & (request_kind_q[n] == KIND_OPCODE);
    end
  end

  assign status_new = {barrier_valid_q, opcode_error, member_error};

  // First error: lowest requesting core, then lowest arriving core
  always_comb begin
    record_new_valid  = 1'b0;
    record_new_kind   = '0;
    record_new_core   = '0;
    record_new_opcode = '0;
    record_new_addr   = '0;
    for (int n = NUM_CORES - 1; n >= 0; n--) begin
      if (barrier_valid_q[n]) begin
        record_new_valid  = 1'b1;
        record_new_kind   = KIND_BARRIER;
        record_new_core   = CORE_BITS'(n);
        record_new_opcode = '0;
        record_new_addr   = ADDR_BITS'(barrier_id_q[n]);
      end
    end
    for (int n = NUM_CORES - 1; n >= 0; n--) begin
      if (request_valid_q[n]) begin
        record_new_valid  = 1'b1;
        record_new_kind   = request_kind_q[n];
        record_new_core   = CORE_BITS'(n);
        record_new_opcode = request_opcode_q[n];
        record_new_addr   = request_addr_q[n];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Collected errors, cleared when handed to the crossing
  // ----------------------------------------------------------------------

  assign transfer_valid = |status;
  assign handover       = transfer_valid & transfer_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status <= '0;
    end else if (handover) begin
      status <= status_new;
    end else begin
      status <= status | status_new;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid  <= 1'b0;
      record_kind   <= '0;
      record_core   <= '0;
      record_opcode <= '0;
      record_addr   <= '0;
    end else if (handover || !record_valid) begin
      record_valid  <= record_new_valid;
      record_kind   <= record_new_kind;
      record_core   <= record_new_core;
      record_opcode <= record_new_opcode;
      record_addr   <= record_new_addr;
    end
  end

  assign transfer_data = {record_valid, record_kind, record_core, record_opcode, record_addr, status};

endmodule
