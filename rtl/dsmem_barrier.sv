// ----------------------------------------------------------------------
// dsmem_barrier.sv
// Arrival masks and phases of the cluster barriers
// ----------------------------------------------------------------------

module dsmem_barrier
  import dsmem_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   port_open,
  input  logic [NUM_CORES-1:0]                   membership,

  // Barrier port
  input  logic [NUM_CORES-1:0]                   bar_arrive_valid,
  input  logic [NUM_CORES-1:0][BARRIER_BITS-1:0] bar_arrive_id,
  output logic [NUM_CORES-1:0]                   bar_arrive_ready,
  output logic [BARRIERS-1:0]                    bar_phase,

  // Errors to the error log
  output logic [NUM_CORES-1:0]                   error_valid,
  output logic [NUM_CORES-1:0][BARRIER_BITS-1:0] error_id
);

  logic [NUM_CORES-1:0]                   arrive_valid_q;
  logic [NUM_CORES-1:0][BARRIER_BITS-1:0] arrive_id_q;
  logic [BARRIERS-1:0][NUM_CORES-1:0]     mask;
  logic [BARRIERS-1:0][NUM_CORES-1:0]     mask_set;
  logic [BARRIERS-1:0]                    complete;
  logic [BARRIERS-1:0]                    phase;
  logic                                   members_present;

  // Arrivals wait while the port is closed, as requests do
  assign bar_arrive_ready = {NUM_CORES{port_open}};

  // Input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrive_valid_q <= '0;
      arrive_id_q    <= '0;
    end else begin
      arrive_valid_q <= bar_arrive_valid & {NUM_CORES{port_open}};
      arrive_id_q    <= bar_arrive_id;
    end
  end

  // Arrivals of members; a second arrival sets a bit that is already set
  always_comb begin
    for (int b = 0; b < BARRIERS; b++) begin
      for (int n = 0; n < NUM_CORES; n++) begin
        mask_set[b][n] = mask[b][n]
                       | (arrive_valid_q[n] & membership[n] & (arrive_id_q[n] == BARRIER_BITS'(b)));
      end
    end
  end

  // Completion, evaluated in every cycle
  assign members_present = |membership;

  always_comb begin
    for (int b = 0; b < BARRIERS; b++) begin
      complete[b] = members_present & ((mask_set[b] & membership) == membership);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mask  <= '0;
      phase <= '0;
    end else begin
      // Bits of cores outside the membership are dropped, so that an
      // arrival made before a removal never counts after the core returns.
      for (int b = 0; b < BARRIERS; b++) begin
        mask[b] <= complete[b] ? '0 : (mask_set[b] & membership);
      end
      phase <= phase ^ complete;
    end
  end

  assign bar_phase = phase & {BARRIERS{port_open}};

  // Errors: arrival of a non-member, or a second arrival in one phase
  always_comb begin
    for (int n = 0; n < NUM_CORES; n++) begin
      error_valid[n] = arrive_valid_q[n] & (~membership[n] | mask[arrive_id_q[n]][n]);
    end
  end

  assign error_id = arrive_id_q;

endmodule
