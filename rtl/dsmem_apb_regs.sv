// ----------------------------------------------------------------------
// dsmem_apb_regs.sv
// APB register file in the pclk domain
// ----------------------------------------------------------------------

module dsmem_apb_regs
  import dsmem_pkg::*;
#(
  parameter int ATOMIC_LANES = 2
) (
  input  logic                 pclk,
  input  logic                 reset_n,

  // APB
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  input  logic [3:0]           apb_pstrb,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // Membership to the core domain
  output logic                 membership_valid,
  output logic [NUM_CORES-1:0] membership,
  input  logic                 membership_ready,

  // Errors from the core domain
  input  logic                 error_valid,
  input  logic [50:0]          error_data
);

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_MEMBERSHIP   = 12'h004;
  localparam logic [11:0] ADDR_ERROR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR_LOG    = 12'h00C;
  localparam logic [11:0] ADDR_CONFIG       = 12'h010;

  localparam logic [31:0] ID_VALUE          = 32'h4453_4D01;
  localparam logic [31:0] CONFIG_VALUE      = {24'd0, 4'(NUM_CORES - 1), 1'b0, 3'(ATOMIC_LANES)};

  logic        write;
  logic        mapped;
  logic [31:0] read_value;

  logic [23:0] error_status;
  logic        log_valid;
  logic [1:0]  log_kind;
  logic [2:0]  log_core;
  logic [3:0]  log_opcode;
  logic [16:0] log_addr;

  logic [23:0] status_clear;
  logic        log_clear;
  logic        log_take;
  logic        membership_write;
  logic        membership_pending;
  logic        membership_sent;

  // ----------------------------------------------------------------------
  // Bus timing
  // ----------------------------------------------------------------------

  // The read data and the error flag are registered in every selected
  // cycle, also during a reset, so that the access cycle that follows the
  // release already has them. The registers read during a reset hold their
  // reset values. Writes take effect on the completing edge.
  assign write = apb_psel & apb_penable & apb_pwrite;

  always_comb begin
    mapped     = 1'b1;
    read_value = '0;
    case (apb_paddr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_MEMBERSHIP:   read_value = {membership_valid, membership_pending, 22'd0, membership};
      ADDR_ERROR_STATUS: read_value = {8'd0, error_status};
      ADDR_ERROR_LOG:    read_value = {log_valid, 1'b0, log_kind, 1'b0, log_core, log_opcode, 3'd0, log_addr};
      ADDR_CONFIG:       read_value = CONFIG_VALUE;
      default:           mapped     = 1'b0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (apb_psel) begin
      apb_prdata  <= apb_pwrite ? '0 : read_value;
      apb_pslverr <= ~mapped;
    end else if (!reset_n) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end
  end

  // The synchronizer output is the ready, so the port closes as soon as
  // preset_n falls and opens two edges after it rises
  assign apb_pready = reset_n;

  // ----------------------------------------------------------------------
  // MEMBERSHIP
  // ----------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      membership_valid <= 1'b0;
      membership       <= '0;
    end else if (membership_write) begin
      membership_valid <= 1'b1;
      membership       <= apb_pwdata[NUM_CORES-1:0];
    end
  end

  assign membership_write = write && (apb_paddr == ADDR_MEMBERSHIP) && apb_pstrb[0];

  // PENDING: a transfer that starts after the write holds the new value,
  // and the core domain has taken it when that transfer's acknowledge has
  // returned. A transfer starting on the writing edge holds the old value.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      membership_pending <= 1'b0;
      membership_sent    <= 1'b0;
    end else if (membership_write) begin
      membership_pending <= 1'b1;
      membership_sent    <= 1'b0;
    end else if (membership_ready) begin
      membership_pending <= membership_pending & ~membership_sent;
      membership_sent    <= membership_pending & ~membership_sent;
    end
  end

  // ----------------------------------------------------------------------
  // ERROR_STATUS and ERROR_LOG
  // ----------------------------------------------------------------------

  always_comb begin
    status_clear = '0;
    if (write && (apb_paddr == ADDR_ERROR_STATUS)) begin
      for (int b = 0; b < 3; b++) begin
        status_clear[8*b +: 8] = apb_pwdata[8*b +: 8] & {8{apb_pstrb[b]}};
      end
    end
  end

  assign log_clear = write & (apb_paddr == ADDR_ERROR_LOG) & apb_pstrb[3] & apb_pwdata[31];

  // A record arriving with the clearing write is kept
  assign log_take  = error_valid & error_data[50] & (~log_valid | log_clear);

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      error_status <= '0;
    end else begin
      error_status <= (error_status & ~status_clear) | (error_data[23:0] & {24{error_valid}});
    end
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      log_valid  <= 1'b0;
      log_kind   <= '0;
      log_core   <= '0;
      log_opcode <= '0;
      log_addr   <= '0;
    end else if (log_take) begin
      log_valid  <= 1'b1;
      log_kind   <= error_data[49:48];
      log_core   <= error_data[47:45];
      log_opcode <= error_data[44:41];
      log_addr   <= error_data[40:24];
    end else if (log_clear) begin
      log_valid  <= 1'b0;
    end
  end

endmodule
