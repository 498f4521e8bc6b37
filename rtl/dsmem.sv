// ----------------------------------------------------------------------
// dsmem.sv
// Distributed shared-memory fabric of one cluster
// ----------------------------------------------------------------------

module dsmem
  import dsmem_pkg::*;
#(
  parameter int ATOMIC_LANES = 1
) (
  // Clocks, resets and test
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      pclk,
  input  logic                      preset_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  // Read only by the chains that layout stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // APB
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  input  logic [3:0]                apb_pstrb,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  // Barriers
  input  logic [NUM_CORES-1:0]      bar_arrive_valid,
  input  logic [4*NUM_CORES-1:0]    bar_arrive_id,
  output logic [NUM_CORES-1:0]      bar_arrive_ready,
  output logic [BARRIERS-1:0]       bar_phase,

  // Core 0
  input  logic                      c0_req_valid,
  output logic                      c0_req_ready,
  input  logic [3:0]                c0_req_opcode,
  input  logic [ADDR_BITS-1:0]      c0_req_addr,
  input  logic [MASK_BITS-1:0]      c0_req_mask,
  input  logic [DATA_BITS-1:0]      c0_req_data,
  input  logic [TAG_BITS-1:0]       c0_req_tag,
  output logic                      c0_rsp_valid,
  input  logic                      c0_rsp_ready,
  output logic [1:0]                c0_rsp_status,
  output logic [TAG_BITS-1:0]       c0_rsp_tag,
  output logic [DATA_BITS-1:0]      c0_rsp_data,
  output logic                      c0_smem_rd_valid,
  input  logic                      c0_smem_rd_ready,
  output logic [WORD_BITS-1:0]      c0_smem_rd_addr,
  output logic                      c0_smem_wr_valid,
  input  logic                      c0_smem_wr_ready,
  output logic [WORD_BITS-1:0]      c0_smem_wr_addr,
  output logic [MASK_BITS-1:0]      c0_smem_wr_mask,
  output logic [DATA_BITS-1:0]      c0_smem_wr_data,
  input  logic                      c0_smem_rvalid,
  input  logic [DATA_BITS-1:0]      c0_smem_rdata,

  // Core 1
  input  logic                      c1_req_valid,
  output logic                      c1_req_ready,
  input  logic [3:0]                c1_req_opcode,
  input  logic [ADDR_BITS-1:0]      c1_req_addr,
  input  logic [MASK_BITS-1:0]      c1_req_mask,
  input  logic [DATA_BITS-1:0]      c1_req_data,
  input  logic [TAG_BITS-1:0]       c1_req_tag,
  output logic                      c1_rsp_valid,
  input  logic                      c1_rsp_ready,
  output logic [1:0]                c1_rsp_status,
  output logic [TAG_BITS-1:0]       c1_rsp_tag,
  output logic [DATA_BITS-1:0]      c1_rsp_data,
  output logic                      c1_smem_rd_valid,
  input  logic                      c1_smem_rd_ready,
  output logic [WORD_BITS-1:0]      c1_smem_rd_addr,
  output logic                      c1_smem_wr_valid,
  input  logic                      c1_smem_wr_ready,
  output logic [WORD_BITS-1:0]      c1_smem_wr_addr,
  output logic [MASK_BITS-1:0]      c1_smem_wr_mask,
  output logic [DATA_BITS-1:0]      c1_smem_wr_data,
  input  logic                      c1_smem_rvalid,
  input  logic [DATA_BITS-1:0]      c1_smem_rdata,

  // Core 2
  input  logic                      c2_req_valid,
  output logic                      c2_req_ready,
  input  logic [3:0]                c2_req_opcode,
  input  logic [ADDR_BITS-1:0]      c2_req_addr,
  input  logic [MASK_BITS-1:0]      c2_req_mask,
  input  logic [DATA_BITS-1:0]      c2_req_data,
  input  logic [TAG_BITS-1:0]       c2_req_tag,
  output logic                      c2_rsp_valid,
  input  logic                      c2_rsp_ready,
  output logic [1:0]                c2_rsp_status,
  output logic [TAG_BITS-1:0]       c2_rsp_tag,
  output logic [DATA_BITS-1:0]      c2_rsp_data,
  output logic                      c2_smem_rd_valid,
  input  logic                      c2_smem_rd_ready,
  output logic [WORD_BITS-1:0]      c2_smem_rd_addr,
  output logic                      c2_smem_wr_valid,
  input  logic                      c2_smem_wr_ready,
  output logic [WORD_BITS-1:0]      c2_smem_wr_addr,
  output logic [MASK_BITS-1:0]      c2_smem_wr_mask,
  output logic [DATA_BITS-1:0]      c2_smem_wr_data,
  input  logic                      c2_smem_rvalid,
  input  logic [DATA_BITS-1:0]      c2_smem_rdata,

  // Core 3
  input  logic                      c3_req_valid,
  output logic                      c3_req_ready,
  input  logic [3:0]                c3_req_opcode,
  input  logic [ADDR_BITS-1:0]      c3_req_addr,
  input  logic [MASK_BITS-1:0]      c3_req_mask,
  input  logic [DATA_BITS-1:0]      c3_req_data,
  input  logic [TAG_BITS-1:0]       c3_req_tag,
  output logic                      c3_rsp_valid,
  input  logic                      c3_rsp_ready,
  output logic [1:0]                c3_rsp_status,
  output logic [TAG_BITS-1:0]       c3_rsp_tag,
  output logic [DATA_BITS-1:0]      c3_rsp_data,
  output logic                      c3_smem_rd_valid,
  input  logic                      c3_smem_rd_ready,
  output logic [WORD_BITS-1:0]      c3_smem_rd_addr,
  output logic                      c3_smem_wr_valid,
  input  logic                      c3_smem_wr_ready,
  output logic [WORD_BITS-1:0]      c3_smem_wr_addr,
  output logic [MASK_BITS-1:0]      c3_smem_wr_mask,
  output logic [DATA_BITS-1:0]      c3_smem_wr_data,
  input  logic                      c3_smem_rvalid,
  input  logic [DATA_BITS-1:0]      c3_smem_rdata,

  // Core 4
  input  logic                      c4_req_valid,
  output logic                      c4_req_ready,
  input  logic [3:0]                c4_req_opcode,
  input  logic [ADDR_BITS-1:0]      c4_req_addr,
  input  logic [MASK_BITS-1:0]      c4_req_mask,
  input  logic [DATA_BITS-1:0]      c4_req_data,
  input  logic [TAG_BITS-1:0]       c4_req_tag,
  output logic                      c4_rsp_valid,
  input  logic                      c4_rsp_ready,
  output logic [1:0]                c4_rsp_status,
  output logic [TAG_BITS-1:0]       c4_rsp_tag,
  output logic [DATA_BITS-1:0]      c4_rsp_data,
  output logic                      c4_smem_rd_valid,
  input  logic                      c4_smem_rd_ready,
  output logic [WORD_BITS-1:0]      c4_smem_rd_addr,
  output logic                      c4_smem_wr_valid,
  input  logic                      c4_smem_wr_ready,
  output logic [WORD_BITS-1:0]      c4_smem_wr_addr,
  output logic [MASK_BITS-1:0]      c4_smem_wr_mask,
  output logic [DATA_BITS-1:0]      c4_smem_wr_data,
  input  logic                      c4_smem_rvalid,
  input  logic [DATA_BITS-1:0]      c4_smem_rdata,

  // Core 5
  input  logic                      c5_req_valid,
  output logic                      c5_req_ready,
  input  logic [3:0]                c5_req_opcode,
  input  logic [ADDR_BITS-1:0]      c5_req_addr,
  input  logic [MASK_BITS-1:0]      c5_req_mask,
  input  logic [DATA_BITS-1:0]      c5_req_data,
  input  logic [TAG_BITS-1:0]       c5_req_tag,
  output logic                      c5_rsp_valid,
  input  logic                      c5_rsp_ready,
  output logic [1:0]                c5_rsp_status,
  output logic [TAG_BITS-1:0]       c5_rsp_tag,
  output logic [DATA_BITS-1:0]      c5_rsp_data,
  output logic                      c5_smem_rd_valid,
  input  logic                      c5_smem_rd_ready,
  output logic [WORD_BITS-1:0]      c5_smem_rd_addr,
  output logic                      c5_smem_wr_valid,
  input  logic                      c5_smem_wr_ready,
  output logic [WORD_BITS-1:0]      c5_smem_wr_addr,
  output logic [MASK_BITS-1:0]      c5_smem_wr_mask,
  output logic [DATA_BITS-1:0]      c5_smem_wr_data,
  input  logic                      c5_smem_rvalid,
  input  logic [DATA_BITS-1:0]      c5_smem_rdata,

  // Core 6
  input  logic                      c6_req_valid,
  output logic                      c6_req_ready,
  input  logic [3:0]                c6_req_opcode,
  input  logic [ADDR_BITS-1:0]      c6_req_addr,
  input  logic [MASK_BITS-1:0]      c6_req_mask,
  input  logic [DATA_BITS-1:0]      c6_req_data,
  input  logic [TAG_BITS-1:0]       c6_req_tag,
  output logic                      c6_rsp_valid,
  input  logic                      c6_rsp_ready,
  output logic [1:0]                c6_rsp_status,
  output logic [TAG_BITS-1:0]       c6_rsp_tag,
  output logic [DATA_BITS-1:0]      c6_rsp_data,
  output logic                      c6_smem_rd_valid,
  input  logic                      c6_smem_rd_ready,
  output logic [WORD_BITS-1:0]      c6_smem_rd_addr,
  output logic                      c6_smem_wr_valid,
  input  logic                      c6_smem_wr_ready,
  output logic [WORD_BITS-1:0]      c6_smem_wr_addr,
  output logic [MASK_BITS-1:0]      c6_smem_wr_mask,
  output logic [DATA_BITS-1:0]      c6_smem_wr_data,
  input  logic                      c6_smem_rvalid,
  input  logic [DATA_BITS-1:0]      c6_smem_rdata,

  // Core 7
  input  logic                      c7_req_valid,
  output logic                      c7_req_ready,
  input  logic [3:0]                c7_req_opcode,
  input  logic [ADDR_BITS-1:0]      c7_req_addr,
  input  logic [MASK_BITS-1:0]      c7_req_mask,
  input  logic [DATA_BITS-1:0]      c7_req_data,
  input  logic [TAG_BITS-1:0]       c7_req_tag,
  output logic                      c7_rsp_valid,
  input  logic                      c7_rsp_ready,
  output logic [1:0]                c7_rsp_status,
  output logic [TAG_BITS-1:0]       c7_rsp_tag,
  output logic [DATA_BITS-1:0]      c7_rsp_data,
  output logic                      c7_smem_rd_valid,
  input  logic                      c7_smem_rd_ready,
  output logic [WORD_BITS-1:0]      c7_smem_rd_addr,
  output logic                      c7_smem_wr_valid,
  input  logic                      c7_smem_wr_ready,
  output logic [WORD_BITS-1:0]      c7_smem_wr_addr,
  output logic [MASK_BITS-1:0]      c7_smem_wr_mask,
  output logic [DATA_BITS-1:0]      c7_smem_wr_data,
  input  logic                      c7_smem_rvalid,
  input  logic [DATA_BITS-1:0]      c7_smem_rdata
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic clk_reset_n;
  logic pclk_reset_n;

  dsmem_reset_sync u_clk_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .reset_n       (clk_reset_n)
  );

  dsmem_reset_sync u_pclk_reset (
    .clk           (pclk),
    .async_reset_n (preset_n),
    .test_mode     (test_mode),
    .reset_n       (pclk_reset_n)
  );

  // Driven by the chains that layout stitches
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Core ports as arrays
  // ----------------------------------------------------------------------

  logic [NUM_CORES-1:0]                 req_valid;
  logic [NUM_CORES-1:0]                 req_ready;
  logic [NUM_CORES-1:0][3:0]            req_opcode;
  logic [NUM_CORES-1:0][ADDR_BITS-1:0]  req_addr;
  logic [NUM_CORES-1:0][MASK_BITS-1:0]  req_mask;
  logic [NUM_CORES-1:0][DATA_BITS-1:0]  req_data;
  logic [NUM_CORES-1:0][TAG_BITS-1:0]   req_tag;

  logic [NUM_CORES-1:0]                 rsp_valid;
  logic [NUM_CORES-1:0]                 rsp_ready;
  logic [NUM_CORES-1:0][1:0]            rsp_status;
  logic [NUM_CORES-1:0][TAG_BITS-1:0]   rsp_tag;
  logic [NUM_CORES-1:0][DATA_BITS-1:0]  rsp_data;

  logic [NUM_CORES-1:0]                 smem_rd_valid;
  logic [NUM_CORES-1:0]                 smem_rd_ready;
  logic [NUM_CORES-1:0][WORD_BITS-1:0]  smem_rd_addr;
  logic [NUM_CORES-1:0]                 smem_wr_valid;
  logic [NUM_CORES-1:0]                 smem_wr_ready;
  logic [NUM_CORES-1:0][WORD_BITS-1:0]  smem_wr_addr;
  logic [NUM_CORES-1:0][MASK_BITS-1:0]  smem_wr_mask;
  logic [NUM_CORES-1:0][DATA_BITS-1:0]  smem_wr_data;
  logic [NUM_CORES-1:0]                 smem_rvalid;
  logic [NUM_CORES-1:0][DATA_BITS-1:0]  smem_rdata;

  // Request ports
  assign req_valid  = {c7_req_valid,  c6_req_valid,  c5_req_valid,  c4_req_valid,
                       c3_req_valid,  c2_req_valid,  c1_req_valid,  c0_req_valid};
  assign req_opcode = {c7_req_opcode, c6_req_opcode, c5_req_opcode, c4_req_opcode,
                       c3_req_opcode, c2_req_opcode, c1_req_opcode, c0_req_opcode};
  assign req_addr   = {c7_req_addr,   c6_req_addr,   c5_req_addr,   c4_req_addr,
                       c3_req_addr,   c2_req_addr,   c1_req_addr,   c0_req_addr};
  assign req_mask   = {c7_req_mask,   c6_req_mask,   c5_req_mask,   c4_req_mask,
                       c3_req_mask,   c2_req_mask,   c1_req_mask,   c0_req_mask};
  assign req_data   = {c7_req_data,   c6_req_data,   c5_req_data,   c4_req_data,
                       c3_req_data,   c2_req_data,   c1_req_data,   c0_req_data};
  assign req_tag    = {c7_req_tag,    c6_req_tag,    c5_req_tag,    c4_req_tag,
                       c3_req_tag,    c2_req_tag,    c1_req_tag,    c0_req_tag};

  assign {c7_req_ready, c6_req_ready, c5_req_ready, c4_req_ready,
          c3_req_ready, c2_req_ready, c1_req_ready, c0_req_ready} = req_ready;

  // Response ports
  assign rsp_ready = {c7_rsp_ready, c6_rsp_ready, c5_rsp_ready, c4_rsp_ready,
                      c3_rsp_ready, c2_rsp_ready, c1_rsp_ready, c0_rsp_ready};

  assign {c7_rsp_valid,  c6_rsp_valid,  c5_rsp_valid,  c4_rsp_valid,
          c3_rsp_valid,  c2_rsp_valid,  c1_rsp_valid,  c0_rsp_valid}  = rsp_valid;
  assign {c7_rsp_status, c6_rsp_status, c5_rsp_status, c4_rsp_status,
          c3_rsp_status, c2_rsp_status, c1_rsp_status, c0_rsp_status} = rsp_status;
  assign {c7_rsp_tag,    c6_rsp_tag,    c5_rsp_tag,    c4_rsp_tag,
          c3_rsp_tag,    c2_rsp_tag,    c1_rsp_tag,    c0_rsp_tag}    = rsp_tag;
  assign {c7_rsp_data,   c6_rsp_data,   c5_rsp_data,   c4_rsp_data,
          c3_rsp_data,   c2_rsp_data,   c1_rsp_data,   c0_rsp_data}   = rsp_data;

  // Shared-memory ports
  assign smem_rd_ready = {c7_smem_rd_ready, c6_smem_rd_ready, c5_smem_rd_ready, c4_smem_rd_ready,
                          c3_smem_rd_ready, c2_smem_rd_ready, c1_smem_rd_ready, c0_smem_rd_ready};
  assign smem_wr_ready = {c7_smem_wr_ready, c6_smem_wr_ready, c5_smem_wr_ready, c4_smem_wr_ready,
                          c3_smem_wr_ready, c2_smem_wr_ready, c1_smem_wr_ready, c0_smem_wr_ready};
  assign smem_rvalid   = {c7_smem_rvalid,   c6_smem_rvalid,   c5_smem_rvalid,   c4_smem_rvalid,
                          c3_smem_rvalid,   c2_smem_rvalid,   c1_smem_rvalid,   c0_smem_rvalid};
  assign smem_rdata    = {c7_smem_rdata,    c6_smem_rdata,    c5_smem_rdata,    c4_smem_rdata,
                          c3_smem_rdata,    c2_smem_rdata,    c1_smem_rdata,    c0_smem_rdata};

  assign {c7_smem_rd_valid, c6_smem_rd_valid, c5_smem_rd_valid, c4_smem_rd_valid,
          c3_smem_rd_valid, c2_smem_rd_valid, c1_smem_rd_valid, c0_smem_rd_valid} = smem_rd_valid;
  assign {c7_smem_rd_addr,  c6_smem_rd_addr,  c5_smem_rd_addr,  c4_smem_rd_addr,
          c3_smem_rd_addr,  c2_smem_rd_addr,  c1_smem_rd_addr,  c0_smem_rd_addr}  = smem_rd_addr;
  assign {c7_smem_wr_valid, c6_smem_wr_valid, c5_smem_wr_valid, c4_smem_wr_valid,
          c3_smem_wr_valid, c2_smem_wr_valid, c1_smem_wr_valid, c0_smem_wr_valid} = smem_wr_valid;
  assign {c7_smem_wr_addr,  c6_smem_wr_addr,  c5_smem_wr_addr,  c4_smem_wr_addr,
          c3_smem_wr_addr,  c2_smem_wr_addr,  c1_smem_wr_addr,  c0_smem_wr_addr}  = smem_wr_addr;
  assign {c7_smem_wr_mask,  c6_smem_wr_mask,  c5_smem_wr_mask,  c4_smem_wr_mask,
          c3_smem_wr_mask,  c2_smem_wr_mask,  c1_smem_wr_mask,  c0_smem_wr_mask}  = smem_wr_mask;
  assign {c7_smem_wr_data,  c6_smem_wr_data,  c5_smem_wr_data,  c4_smem_wr_data,
          c3_smem_wr_data,  c2_smem_wr_data,  c1_smem_wr_data,  c0_smem_wr_data}  = smem_wr_data;

  // ----------------------------------------------------------------------
  // Membership in the core domain
  // ----------------------------------------------------------------------

  logic                 apb_membership_valid;
  logic [NUM_CORES-1:0] apb_membership;
  logic                 apb_membership_ready;
  logic                 membership_copy_valid;
  logic [NUM_CORES:0]   membership_copy;
  logic                 membership_valid;
  logic [NUM_CORES-1:0] membership;
  logic                 port_open;

  // The APB domain sends its register continuously. Its ready marks the
  // start and end of each transfer, from which PENDING follows.
  dsmem_cdc_handshake #(
    .WIDTH               (NUM_CORES + 1),
    .RESET_HOLD          (0)
  ) u_membership_cdc (
    .source_clk          (pclk),
    .source_reset_n      (pclk_reset_n),
    .source_valid        (1'b1),
    .source_ready        (apb_membership_ready),
    .source_data         ({apb_membership_valid, apb_membership}),
    .destination_clk     (clk),
    .destination_reset_n (clk_reset_n),
    .destination_valid   (membership_copy_valid),
    .destination_data    (membership_copy)
  );

  // Only copies with VALID set are taken, so an APB reset leaves the last
  // valid membership in place.
  always_ff @(posedge clk) begin
    if (!clk_reset_n) begin
      membership_valid <= 1'b0;
      membership       <= '0;
    end else if (membership_copy_valid && membership_copy[NUM_CORES]) begin
      membership_valid <= 1'b1;
      membership       <= membership_copy[NUM_CORES-1:0];
    end
  end

  assign port_open = clk_reset_n & membership_valid;

  // ----------------------------------------------------------------------
  // Per-core units
  // ----------------------------------------------------------------------

  logic [NUM_CORES-1:0]                 request_flit_valid;
  logic [NUM_CORES-1:0][CORE_BITS-1:0]  request_flit_target;
  request_flit_t [NUM_CORES-1:0]        request_flit;
  logic [NUM_CORES-1:0]                 request_flit_grant;

  logic [NUM_CORES-1:0]                 target_in_valid;
  request_flit_t [NUM_CORES-1:0]        target_in_flit_inverted;
  logic [NUM_CORES-1:0]                 target_in_credit;

  logic [NUM_CORES-1:0]                 response_flit_valid;
  logic [NUM_CORES-1:0][CORE_BITS-1:0]  response_flit_dest;
  response_flit_t [NUM_CORES-1:0]       response_flit;
  logic [NUM_CORES-1:0]                 response_flit_grant;

  logic [NUM_CORES-1:0]                 table_response_valid;
  response_flit_t [NUM_CORES-1:0]       table_response_inverted;

  logic [NUM_CORES-1:0]                 request_error_valid;
  logic [NUM_CORES-1:0][1:0]            request_error_kind;
  logic [NUM_CORES-1:0][3:0]            request_error_opcode;
  logic [NUM_CORES-1:0][ADDR_BITS-1:0]  request_error_addr;

  for (genvar n = 0; n < NUM_CORES; n++) begin : u_core
    logic                 table_free_valid;
    logic [TXN_BITS-1:0]  table_free_txn;
    logic                 table_alloc;
    table_entry_t         table_alloc_entry;
    logic                 table_write_count;
    logic                 rob_free;
    logic [SLOT_BITS-1:0] rob_free_slot;
    logic                 rob_alloc;
    logic [TAG_BITS-1:0]  rob_alloc_tag;
    logic                 rob_alloc_done;
    logic [1:0]           rob_alloc_status;
    logic                 complete_valid;
    logic [SLOT_BITS-1:0] complete_slot;
    logic [1:0]           complete_status;
    logic [DATA_BITS-1:0] complete_data;

    dsmem_req_in #(
      .CORE_ID           (n)
    ) u_req_in (
      .clk               (clk),
      .reset_n           (clk_reset_n),
      .test_enable       (scan_en),
      .port_open         (port_open),
      .membership        (membership),
      .req_valid         (req_valid[n]),
      .req_ready         (req_ready[n]),
      .req_opcode        (req_opcode[n]),
      .req_addr          (req_addr[n]),
      .req_mask          (req_mask[n]),
      .req_data          (req_data[n]),
      .req_tag           (req_tag[n]),
      .table_free_valid  (table_free_valid),
      .table_free_txn    (table_free_txn),
      .table_alloc       (table_alloc),
      .table_alloc_entry (table_alloc_entry),
      .table_write_count (table_write_count),
      .rob_free          (rob_free),
      .rob_free_slot     (rob_free_slot),
      .rob_alloc         (rob_alloc),
      .rob_alloc_tag     (rob_alloc_tag),
      .rob_alloc_done    (rob_alloc_done),
      .rob_alloc_status  (rob_alloc_status),
      .flit_valid        (request_flit_valid[n]),
      .flit_target       (request_flit_target[n]),
      .flit              (request_flit[n]),
      .flit_grant        (request_flit_grant[n]),
      .error_valid       (request_error_valid[n]),
      .error_kind        (request_error_kind[n]),
      .error_opcode      (request_error_opcode[n]),
      .error_addr        (request_error_addr[n])
    );

    dsmem_reqtab u_reqtab (
      .clk                 (clk),
      .reset_n             (clk_reset_n),
      .test_enable         (scan_en),
      .free_valid          (table_free_valid),
      .free_txn            (table_free_txn),
      .alloc               (table_alloc),
      .alloc_entry         (table_alloc_entry),
      .write_count_nonzero (table_write_count),
      .response_valid      (table_response_valid[n]),
      .response_inverted   (table_response_inverted[n]),
      .complete_valid      (complete_valid),
      .complete_slot       (complete_slot),
      .complete_status     (complete_status),
      .complete_data       (complete_data)
    );

    dsmem_rob u_rob (
      .clk             (clk),
      .reset_n         (clk_reset_n),
      .test_enable     (scan_en),
      .port_open       (port_open),
      .free            (rob_free),
      .free_slot       (rob_free_slot),
      .alloc           (rob_alloc),
      .alloc_tag       (rob_alloc_tag),
      .alloc_done      (rob_alloc_done),
      .alloc_status    (rob_alloc_status),
      .complete_valid  (complete_valid),
      .complete_slot   (complete_slot),
      .complete_status (complete_status),
      .complete_data   (complete_data),
      .rsp_valid       (rsp_valid[n]),
      .rsp_ready       (rsp_ready[n]),
      .rsp_status      (rsp_status[n]),
      .rsp_tag         (rsp_tag[n]),
      .rsp_data        (rsp_data[n])
    );

    dsmem_target #(
      .ATOMIC_LANES  (ATOMIC_LANES)
    ) u_target (
      .clk           (clk),
      .reset_n       (clk_reset_n),
      .test_enable   (scan_en),
      .port_open     (port_open),
      .in_valid      (target_in_valid[n]),
      .in_flit_inverted (target_in_flit_inverted[n]),
      .in_credit     (target_in_credit[n]),
      .smem_rd_valid (smem_rd_valid[n]),
      .smem_rd_ready (smem_rd_ready[n]),
      .smem_rd_addr  (smem_rd_addr[n]),
      .smem_wr_valid (smem_wr_valid[n]),
      .smem_wr_ready (smem_wr_ready[n]),
      .smem_wr_addr  (smem_wr_addr[n]),
      .smem_wr_mask  (smem_wr_mask[n]),
      .smem_wr_data  (smem_wr_data[n]),
      .smem_rvalid   (smem_rvalid[n]),
      .smem_rdata    (smem_rdata[n]),
      .out_valid     (response_flit_valid[n]),
      .out_dest      (response_flit_dest[n]),
      .out_flit      (response_flit[n]),
      .out_grant     (response_flit_grant[n])
    );
  end

  // ----------------------------------------------------------------------
  // Crossbars
  // ----------------------------------------------------------------------

  dsmem_xbar #(
    .WIDTH       (REQUEST_FLIT_BITS),
    .CREDITS     (4)
  ) u_request_xbar (
    .clk         (clk),
    .reset_n     (clk_reset_n),
    .test_enable (scan_en),
    .in_valid    (request_flit_valid),
    .in_dest     (request_flit_target),
    .in_flit     (request_flit),
    .in_grant    (request_flit_grant),
    .out_valid   (target_in_valid),
    .out_flit_inverted (target_in_flit_inverted),
    .out_credit  (target_in_credit)
  );

  // Responses always have a table entry and a ROB slot waiting, so the
  // response crossbar needs no credits.
  dsmem_xbar #(
    .WIDTH       (RESPONSE_FLIT_BITS),
    .CREDITS     (0)
  ) u_response_xbar (
    .clk         (clk),
    .reset_n     (clk_reset_n),
    .test_enable (scan_en),
    .in_valid    (response_flit_valid),
    .in_dest     (response_flit_dest),
    .in_flit     (response_flit),
    .in_grant    (response_flit_grant),
    .out_valid   (table_response_valid),
    .out_flit_inverted (table_response_inverted),
    .out_credit  ('0)
  );

  // ----------------------------------------------------------------------
  // Barriers and errors
  // ----------------------------------------------------------------------

  logic [NUM_CORES-1:0]                   barrier_error_valid;
  logic [NUM_CORES-1:0][BARRIER_BITS-1:0] barrier_error_id;
  logic                                   error_transfer_valid;
  logic                                   error_transfer_ready;
  logic [50:0]                            error_transfer_data;
  logic                                   apb_error_valid;
  logic [50:0]                            apb_error_data;

  dsmem_barrier u_barrier (
    .clk              (clk),
    .reset_n          (clk_reset_n),
    .port_open        (port_open),
    .membership       (membership),
    .bar_arrive_valid (bar_arrive_valid),
    .bar_arrive_id    (bar_arrive_id),
    .bar_arrive_ready (bar_arrive_ready),
    .bar_phase        (bar_phase),
    .error_valid      (barrier_error_valid),
    .error_id         (barrier_error_id)
  );

  dsmem_error_log u_error_log (
    .clk                  (clk),
    .reset_n              (clk_reset_n),
    .test_enable          (scan_en),
    .request_error_valid  (request_error_valid),
    .request_error_kind   (request_error_kind),
    .request_error_opcode (request_error_opcode),
    .request_error_addr   (request_error_addr),
    .barrier_error_valid  (barrier_error_valid),
    .barrier_error_id     (barrier_error_id),
    .transfer_valid       (error_transfer_valid),
    .transfer_ready       (error_transfer_ready),
    .transfer_data        (error_transfer_data)
  );

  // After a core-domain reset no new record enters for 64 cycles, so that
  // a request cut off by the reset has left the pclk side before new data
  // is held.
  dsmem_cdc_handshake #(
    .WIDTH               (51),
    .RESET_HOLD          (64)
  ) u_error_cdc (
    .source_clk          (clk),
    .source_reset_n      (clk_reset_n),
    .source_valid        (error_transfer_valid),
    .source_ready        (error_transfer_ready),
    .source_data         (error_transfer_data),
    .destination_clk     (pclk),
    .destination_reset_n (pclk_reset_n),
    .destination_valid   (apb_error_valid),
    .destination_data    (apb_error_data)
  );

  // ----------------------------------------------------------------------
  // APB registers
  // ----------------------------------------------------------------------

  dsmem_apb_regs #(
    .ATOMIC_LANES     (ATOMIC_LANES)
  ) u_apb (
    .pclk             (pclk),
    .reset_n          (pclk_reset_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .membership_valid (apb_membership_valid),
    .membership       (apb_membership),
    .membership_ready (apb_membership_ready),
    .error_valid      (apb_error_valid),
    .error_data       (apb_error_data)
  );

endmodule
