// ----------------------------------------------------------------------
// dsmem_cdc_handshake.sv
// Four-phase handshake crossing for a held data word
// ----------------------------------------------------------------------

module dsmem_cdc_handshake #(
  parameter int WIDTH      = 1,
  parameter int RESET_HOLD = 0
) (
  // Source domain
  input  logic             source_clk,
  input  logic             source_reset_n,
  input  logic             source_valid,
  output logic             source_ready,
  input  logic [WIDTH-1:0] source_data,

  // Destination domain
  input  logic             destination_clk,
  input  logic             destination_reset_n,
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_data
);

  logic             request;
  logic [WIDTH-1:0] held_data;
  logic             request_sync;
  logic             request_seen;
  logic             acknowledge_sync;
  logic             capture;

  // ----------------------------------------------------------------------
  // Source side
  // ----------------------------------------------------------------------

  dsmem_sync #(
    .WIDTH    (1)
  ) u_acknowledge_sync (
    .clk      (source_clk),
    .reset_n  (source_reset_n),
    .data_in  (request_sync),
    .data_out (acknowledge_sync)
  );

  // Idle once the previous transfer has finished both phases
  // A reset of the source side alone can cut off a request that the
  // destination is still capturing. New data waits RESET_HOLD cycles, long
  // enough for the destination to see the request low.
  logic hold_done;

  if (RESET_HOLD > 0) begin : g_hold
    logic [$clog2(RESET_HOLD+1)-1:0] hold_count;

    always_ff @(posedge source_clk) begin
      if (!source_reset_n) begin
        hold_count <= ($clog2(RESET_HOLD+1))'(RESET_HOLD);
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 1'b1;
      end
    end

    assign hold_done = hold_count == '0;
  end else begin : g_no_hold
    assign hold_done = 1'b1;
  end

  assign source_ready = ~request & ~acknowledge_sync & hold_done;

  // The request clears as the source reset asserts, not on the next source
  // edge. A destination that leaves its own reset within that edge would
  // otherwise capture the word held from before the source reset.
  always_ff @(posedge source_clk or negedge source_reset_n) begin
    if (!source_reset_n) begin
      request <= 1'b0;
    end else if (source_valid && source_ready) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // held_data has no reset. A source reset can assert while the destination
  // still sees the request and is about to capture, so clearing the word then
  // would change it under the capture. The destination takes it only in the
  // first cycle in which it sees the request.
  always_ff @(posedge source_clk) begin
    if (source_valid && source_ready) begin
      held_data <= source_data;
    end
  end

  // ----------------------------------------------------------------------
  // Destination side
  // ----------------------------------------------------------------------

  dsmem_sync #(
    .WIDTH    (1)
  ) u_request_sync (
    .clk      (destination_clk),
    .reset_n  (destination_reset_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The synchronized request is the acknowledge. held_data stays stable
  // until the acknowledge has fallen again, which is after the capture.
  assign capture = request_sync & ~request_seen;

  always_ff @(posedge destination_clk) begin
    if (!destination_reset_n) begin
      request_seen      <= 1'b0;
      destination_valid <= 1'b0;
      destination_data  <= '0;
    end else begin
      request_seen      <= request_sync;
      destination_valid <= capture;
      if (capture) begin
        destination_data <= held_data;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // New data is held only while the destination sees no request, so that
  // no capture can be under way
  assert property (@(posedge source_clk) disable iff (!source_reset_n)
    (source_valid && source_ready) |-> !request_sync);

endmodule
