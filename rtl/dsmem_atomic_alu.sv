// ----------------------------------------------------------------------
// dsmem_atomic_alu.sv
// Atomic lanes of one target port
// ----------------------------------------------------------------------

module dsmem_atomic_alu
  import dsmem_pkg::*;
#(
  parameter int ATOMIC_LANES = 2
) (
  input  logic [3:0]            opcode,
  input  logic [LANE_COUNT-1:0] lanes,
  input  logic [LANE_COUNT-1:0] pass_lanes,
  input  logic                  use_result,
  input  logic [DATA_BITS-1:0]  read_data,
  input  logic [DATA_BITS-1:0]  result_data,
  input  logic [DATA_BITS-1:0]  operand,
  output logic [DATA_BITS-1:0]  result,
  output logic [DATA_BITS-1:0]  old_data
);

  localparam int GROUPS = (LANE_COUNT + ATOMIC_LANES - 1) / ATOMIC_LANES;

  logic [DATA_BITS-1:0] base;
  logic [GROUPS-1:0]    group_select;
  logic [31:0]          lane_old     [ATOMIC_LANES];
  logic [31:0]          lane_operand [ATOMIC_LANES];
  logic [31:0]          lane_compare [ATOMIC_LANES];
  logic [31:0]          lane_new     [ATOMIC_LANES];

  // Old word: the write data register for a forwarded atomic or a later pass
  assign base = use_result ? result_data : read_data;

  // Lane group of this pass
  always_comb begin
    group_select = '0;
    for (int k = 0; k < LANE_COUNT; k++) begin
      if (pass_lanes[k]) begin
        group_select[k / ATOMIC_LANES] = 1'b1;
      end
    end
  end

  // Lane inputs
  always_comb begin
    for (int j = 0; j < ATOMIC_LANES; j++) begin
      lane_old[j]     = '0;
      lane_operand[j] = '0;
      lane_compare[j] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (g * ATOMIC_LANES + j < LANE_COUNT && group_select[g]) begin
          lane_old[j]     = lane_old[j] | base[32 * (g * ATOMIC_LANES + j) +: 32];
          lane_operand[j] = lane_operand[j] | operand[32 * (g * ATOMIC_LANES + j) +: 32];
          lane_compare[j] = lane_compare[j] | operand[32 * ((g * ATOMIC_LANES + j) ^ 1) +: 32];
        end
      end
    end
  end

  // Lane operations
  for (genvar j = 0; j < ATOMIC_LANES; j++) begin : g_lane
    logic        signed_order;
    logic        less;
    logic [31:0] sum;

    // Flipping both sign bits turns the signed order into the unsigned one
    assign signed_order = (opcode == OP_MIN) || (opcode == OP_MAX);
    assign less         = {lane_old[j][31] ^ signed_order, lane_old[j][30:0]}
                        < {lane_operand[j][31] ^ signed_order, lane_operand[j][30:0]};
    assign sum          = lane_old[j] + lane_operand[j];

    always_comb begin
      case (opcode)
        OP_SWAP: lane_new[j] = lane_operand[j];
        OP_CAS:  lane_new[j] = (lane_old[j] == lane_compare[j]) ? lane_operand[j] : lane_old[j];
        OP_ADD:  lane_new[j] = sum;
        OP_AND:  lane_new[j] = lane_old[j] & lane_operand[j];
        OP_OR:   lane_new[j] = lane_old[j] | lane_operand[j];
        OP_XOR:  lane_new[j] = lane_old[j] ^ lane_operand[j];
        OP_MIN:  lane_new[j] = less ? lane_old[j] : lane_operand[j];
        OP_MAX:  lane_new[j] = less ? lane_operand[j] : lane_old[j];
        OP_MINU: lane_new[j] = less ? lane_old[j] : lane_operand[j];
        OP_MAXU: lane_new[j] = less ? lane_operand[j] : lane_old[j];
        default: lane_new[j] = lane_old[j];
      endcase
    end
  end

  // Merge into the word and old values for the response
  always_comb begin
    for (int k = 0; k < LANE_COUNT; k++) begin
      result[32 * k +: 32]   = pass_lanes[k] ? lane_new[k % ATOMIC_LANES] : base[32 * k +: 32];
      old_data[32 * k +: 32] = lanes[k] ? base[32 * k +: 32] : 32'd0;
    end
  end

endmodule
