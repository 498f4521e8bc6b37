// ----------------------------------------------------------------------
// dsmem_pkg.sv
// Shared sizes, opcodes and flit formats
// ----------------------------------------------------------------------

package dsmem_pkg;

  // Sizes
  localparam int NUM_CORES   = 8;
  localparam int CORE_BITS   = 3;
  localparam int WORD_BITS   = 14;
  localparam int ADDR_BITS   = CORE_BITS + WORD_BITS;
  localparam int DATA_BITS   = 128;
  localparam int MASK_BITS   = 16;
  localparam int LANE_COUNT  = 4;
  localparam int TAG_BITS    = 8;
  localparam int TXN_BITS    = 5;
  localparam int TXN_COUNT   = 32;
  localparam int SLOT_BITS   = 6;
  localparam int SLOT_COUNT  = 64;
  localparam int BARRIERS    = 16;
  localparam int BARRIER_BITS = 4;
  localparam int SCAN_CHAINS = 44;

  // Opcodes
  localparam logic [3:0] OP_READ  = 4'h0;
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_FENCE = 4'h2;
  localparam logic [3:0] OP_SWAP  = 4'h4;
  localparam logic [3:0] OP_CAS   = 4'h5;
  localparam logic [3:0] OP_ADD   = 4'h8;
  localparam logic [3:0] OP_AND   = 4'h9;
  localparam logic [3:0] OP_OR    = 4'hA;
  localparam logic [3:0] OP_XOR   = 4'hB;
  localparam logic [3:0] OP_MIN   = 4'hC;
  localparam logic [3:0] OP_MAX   = 4'hD;
  localparam logic [3:0] OP_MINU  = 4'hE;
  localparam logic [3:0] OP_MAXU  = 4'hF;

  // Response status
  localparam logic [1:0] STATUS_OK     = 2'd0;
  localparam logic [1:0] STATUS_MEMBER = 2'd1;
  localparam logic [1:0] STATUS_OPCODE = 2'd2;

  // Request flit, 170 bits
  typedef struct packed {
    logic [3:0]           opcode;
    logic [CORE_BITS-1:0] source;
    logic [TXN_BITS-1:0]  txn;
    logic [WORD_BITS-1:0] word;
    logic [MASK_BITS-1:0] mask;
    logic [DATA_BITS-1:0] data;
  } request_flit_t;

  // Response flit, 135 bits plus the destination core that steers it
  typedef struct packed {
    logic [TXN_BITS-1:0]  txn;
    logic [1:0]           status;
    logic [DATA_BITS-1:0] data;
  } response_flit_t;

  localparam int REQUEST_FLIT_BITS  = $bits(request_flit_t);
  localparam int RESPONSE_FLIT_BITS = $bits(response_flit_t);

  // Request table entry, 46 bits in the 32x46 macro
  typedef struct packed {
    logic [10:0]          spare;
    logic [TAG_BITS-1:0]  tag;
    logic [WORD_BITS-1:0] word;
    logic [CORE_BITS-1:0] target;
    logic [3:0]           opcode;
    logic [SLOT_BITS-1:0] slot;
  } table_entry_t;

  function automatic logic is_atomic(input logic [3:0] opcode);
    return opcode[3] | (opcode == OP_SWAP) | (opcode == OP_CAS);
  endfunction

  function automatic logic is_known(input logic [3:0] opcode);
    return (opcode == OP_READ) | (opcode == OP_WRITE) | (opcode == OP_FENCE) | is_atomic(opcode);
  endfunction

endpackage
