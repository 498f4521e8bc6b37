// ----------------------------------------------------------------------
// dsmem_target.sv
// Target queue, hazards and shared-memory port of one core
// ----------------------------------------------------------------------

module dsmem_target
  import dsmem_pkg::*;
#(
  parameter int ATOMIC_LANES = 2
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_enable,
  input  logic                  port_open,

  // Request crossbar output
  input  logic                  in_valid,
  input  request_flit_t         in_flit_inverted,
  output logic                  in_credit,

  // Shared-memory port
  output logic                  smem_rd_valid,
  input  logic                  smem_rd_ready,
  output logic [WORD_BITS-1:0]  smem_rd_addr,
  output logic                  smem_wr_valid,
  input  logic                  smem_wr_ready,
  output logic [WORD_BITS-1:0]  smem_wr_addr,
  output logic [MASK_BITS-1:0]  smem_wr_mask,
  output logic [DATA_BITS-1:0]  smem_wr_data,
  input  logic                  smem_rvalid,
  input  logic [DATA_BITS-1:0]  smem_rdata,

  // Response crossbar input
  output logic                  out_valid,
  output logic [CORE_BITS-1:0]  out_dest,
  output response_flit_t        out_flit,
  input  logic                  out_grant
);

  // At one request a cycle and a two-cycle memory, every request holds a
  // response slot for seven cycles, because every response waits for the
  // age of a single-pass atomic, and an atomic holds an operand entry for
  // five. A plain write waits for at most four write-backs of atomics
  // issued before it.
  localparam int QUEUE_BACK      = 3;
  localparam int SLOTS           = 7;
  localparam int OPERANDS        = 5;
  localparam int WRITES          = 4;
  localparam int RESPONSE_AGE    = 5;
  localparam int SLOT_INDEX_BITS = $clog2(SLOTS);
  localparam int GROUPS          = (LANE_COUNT + ATOMIC_LANES - 1) / ATOMIC_LANES;

  typedef logic [SLOT_INDEX_BITS-1:0] slot_index_t;
  typedef logic [OPERANDS-1:0]        operand_select_t;

  function automatic slot_index_t next_slot(input slot_index_t index);
    return (index == slot_index_t'(SLOTS - 1)) ? '0 : index + 1'b1;
  endfunction

  function automatic operand_select_t next_operand(input operand_select_t select);
    return {select[OPERANDS-2:0], select[OPERANDS-1]};
  endfunction

  function automatic logic [1:0] next_back(input logic [1:0] index);
    return (index == 2'(QUEUE_BACK - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  function automatic logic [WRITES-1:0] next_write(input logic [WRITES-1:0] select);
    return {select[WRITES-2:0], select[WRITES-1]};
  endfunction

  function automatic logic [LANE_COUNT-1:0] group_lanes(input int group);
    logic [LANE_COUNT-1:0] lanes;
    for (int k = 0; k < LANE_COUNT; k++) begin
      lanes[k] = (k / ATOMIC_LANES) == group;
    end
    return lanes;
  endfunction

  function automatic logic [MASK_BITS-1:0] lane_bytes(input logic [LANE_COUNT-1:0] lanes);
    logic [MASK_BITS-1:0] bytes;
    for (int k = 0; k < LANE_COUNT; k++) begin
      bytes[4 * k +: 4] = {4{lanes[k]}};
    end
    return bytes;
  endfunction

  function automatic logic [LANE_COUNT-1:0] mask_lanes(input logic [MASK_BITS-1:0] mask);
    logic [LANE_COUNT-1:0] lanes;
    for (int k = 0; k < LANE_COUNT; k++) begin
      lanes[k] = &mask[4 * k +: 4];
    end
    return lanes;
  endfunction

  request_flit_t in_flit;

  assign in_flit = ~in_flit_inverted;

  // Port handshakes
  logic rd_valid;
  logic wr_valid;
  logic rd_accept;
  logic wr_accept;
  logic read_return;

  assign rd_accept   = rd_valid && port_open && smem_rd_ready;
  assign wr_accept   = wr_valid && port_open && smem_wr_ready;
  assign read_return = smem_rvalid && port_open;

  // ----------------------------------------------------------------------
  // Target queue: head register and three entries behind it
  // ----------------------------------------------------------------------

  logic                  head_valid;
  request_flit_t         head;
  request_flit_t         back [QUEUE_BACK];
  logic [1:0]            back_count;
  logic [1:0]            back_read;
  logic [1:0]            back_write;
  logic                  issue;
  logic                  head_load;
  logic                  back_push;
  logic                  back_pop;
  logic                  head_clk;
  logic [QUEUE_BACK-1:0] back_clk;
  request_flit_t         back_head;

  assign head_load = (!head_valid || issue) && (back_count != 2'd0 || in_valid);
  assign back_pop  = head_load && back_count != 2'd0;
  assign back_push = in_valid && !(head_load && back_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      back_count <= 2'd0;
      back_read  <= 2'd0;
      back_write <= 2'd0;
      in_credit  <= 1'b0;
    end else begin
      head_valid <= head_load || (head_valid && !issue);
      back_count <= back_count + 2'(back_push) - 2'(back_pop);
      in_credit  <= issue;
      if (back_pop) begin
        back_read <= next_back(back_read);
      end
      if (back_push) begin
        back_write <= next_back(back_write);
      end
    end
  end

  dsmem_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  // Pointer selects give zero for an index past the end
  always_comb begin
    back_head = '0;
    for (int i = 0; i < QUEUE_BACK; i++) begin
      if (back_read == 2'(i)) begin
        back_head = back[i];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    head <= (back_count != 2'd0) ? back_head : in_flit;
  end

  for (genvar i = 0; i < QUEUE_BACK; i++) begin : g_back
    dsmem_clock_gate u_gate (
      .clk         (clk),
      .enable      (back_push && back_write == 2'(i)),
      .test_enable (test_enable),
      .gated_clk   (back_clk[i])
    );

    // Stored inverted: the kit's scan flops have only an inverted output,
    // so the crossbar register loads the entry and the entry loads the
    // head register with no inverter between them.
    request_flit_t entry_inverted;

    always_ff @(posedge back_clk[i]) begin
      entry_inverted <= in_flit_inverted;
    end

    assign back[i] = ~entry_inverted;
  end

  // ----------------------------------------------------------------------
  // Hazard table and issue decision
  // ----------------------------------------------------------------------

  // The table is the set of words held by the read register, the write
  // register, the write queue and the operand buffer, which together cover
  // every request from issue to its last accepted shared-memory access.
  logic [WORD_BITS-1:0]       rd_addr;
  logic [WORD_BITS-1:0]       wr_addr;
  logic                       wr_atomic;
  logic [OPERANDS-1:0]        operand_valid;
  logic [OPERANDS-1:0]        operand_forward;
  logic [WORD_BITS-1:0]       operand_word   [OPERANDS];
  logic [3:0]                 operand_opcode [OPERANDS];
  logic [LANE_COUNT-1:0]      operand_lanes  [OPERANDS];
  slot_index_t                operand_slot   [OPERANDS];
  logic [DATA_BITS-1:0]       operand_data   [OPERANDS];
  operand_select_t            operand_head;
  operand_select_t            operand_tail;
  logic [SLOTS-1:0]           slot_valid;
  slot_index_t                slot_tail;
  logic                       last_valid;
  logic [WORD_BITS-1:0]       last_word;
  logic                       head_read;
  logic                       head_write;
  logic                       head_atomic;
  logic [OPERANDS-1:0]        operand_hit;
  logic                       hit;
  logic                       forward;
  logic                       read_free;
  logic                       write_free;
  logic                       resource_free;
  logic                       issue_read;
  logic                       issue_write;
  logic                       issue_atomic;
  logic                       operand_full;
  logic                       slot_full;
  logic                       alu_ready;
  logic                       alu_hold;
  logic                       alu_fire;
  logic                       write_register_free;
  logic [WRITES-1:0]          write_queue_valid;
  logic [WRITES-1:0]          write_queue_hit;
  logic [WORD_BITS-1:0]       write_queue_word [WRITES];
  logic                       write_queue_pending;
  logic                       write_queue_space;
  logic                       write_load;
  logic                       operand_empty;

  assign head_read   = head.opcode == OP_READ;
  assign head_write  = head.opcode == OP_WRITE;
  assign head_atomic = !head_read && !head_write;

  for (genvar i = 0; i < OPERANDS; i++) begin : g_operand_hit
    assign operand_hit[i] = operand_valid[i] && operand_word[i] == head.word;
  end

  for (genvar i = 0; i < WRITES; i++) begin : g_write_hit
    assign write_queue_hit[i] = write_queue_valid[i] && write_queue_word[i] == head.word;
  end

  assign hit = (rd_valid && rd_addr == head.word)
            || (wr_valid && wr_addr == head.word)
            || (|write_queue_hit)
            || (|operand_hit);

  // An atomic on the word of the last issued atomic passes its hits and
  // takes that atomic's result from the write register. With an operand
  // entry valid, the last atomic has not made its final pass, and from that
  // pass on the forwarded atomic holds the register. With none, a plain
  // write that loads the register clears the last atomic, and a queued one
  // could load it on the edge of this issue, so the atomic is not forwarded.
  assign operand_empty = !(|operand_valid);
  assign forward       = head_atomic && last_valid && last_word == head.word
                      && !(operand_empty && write_queue_pending);

  // The ALU has priority for the write register over a plain write, and a
  // plain write that finds it taken waits in the write queue, so that issue
  // goes on.
  assign write_register_free = !wr_valid || wr_accept;
  assign read_free           = !rd_valid || rd_accept;
  assign write_free          = write_register_free && !alu_ready && !alu_hold;
  assign write_queue_pending = |write_queue_valid;
  assign write_queue_space   = !(&write_queue_valid) || write_free;

  always_comb begin
    if (head_read) begin
      resource_free = read_free;
    end else if (head_write) begin
      resource_free = write_queue_space;
    end else begin
      resource_free = read_free && !operand_full;
    end
  end

  always_comb begin
    operand_full = 1'b0;
    slot_full    = 1'b0;
    for (int i = 0; i < OPERANDS; i++) begin
      if (operand_tail[i]) begin
        operand_full = operand_valid[i];
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_tail == slot_index_t'(i)) begin
        slot_full = slot_valid[i];
      end
    end
  end

  assign issue        = head_valid && (!hit || forward) && !slot_full && resource_free;
  assign issue_read   = issue && !head_write;
  assign issue_write  = issue && head_write;
  assign issue_atomic = issue && head_atomic;

  logic last_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_valid <= 1'b0;
    end else if (issue_atomic) begin
      last_valid <= 1'b1;
    end else if (issue_write || (write_load && operand_empty)) begin
      last_valid <= 1'b0;
    end
  end

  dsmem_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (issue_atomic),
    .test_enable (test_enable),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_word <= head.word;
  end

  // ----------------------------------------------------------------------
  // Read register and the response slots of reads in flight
  // ----------------------------------------------------------------------

  slot_index_t return_slot [SLOTS];
  slot_index_t return_read;
  slot_index_t return_write;
  slot_index_t landing_slot;
  logic        read_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid     <= 1'b0;
      return_read  <= '0;
      return_write <= '0;
    end else begin
      if (issue_read) begin
        rd_valid     <= 1'b1;
        return_write <= next_slot(return_write);
      end else if (rd_accept) begin
        rd_valid <= 1'b0;
      end
      if (read_return) begin
        return_read <= next_slot(return_read);
      end
    end
  end

  dsmem_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue_read),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_addr <= head.word;
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_return
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        return_slot[i] <= '0;
      end else if (issue_read && return_write == slot_index_t'(i)) begin
        return_slot[i] <= slot_tail;
      end
    end
  end

  always_comb begin
    landing_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (return_read == slot_index_t'(i)) begin
        landing_slot = return_slot[i];
      end
    end
  end

  assign smem_rd_valid = rd_valid && port_open;
  assign smem_rd_addr  = rd_addr;

  // ----------------------------------------------------------------------
  // Operand buffer
  // ----------------------------------------------------------------------

  logic [OPERANDS-1:0] operand_clk;
  logic                alu_last;
  operand_select_t     operand_head_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_head <= operand_select_t'(1);
      operand_tail <= operand_select_t'(1);
    end else begin
      if (issue_atomic) begin
        operand_tail <= next_operand(operand_tail);
      end
      operand_head <= operand_head_next;
    end
  end

  for (genvar i = 0; i < OPERANDS; i++) begin : g_operand
    logic push;

    assign push = issue_atomic && operand_tail[i];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        operand_valid[i] <= 1'b0;
      end else if (push) begin
        operand_valid[i] <= 1'b1;
      end else if (alu_fire && alu_last && operand_head[i]) begin
        operand_valid[i] <= 1'b0;
      end
    end

    dsmem_clock_gate u_gate (
      .clk         (clk),
      .enable      (push),
      .test_enable (test_enable),
      .gated_clk   (operand_clk[i])
    );

    logic [WORD_BITS-1:0]  word;
    logic [3:0]            opcode;
    logic [LANE_COUNT-1:0] lanes;
    logic                  forwarded;
    slot_index_t           slot;
    logic [DATA_BITS-1:0]  data_inverted;

    // The data word is stored inverted, as the write data register is
    always_ff @(posedge operand_clk[i]) begin
      word          <= head.word;
      opcode        <= head.opcode;
      lanes         <= mask_lanes(head.mask);
      forwarded     <= hit;
      slot          <= slot_tail;
      data_inverted <= ~head.data;
    end

    assign operand_word[i]    = word;
    assign operand_opcode[i]  = opcode;
    assign operand_lanes[i]   = lanes;
    assign operand_forward[i] = forwarded;
    assign operand_slot[i]    = slot;
    assign operand_data[i]    = ~data_inverted;
  end

  // ----------------------------------------------------------------------
  // Atomic ALU
  // ----------------------------------------------------------------------

  logic [LANE_COUNT-1:0] done_lanes;
  logic [LANE_COUNT-1:0] remaining_lanes;
  logic [LANE_COUNT-1:0] pass_lanes;
  logic                  first_pass;
  logic                  use_result;
  logic                  alu_valid;
  logic                  alu_forward;
  logic                  alu_waiting;
  logic [3:0]            alu_opcode;
  logic [LANE_COUNT-1:0] alu_lanes;
  logic [WORD_BITS-1:0]  alu_word;
  slot_index_t           alu_slot;
  logic [SLOTS-1:0]      alu_slot_select;
  logic [SLOTS-1:0]      alu_slot_select_next;
  logic [DATA_BITS-1:0]  alu_operand;
  logic [DATA_BITS-1:0]  alu_read_data;
  logic [SLOTS-1:0]      slot_waiting;
  logic [DATA_BITS-1:0]  slot_data [SLOTS];
  logic [DATA_BITS-1:0]  wr_data;
  logic [DATA_BITS-1:0]  alu_result;
  logic [DATA_BITS-1:0]  alu_old_data;

  // Operand buffer head and the response slot holding its old word
  always_comb begin
    alu_valid   = 1'b0;
    alu_forward = 1'b0;
    alu_opcode  = '0;
    alu_lanes   = '0;
    alu_word    = '0;
    alu_slot    = '0;
    alu_operand = '0;
    for (int i = 0; i < OPERANDS; i++) begin
      if (operand_head[i]) begin
        alu_valid   = operand_valid[i];
        alu_forward = operand_forward[i];
        alu_opcode  = operand_opcode[i];
        alu_lanes   = operand_lanes[i];
        alu_word    = operand_word[i];
        alu_slot    = operand_slot[i];
        alu_operand = operand_data[i];
      end
    end
  end

  // The slot of the next atomic at the ALU is kept one-hot in a register,
  // so that the old-word select starts from a flop and not from a chain of
  // two pointer selects. Its candidates come from registers, and the ALU
  // fire and the issue, which wait for the memory's ready inputs, only
  // choose between them at the end.
  operand_select_t  operand_after_head;
  logic             alu_advance;
  logic [SLOTS-1:0] head_slot_select;
  logic [SLOTS-1:0] after_slot_select;
  logic             tail_at_head;
  logic             tail_after_head;

  assign operand_after_head = next_operand(operand_head);
  assign alu_advance        = alu_fire && alu_last;
  assign operand_head_next  = alu_advance ? operand_after_head : operand_head;
  assign tail_at_head       = operand_tail == operand_head;
  assign tail_after_head    = operand_tail == operand_after_head;

  always_comb begin
    head_slot_select  = '0;
    after_slot_select = '0;
    for (int i = 0; i < OPERANDS; i++) begin
      if (operand_head[i] && operand_valid[i]) begin
        head_slot_select = SLOTS'(1) << operand_slot[i];
      end
      if (operand_after_head[i] && operand_valid[i]) begin
        after_slot_select = SLOTS'(1) << operand_slot[i];
      end
    end
  end

  always_comb begin
    if (issue_atomic && (alu_advance ? tail_after_head : tail_at_head)) begin
      alu_slot_select_next = SLOTS'(1) << slot_tail;
    end else if (alu_advance) begin
      alu_slot_select_next = after_slot_select;
    end else begin
      alu_slot_select_next = head_slot_select;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alu_slot_select <= '0;
    end else begin
      alu_slot_select <= alu_slot_select_next;
    end
  end

  always_comb begin
    alu_waiting   = 1'b0;
    alu_read_data = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (alu_slot_select[i]) begin
        alu_waiting   = slot_waiting[i];
        alu_read_data = slot_data[i];
      end
    end
  end

  assign first_pass      = done_lanes == '0;
  assign remaining_lanes = alu_lanes & ~done_lanes;
  assign use_result      = !first_pass || alu_forward;

  // A forwarded atomic also waits for its own read, whose data it drops,
  // so that the ALU takes atomics in the order of their reads.
  assign alu_ready = alu_valid && (!first_pass || !alu_waiting);
  assign alu_hold  = alu_valid && use_result;
  assign alu_fire  = alu_ready && write_register_free;

  // Lowest lane group with lanes left
  always_comb begin
    pass_lanes = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if ((remaining_lanes & group_lanes(g)) != '0) begin
        pass_lanes = remaining_lanes & group_lanes(g);
      end
    end
  end

  assign alu_last = (remaining_lanes & ~pass_lanes) == '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_lanes <= '0;
    end else if (alu_fire) begin
      done_lanes <= alu_last ? '0 : (done_lanes | pass_lanes);
    end
  end

  dsmem_atomic_alu #(
    .ATOMIC_LANES (ATOMIC_LANES)
  ) u_alu (
    .opcode      (alu_opcode),
    .lanes       (alu_lanes),
    .pass_lanes  (pass_lanes),
    .use_result  (use_result),
    .read_data   (alu_read_data),
    .result_data (wr_data),
    .operand     (alu_operand),
    .result      (alu_result),
    .old_data    (alu_old_data)
  );

  // ----------------------------------------------------------------------
  // Write queue of plain writes
  // ----------------------------------------------------------------------

  logic [WRITES-1:0]    write_queue_read;
  logic [WRITES-1:0]    write_queue_write;
  logic                 write_push;
  logic                 write_pop;
  logic [WORD_BITS-1:0] plain_word;
  logic [MASK_BITS-1:0] plain_mask;
  slot_index_t          plain_slot;
  logic [DATA_BITS-1:0] plain_data_inverted;

  // A plain write enters the write register at issue when the register is
  // free and nothing waits before it
  assign write_load = write_free && (write_queue_pending || issue_write);
  assign write_pop  = write_free && write_queue_pending;
  assign write_push = issue_write && !(write_free && !write_queue_pending);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_queue_read  <= WRITES'(1);
      write_queue_write <= WRITES'(1);
    end else begin
      if (write_pop) begin
        write_queue_read <= next_write(write_queue_read);
      end
      if (write_push) begin
        write_queue_write <= next_write(write_queue_write);
      end
    end
  end

  logic [MASK_BITS-1:0] write_queue_mask [WRITES];
  slot_index_t          write_queue_slot [WRITES];

  for (genvar i = 0; i < WRITES; i++) begin : g_write
    logic push;
    logic entry_clk;

    assign push = write_push && write_queue_write[i];

    // A full queue pushes into the entry that it pops in the same cycle
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_queue_valid[i] <= 1'b0;
      end else if (push) begin
        write_queue_valid[i] <= 1'b1;
      end else if (write_pop && write_queue_read[i]) begin
        write_queue_valid[i] <= 1'b0;
      end
    end

    dsmem_clock_gate u_gate (
      .clk         (clk),
      .enable      (push),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [WORD_BITS-1:0] word;
    logic [MASK_BITS-1:0] mask;
    slot_index_t          slot;

    always_ff @(posedge entry_clk) begin
      word <= head.word;
      mask <= head.mask;
      slot <= slot_tail;
    end

    assign write_queue_word[i] = word;
    assign write_queue_mask[i] = mask;
    assign write_queue_slot[i] = slot;
  end

  // Oldest plain write: the queue head, else the request at issue. A
  // queued write's data waits in its response slot, since a write's
  // response carries no data.
  slot_index_t          queued_slot;
  logic [DATA_BITS-1:0] queued_data;

  always_comb begin
    plain_word  = head.word;
    plain_mask  = head.mask;
    plain_slot  = slot_tail;
    queued_slot = '0;
    for (int i = 0; i < WRITES; i++) begin
      if (write_queue_pending && write_queue_read[i]) begin
        plain_word  = write_queue_word[i];
        plain_mask  = write_queue_mask[i];
        plain_slot  = write_queue_slot[i];
        queued_slot = write_queue_slot[i];
      end
    end
  end

  always_comb begin
    queued_data = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (queued_slot == slot_index_t'(i)) begin
        queued_data = slot_data[i];
      end
    end
  end

  assign plain_data_inverted = write_queue_pending ? ~queued_data : ~head.data;

  // ----------------------------------------------------------------------
  // Write register, also the ALU result register
  // ----------------------------------------------------------------------

  logic [MASK_BITS-1:0] wr_mask;
  slot_index_t          wr_slot;
  logic                 wr_clk;
  logic [DATA_BITS-1:0] wr_data_inverted;

  // The selects use alu_ready, which rules out a plain write in the same
  // cycle, so the port handshakes reach only the enables.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid <= 1'b0;
    end else if (write_load || alu_fire) begin
      wr_valid <= !alu_ready || alu_last;
    end else if (wr_accept) begin
      wr_valid <= 1'b0;
    end
  end

  dsmem_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load || alu_fire),
    .test_enable (test_enable),
    .gated_clk   (wr_clk)
  );

  // The data is stored inverted, so that the inverted outputs of the head
  // register and the queue load it and its own drives the port.
  always_ff @(posedge wr_clk) begin
    wr_atomic        <= alu_ready;
    wr_addr          <= alu_ready ? alu_word : plain_word;
    wr_mask          <= alu_ready ? lane_bytes(alu_lanes) : plain_mask;
    wr_slot          <= alu_ready ? alu_slot : plain_slot;
    wr_data_inverted <= alu_ready ? ~alu_result : plain_data_inverted;
  end

  assign wr_data = ~wr_data_inverted;

  assign smem_wr_valid = wr_valid && port_open;
  assign smem_wr_addr  = wr_addr;
  assign smem_wr_mask  = wr_mask;
  assign smem_wr_data  = wr_data;

  // ----------------------------------------------------------------------
  // Response queue
  // ----------------------------------------------------------------------

  // A slot is taken at issue and is the landing register for read data,
  // so returning data never waits and no read FIFO is needed. An atomic
  // writes its old lanes on the first pass but is ready only when its
  // write-back is accepted, so that a fence behind it waits for the write.
  //
  // Every response also waits until its request is as old as a single-pass
  // atomic at its response. Responses then leave a fixed number of cycles
  // after their transfer whatever their kind, so two responses for one
  // requester never meet at the response crossbar unless their requests
  // met at the request crossbar.
  logic [SLOTS-1:0]     slot_ready;
  logic [SLOTS-1:0]     slot_atomic;
  logic [SLOTS-1:0]     slot_allocate;
  logic [SLOTS-1:0]     slot_release;
  logic [SLOTS-1:0]     slot_land;
  logic [SLOTS-1:0]     slot_land_select;
  logic [SLOTS-1:0]     slot_first;
  logic [SLOTS-1:0]     slot_old_select;
  logic [SLOTS-1:0]     slot_acknowledge;
  logic [SLOTS-1:0]     slot_store;
  logic [SLOTS-1:0]     slot_store_select;
  logic [SLOTS-1:0]     slot_valid_next;
  logic [SLOTS-1:0]     slot_ready_set;
  logic [SLOTS-1:0]     slot_ready_next;
  logic [SLOTS-1:0]     slot_clk;
  logic [TXN_BITS-1:0]  slot_txn  [SLOTS];
  logic [CORE_BITS-1:0] slot_dest [SLOTS];
  slot_index_t          slot_head;
  slot_index_t          slot_head_next;
  logic                 pop;
  logic                 out_valid_next;

  assign pop            = out_valid && out_grant;
  assign slot_head_next = pop ? next_slot(slot_head) : slot_head;

  // Issue age and the count of slots old enough to leave
  localparam int MATURE_BITS = $clog2(SLOTS + 1);

  logic [RESPONSE_AGE-1:0] issue_age;
  logic [MATURE_BITS-1:0]  mature_count;
  logic [MATURE_BITS-1:0]  mature_count_next;
  logic                    head_mature;

  assign mature_count_next = mature_count + MATURE_BITS'(issue_age[RESPONSE_AGE-1])
                           - MATURE_BITS'(pop);
  assign head_mature       = mature_count_next != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_age    <= '0;
      mature_count <= '0;
    end else begin
      issue_age    <= {issue_age[RESPONSE_AGE-2:0], issue};
      mature_count <= mature_count_next;
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    assign slot_allocate[i]    = issue && slot_tail == slot_index_t'(i);
    assign slot_release[i]     = pop && slot_head == slot_index_t'(i);
    assign slot_land_select[i] = slot_waiting[i] && landing_slot == slot_index_t'(i);
    assign slot_land[i]        = slot_land_select[i] && read_return;
    assign slot_old_select[i]  = alu_ready && first_pass && alu_slot_select[i];
    assign slot_first[i]       = slot_old_select[i] && write_register_free;
    assign slot_acknowledge[i] = wr_accept && wr_slot == slot_index_t'(i);
    assign slot_store[i]        = write_push && slot_tail == slot_index_t'(i);
    assign slot_store_select[i] = head_write && !slot_valid[i] && slot_tail == slot_index_t'(i);
    assign slot_valid_next[i]  = slot_allocate[i] || (slot_valid[i] && !slot_release[i]);
    assign slot_ready_set[i]   = (slot_land[i] && !slot_atomic[i]) || slot_acknowledge[i];
    assign slot_ready_next[i]  = !slot_allocate[i] && (slot_ready[i] || slot_ready_set[i]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_valid[i]   <= 1'b0;
        slot_ready[i]   <= 1'b0;
        slot_waiting[i] <= 1'b0;
      end else begin
        slot_valid[i] <= slot_valid_next[i];
        slot_ready[i] <= slot_ready_next[i];
        if (slot_allocate[i]) begin
          slot_waiting[i] <= !head_write;
        end else if (slot_land[i]) begin
          slot_waiting[i] <= 1'b0;
        end
      end
    end

    logic                 allocate_clk;
    logic                 atomic;
    logic [TXN_BITS-1:0]  txn;
    logic [CORE_BITS-1:0] dest;

    dsmem_clock_gate u_allocate_gate (
      .clk         (clk),
      .enable      (slot_allocate[i]),
      .test_enable (test_enable),
      .gated_clk   (allocate_clk)
    );

    always_ff @(posedge allocate_clk) begin
      atomic <= head_atomic;
      txn    <= head.txn;
      dest   <= head.source;
    end

    assign slot_atomic[i] = atomic;
    assign slot_txn[i]    = txn;
    assign slot_dest[i]   = dest;

    // A queued write keeps its data here until the write register takes
    // it, and its acknowledge clears it, since write responses carry zero
    // data, which no select gives. The selects leave out the late
    // handshakes: a slot waiting for read data is neither a write slot nor
    // the slot of the atomic at the ALU, and only an empty slot is stored.
    dsmem_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_land[i] || slot_first[i] || slot_store[i] || (slot_acknowledge[i] && !wr_atomic)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk[i])
    );

    logic [DATA_BITS-1:0] data;

    always_ff @(posedge slot_clk[i]) begin
      data <= ({DATA_BITS{slot_land_select[i]}} & smem_rdata)
            | ({DATA_BITS{slot_old_select[i]}} & alu_old_data)
            | ({DATA_BITS{slot_store_select[i]}} & head.data);
    end

    assign slot_data[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_head <= '0;
      slot_tail <= '0;
      out_valid <= 1'b0;
    end else begin
      slot_head <= slot_head_next;
      out_valid <= out_valid_next;
      if (issue) begin
        slot_tail <= next_slot(slot_tail);
      end
    end
  end

  // The next head is never the slot popped, and a slot taken in this cycle
  // was empty, so the issue decision stays out of out_valid.
  always_comb begin
    out_valid_next = 1'b0;
    out_dest       = '0;
    out_flit       = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_head_next == slot_index_t'(i)) begin
        out_valid_next = slot_valid[i] && (slot_ready[i] || slot_ready_set[i]) && head_mature;
      end
      if (slot_head == slot_index_t'(i)) begin
        out_dest      = slot_dest[i];
        out_flit.txn  = slot_txn[i];
        out_flit.data = slot_data[i];
      end
    end
    out_flit.status = STATUS_OK;
  end

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // The one-hot slot register follows the operand buffer head
  assert property (@(posedge clk) disable iff (!reset_n)
    alu_valid |-> alu_slot_select == (SLOTS'(1) << alu_slot));

  // The crossbar sends only with a credit
  assert property (@(posedge clk) disable iff (!reset_n)
    in_valid |-> !(back_count == 2'(QUEUE_BACK) && !back_pop));

  // Slots age in issue order, so the old ones are always the oldest taken
  assert property (@(posedge clk) disable iff (!reset_n)
    issue_age[RESPONSE_AGE-1] |-> mature_count_next <= MATURE_BITS'(SLOTS));

  // A forwarded atomic finds the last write-back in the write register
  assert property (@(posedge clk) disable iff (!reset_n)
    (alu_fire && first_pass && alu_forward) |-> wr_atomic);

  // A plain write never overtakes one that waits in the queue
  assert property (@(posedge clk) disable iff (!reset_n)
    (write_load && write_queue_pending) |-> write_pop);

endmodule
