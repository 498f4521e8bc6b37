// ----------------------------------------------------------------------
// dsmem_rob.sv
// Reorder buffer and response port of one core
// ----------------------------------------------------------------------

module dsmem_rob
  import dsmem_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,
  input  logic                 port_open,

  // Allocation
  output logic                 free,
  output logic [SLOT_BITS-1:0] free_slot,
  input  logic                 alloc,
  input  logic [TAG_BITS-1:0]  alloc_tag,
  input  logic                 alloc_done,
  input  logic [1:0]           alloc_status,

  // Completion from the request table
  input  logic                 complete_valid,
  input  logic [SLOT_BITS-1:0] complete_slot,
  input  logic [1:0]           complete_status,
  input  logic [DATA_BITS-1:0] complete_data,

  // Response port
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [1:0]           rsp_status,
  output logic [TAG_BITS-1:0]  rsp_tag,
  output logic [DATA_BITS-1:0] rsp_data
);

  localparam int HALF_BITS  = DATA_BITS / 2;
  localparam int COUNT_BITS = SLOT_BITS + 1;

  // Stored status. Code 3 is a local completion with status OK (a fence)
  // and stands for the zero-data flag, so every code but 0 delivers zero
  // data and code 3 is delivered as OK.
  localparam logic [1:0] STORED_OK_ZERO = 2'd3;

  // ----------------------------------------------------------------------
  // Pointers and count
  // ----------------------------------------------------------------------

  logic [SLOT_BITS-1:0]  tail_q;
  logic [SLOT_BITS-1:0]  head_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;
  logic                  free_q;
  logic                  release_head;

  always_comb begin
    case ({alloc, release_head})
      2'b10:   count_next = count_q + COUNT_BITS'(1);
      2'b01:   count_next = count_q - COUNT_BITS'(1);
      default: count_next = count_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_q  <= '0;
      head_q  <= '0;
      count_q <= '0;
      free_q  <= 1'b1;
    end else begin
      tail_q  <= tail_q + SLOT_BITS'(alloc);
      head_q  <= head_q + SLOT_BITS'(release_head);
      count_q <= count_next;
      free_q  <= (count_next != COUNT_BITS'(SLOT_COUNT));
    end
  end

  assign free      = free_q;
  assign free_slot = tail_q;

  // ----------------------------------------------------------------------
  // Slot state
  // ----------------------------------------------------------------------

  logic [1:0]          alloc_stored_status;
  logic [TAG_BITS-1:0] slot_tag [SLOT_COUNT];
  logic [1:0]          slot_status_q [SLOT_COUNT];
  logic [SLOT_COUNT-1:0] slot_done_q;

  assign alloc_stored_status = (alloc_done & (alloc_status == STATUS_OK)) ? STORED_OK_ZERO : alloc_status;

  // One clock gate for the tag and one for status and done in each slot.
  // None of them has a reset: allocation writes all three, and the head
  // slot is read only while the count shows it allocated.
  for (genvar slot = 0; slot < SLOT_COUNT; slot++) begin : g_slot
    logic                alloc_here;
    logic                complete_here;
    logic                tag_clk;
    logic                state_clk;
    logic [TAG_BITS-1:0] tag_q;
    logic [1:0]          status_q;
    logic                done_q;

    assign alloc_here    = alloc & (tail_q == SLOT_BITS'(slot));
    assign complete_here = complete_valid & (complete_slot == SLOT_BITS'(slot));

    dsmem_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (alloc_here),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= alloc_tag;
    end

    // A slot is never allocated and completed in the same cycle
    dsmem_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (alloc_here | complete_here),
      .test_enable (test_enable),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      status_q <= complete_here ? complete_status : alloc_stored_status;
      done_q   <= complete_here | alloc_done;
    end

    assign slot_tag[slot]      = tag_q;
    assign slot_status_q[slot] = status_q;
    assign slot_done_q[slot]   = done_q;
  end

  // ----------------------------------------------------------------------
  // Data macros
  // ----------------------------------------------------------------------

  logic                 read_head;
  logic [HALF_BITS-1:0] low_read_data;
  logic [HALF_BITS-1:0] high_read_data;

  // Every write is of the whole word. The mask is the reset, which is high
  // whenever a write can happen, so that the 128 mask pins need no tie
  // cell each.

  dsmem_ram_64x64 u_data_low (
    .clk           (clk),
    .read_enable   (read_head),
    .read_address  (head_q),
    .read_data     (low_read_data),
    .write_enable  (complete_valid),
    .write_address (complete_slot),
    .write_data    (complete_data[HALF_BITS-1:0]),
    .write_mask    ({HALF_BITS{reset_n}})
  );

  dsmem_ram_64x64 u_data_high (
    .clk           (clk),
    .read_enable   (read_head),
    .read_address  (head_q),
    .read_data     (high_read_data),
    .write_enable  (complete_valid),
    .write_address (complete_slot),
    .write_data    (complete_data[DATA_BITS-1:HALF_BITS]),
    .write_mask    ({HALF_BITS{reset_n}})
  );

  // ----------------------------------------------------------------------
  // Delivery stage
  // ----------------------------------------------------------------------

  // The delivery stage holds the head response for the response register.
  // Its data is the macros' read register, which keeps its value while no
  // read is issued, or the bypass register, which takes a completion for
  // the head slot. A read of a slot written on the same edge would return
  // old data, so that completion must take the bypass.
  logic                 rsp_full_q;
  logic                 transfer;
  logic                 output_take;
  logic                 stage_valid_q;
  logic                 stage_bypass_q;
  logic [TAG_BITS-1:0]  stage_tag_q;
  logic [1:0]           stage_status_q;
  logic                 stage_take;
  logic                 head_present;
  logic                 head_ready;
  logic                 bypass_hit;
  logic                 load_from_bypass;
  logic                 stage_load;
  logic                 bypass_enable;
  logic                 bypass_clk;
  logic [DATA_BITS-1:0] bypass_data_q;
  logic [DATA_BITS-1:0] stage_data;

  assign transfer     = rsp_full_q & port_open & rsp_ready;
  assign output_take  = ~rsp_full_q | transfer;
  assign stage_take   = ~stage_valid_q | output_take;
  assign head_present = (count_q != '0);
  assign head_ready   = head_present & slot_done_q[head_q];
  assign bypass_hit   = head_present & complete_valid & (complete_slot == head_q);

  assign read_head        = stage_take & head_ready;
  assign load_from_bypass = stage_take & bypass_hit;
  assign stage_load       = read_head | load_from_bypass;
  assign release_head     = stage_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid_q  <= 1'b0;
      stage_bypass_q <= 1'b0;
      stage_tag_q    <= '0;
      stage_status_q <= '0;
    end else begin
      stage_valid_q <= stage_load | (stage_valid_q & ~output_take);
      if (stage_load) begin
        stage_bypass_q <= load_from_bypass;
        stage_tag_q    <= slot_tag[head_q];
        stage_status_q <= load_from_bypass ? complete_status : slot_status_q[head_q];
      end
    end
  end

  assign bypass_enable = stage_take & complete_valid;

  dsmem_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (bypass_enable),
    .test_enable (test_enable),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data_q <= complete_data;
  end

  assign stage_data = stage_bypass_q ? bypass_data_q : {high_read_data, low_read_data};

  // ----------------------------------------------------------------------
  // Response register
  // ----------------------------------------------------------------------

  // Tag and data are stored inverted. The kit's scan flops have only an
  // inverted output, which then drives the port without an inverter.
  logic                 rsp_enable;
  logic                 rsp_clk;
  logic [1:0]           rsp_status_q;
  logic [TAG_BITS-1:0]  rsp_tag_inverted_q;
  logic [DATA_BITS-1:0] rsp_data_inverted_q;
  logic                 stage_zero;

  assign stage_zero = (stage_status_q != STATUS_OK);
  assign rsp_enable = (output_take & stage_valid_q) | ~reset_n;

  dsmem_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (rsp_enable),
    .test_enable (test_enable),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    if (!reset_n) begin
      rsp_status_q        <= '0;
      rsp_tag_inverted_q  <= '1;
      rsp_data_inverted_q <= '1;
    end else begin
      rsp_status_q        <= (stage_status_q == STORED_OK_ZERO) ? STATUS_OK : stage_status_q;
      rsp_tag_inverted_q  <= ~stage_tag_q;
      rsp_data_inverted_q <= stage_zero ? '1 : ~stage_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_full_q <= 1'b0;
    end else if (output_take) begin
      rsp_full_q <= stage_valid_q;
    end
  end

  assign rsp_valid  = rsp_full_q & port_open;
  assign rsp_status = rsp_status_q;
  assign rsp_tag    = ~rsp_tag_inverted_q;
  assign rsp_data   = ~rsp_data_inverted_q;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n) alloc |-> free_q);
  assert property (@(posedge clk) disable iff (!reset_n) complete_valid |-> ~slot_done_q[complete_slot]);
  assert property (@(posedge clk) disable iff (!reset_n) alloc & complete_valid |-> complete_slot != tail_q);
  assert property (@(posedge clk) disable iff (!reset_n) complete_valid |-> ({1'b0, SLOT_BITS'(complete_slot - head_q)} < count_q));

endmodule
