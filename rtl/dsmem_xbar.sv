// ----------------------------------------------------------------------
// dsmem_xbar.sv
// 8x8 single-flit crossbar with round-robin arbiters
// ----------------------------------------------------------------------

module dsmem_xbar
  import dsmem_pkg::*;
#(
  parameter int WIDTH   = REQUEST_FLIT_BITS,
  parameter int CREDITS = 4
) (
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             test_enable,

  // Inputs
  input  logic [NUM_CORES-1:0]             in_valid,
  input  logic [NUM_CORES-1:0][CORE_BITS-1:0] in_dest,
  input  logic [NUM_CORES-1:0][WIDTH-1:0]  in_flit,
  output logic [NUM_CORES-1:0]             in_grant,

  // Outputs
  output logic [NUM_CORES-1:0]             out_valid,
  output logic [NUM_CORES-1:0][WIDTH-1:0]  out_flit_inverted,
  // Credits are not used when CREDITS is 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_CORES-1:0]             out_credit
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic [NUM_CORES-1:0]                 credit_available;
  logic [NUM_CORES-1:0][NUM_CORES-1:0]  request;
  logic [NUM_CORES-1:0][NUM_CORES-1:0]  grant;

  // ----------------------------------------------------------------------
  // Request lines, indexed [output][input]
  // ----------------------------------------------------------------------

  always_comb begin
    for (int o = 0; o < NUM_CORES; o++) begin
      for (int i = 0; i < NUM_CORES; i++) begin
        request[o][i] = in_valid[i] & (in_dest[i] == CORE_BITS'(o));
      end
    end
  end

  // ----------------------------------------------------------------------
  // Arbiters, one per output, placed together at the die centre
  // ----------------------------------------------------------------------

  // An output without a credit grants nothing, which is the same as
  // dropping every request line to it.
  for (genvar o = 0; o < NUM_CORES; o++) begin : g_arbiter
    dsmem_rr_arbiter #(
      .COUNT   (NUM_CORES)
    ) u_arbiter (
      .clk     (clk),
      .reset_n (reset_n),
      .enable  (credit_available[o]),
      .request (request[o]),
      .grant   (grant[o])
    );
  end

  // Grant return
  always_comb begin
    for (int i = 0; i < NUM_CORES; i++) begin
      in_grant[i] = 1'b0;
      for (int o = 0; o < NUM_CORES; o++) begin
        in_grant[i] = in_grant[i] | grant[o][i];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Credits per output
  // ----------------------------------------------------------------------

  if (CREDITS > 0) begin : g_credit
    for (genvar o = 0; o < NUM_CORES; o++) begin : g_output
      logic               spend;
      logic [CREDITS-1:0] count;

      // The count is a thermometer code, so that the late grant only
      // selects between shifted copies.
      assign spend               = |grant[o];
      assign credit_available[o] = count[0];

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          count <= '1;
        end else if (spend && !out_credit[o]) begin
          count <= count >> 1;
        end else if (!spend && out_credit[o]) begin
          count <= (count << 1) | CREDITS'(1);
        end
      end
    end
  end else begin : g_no_credit
    assign credit_available = '1;
  end

  // ----------------------------------------------------------------------
  // Output multiplexers and registers, placed in the output slices
  // ----------------------------------------------------------------------

  for (genvar o = 0; o < NUM_CORES; o++) begin : g_output
    logic             load;
    logic             flit_clk;
    logic [WIDTH-1:0] selected;
    logic [WIDTH-1:0] flit_q;

    assign load = |grant[o];

    // One-hot AND-OR multiplexer
    always_comb begin
      selected = '0;
      for (int i = 0; i < NUM_CORES; i++) begin
        selected = selected | (in_flit[i] & {WIDTH{grant[o][i]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        out_valid[o] <= 1'b0;
      end else begin
        out_valid[o] <= load;
      end
    end

    dsmem_clock_gate u_flit_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (flit_clk)
    );

    always_ff @(posedge flit_clk) begin
      flit_q <= selected;
    end

    // The flop's own inverted output leaves the crossbar, and the receiver
    // stores it as it comes or inverts it where it decodes a field.
    assign out_flit_inverted[o] = ~flit_q;
  end

endmodule
