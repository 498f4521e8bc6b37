// ----------------------------------------------------------------------
// dsmem_rr_arbiter.sv
// Round-robin arbiter with a one-hot pointer
// ----------------------------------------------------------------------

module dsmem_rr_arbiter #(
  parameter int COUNT = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             enable,
  input  logic [COUNT-1:0] request,
  output logic [COUNT-1:0] grant
);

  logic [COUNT-1:0]            first;
  logic [COUNT-1:0][COUNT-1:0] beats;
  logic [COUNT-1:0]            blocked;

  // Priority order from the pointer
  // Input i wins over input j when the pointer lies in the cyclic range
  // j+1 to i. The order comes from registers only, so it is settled long
  // before the request lines arrive from the input slices.
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      for (int j = 0; j < COUNT; j++) begin
        beats[i][j] = 1'b0;
        for (int k = 1; k < COUNT; k++) begin
          if ((i != j) && (k <= (i - j + COUNT) % COUNT)) begin
            beats[i][j] = beats[i][j] | first[(j + k) % COUNT];
          end
        end
      end
    end
  end

  // Grant
  always_comb begin
    for (int j = 0; j < COUNT; j++) begin
      blocked[j] = 1'b0;
      for (int i = 0; i < COUNT; i++) begin
        blocked[j] = blocked[j] | (request[i] & beats[i][j]);
      end
    end
  end

  // The enable applies to every request alike, so it is taken last
  assign grant = request & ~blocked & {COUNT{enable}};

  // Pointer moves past the granted input
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first <= COUNT'(1);
    end else if (|grant) begin
      first <= {grant[COUNT-2:0], grant[COUNT-1]};
    end
  end

endmodule
