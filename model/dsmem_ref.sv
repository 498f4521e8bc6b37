// ----------------------------------------------------------------------
// dsmem_ref.sv
// Reference model and scoreboard of the fabric
// ----------------------------------------------------------------------

package dsmem_ref_pkg;

  // ----------------------------------------------------------------------
  // Constants of the interface specification
  // ----------------------------------------------------------------------

  localparam int       CORES      = 8;
  localparam int       WORDS      = 16384;
  localparam int       BARRIERS   = 16;

  localparam bit [3:0] OP_READ    = 4'h0;
  localparam bit [3:0] OP_WRITE   = 4'h1;
  localparam bit [3:0] OP_FENCE   = 4'h2;
  localparam bit [3:0] OP_SWAP    = 4'h4;
  localparam bit [3:0] OP_CAS     = 4'h5;
  localparam bit [3:0] OP_ADD     = 4'h8;
  localparam bit [3:0] OP_AND     = 4'h9;
  localparam bit [3:0] OP_OR      = 4'hA;
  localparam bit [3:0] OP_XOR     = 4'hB;
  localparam bit [3:0] OP_MIN     = 4'hC;
  localparam bit [3:0] OP_MAX     = 4'hD;
  localparam bit [3:0] OP_MINU    = 4'hE;
  localparam bit [3:0] OP_MAXU    = 4'hF;

  localparam bit [1:0] ST_OK      = 2'd0;
  localparam bit [1:0] ST_MEMBER  = 2'd1;
  localparam bit [1:0] ST_OPCODE  = 2'd2;

  localparam bit [1:0] KIND_MEMBER  = 2'd1;
  localparam bit [1:0] KIND_OPCODE  = 2'd2;
  localparam bit [1:0] KIND_BARRIER = 2'd3;

  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_MEMBERSHIP = 12'h004;
  localparam bit [11:0] REG_STATUS     = 12'h008;
  localparam bit [11:0] REG_LOG        = 12'h00C;
  localparam bit [11:0] REG_CONFIG     = 12'h010;
  localparam bit [31:0] ID_VALUE       = 32'h4453_4D01;

  localparam int CROSSING_CYCLES   = 80;
  localparam int ERROR_PCLK_CYCLES = 10;
  localparam int ERROR_HOLD_CYCLES = 64;
  localparam int PENDING_MIN_PCLK  = 3;
  localparam int PENDING_MAX_PCLK  = 13;

  localparam real NEVER = 1.0e18;

  // ----------------------------------------------------------------------
  // Operations
  // ----------------------------------------------------------------------

  function automatic bit is_atomic(bit [3:0] opcode);
    return opcode[3] || opcode == OP_SWAP || opcode == OP_CAS;
  endfunction

  function automatic bit is_known(bit [3:0] opcode);
    return opcode == OP_READ || opcode == OP_WRITE || opcode == OP_FENCE || is_atomic(opcode);
  endfunction

  function automatic bit is_memory_op(bit [3:0] opcode);
    return opcode == OP_READ || opcode == OP_WRITE || is_atomic(opcode);
  endfunction

  function automatic bit modifies(bit [3:0] opcode);
    return opcode == OP_WRITE || is_atomic(opcode);
  endfunction

  function automatic bit lane_selected(bit [15:0] mask, int lane);
    return &mask[4*lane +: 4];
  endfunction

  // A CAS may select at most one lane of each pair
  function automatic bit cas_pair_clash(bit [15:0] mask);
    return (lane_selected(mask, 0) && lane_selected(mask, 1)) ||
           (lane_selected(mask, 2) && lane_selected(mask, 3));
  endfunction

  function automatic string opcode_name(bit [3:0] opcode);
    case (opcode)
      OP_READ:  return "READ";
      OP_WRITE: return "WRITE";
      OP_FENCE: return "FENCE";
      OP_SWAP:  return "SWAP";
      OP_CAS:   return "CAS";
      OP_ADD:   return "ADD";
      OP_AND:   return "AND";
      OP_OR:    return "OR";
      OP_XOR:   return "XOR";
      OP_MIN:   return "MIN";
      OP_MAX:   return "MAX";
      OP_MINU:  return "MINU";
      OP_MAXU:  return "MAXU";
      default:  return $sformatf("OP%0h", opcode);
    endcase
  endfunction

  // Content of a word before any write, unique for every target and word
  function automatic bit [127:0] initial_word(int target, int word);
    bit [31:0] hash;
    hash = (target * WORDS + word + 1) * 32'h9E37_79B1;
    return {8'hC0 | 8'(target), 10'h0, 14'(word), hash ^ 32'h5A5A_0F0F, ~hash, hash};
  endfunction

  function automatic bit [31:0] lane_result(bit [3:0] opcode, bit [31:0] old, bit [31:0] operand);
    case (opcode)
      OP_SWAP: return operand;
      OP_ADD:  return old + operand;
      OP_AND:  return old & operand;
      OP_OR:   return old | operand;
      OP_XOR:  return old ^ operand;
      OP_MIN:  return ($signed(old) < $signed(operand)) ? old : operand;
      OP_MAX:  return ($signed(old) > $signed(operand)) ? old : operand;
      OP_MINU: return (old < operand) ? old : operand;
      OP_MAXU: return (old > operand) ? old : operand;
      default: return old;
    endcase
  endfunction

  // Checks of a request in the order of the specification
  function automatic bit [1:0] request_status(int core, bit [3:0] opcode, bit [16:0] addr,
                                               bit [15:0] mask, bit [7:0] membership);
    if (!is_known(opcode))
      return ST_OPCODE;
    if (opcode == OP_FENCE)
      return ST_OK;
    if (!membership[core] || !membership[addr[16:14]])
      return ST_MEMBER;
    if (is_atomic(opcode)) begin
      if (mask == 16'h0)
        return ST_OPCODE;
      for (int lane = 0; lane < 4; lane++)
        if (|mask[4*lane +: 4] && !lane_selected(mask, lane))
          return ST_OPCODE;
      if (opcode == OP_CAS && cas_pair_clash(mask))
        return ST_OPCODE;
    end
    return ST_OK;
  endfunction

  // One access on one word: new content and response data
  function automatic void perform(input bit [3:0] opcode, input bit [15:0] mask,
                                  input bit [127:0] data, input bit [127:0] old,
                                  output bit [127:0] next, output bit [127:0] response);
    next     = old;
    response = '0;
    if (opcode == OP_READ) begin
      response = old;
    end else if (opcode == OP_WRITE) begin
      for (int b = 0; b < 16; b++)
        if (mask[b])
          next[8*b +: 8] = data[8*b +: 8];
    end else if (opcode == OP_CAS) begin
      for (int lane = 0; lane < 4; lane++)
        if (lane_selected(mask, lane)) begin
          response[32*lane +: 32] = old[32*lane +: 32];
          if (old[32*lane +: 32] == data[32*(lane ^ 1) +: 32])
            next[32*lane +: 32] = data[32*lane +: 32];
        end
    end else if (is_atomic(opcode)) begin
      for (int lane = 0; lane < 4; lane++)
        if (lane_selected(mask, lane)) begin
          response[32*lane +: 32] = old[32*lane +: 32];
          next[32*lane +: 32]     = lane_result(opcode, old[32*lane +: 32], data[32*lane +: 32]);
        end
    end
  endfunction

  // ----------------------------------------------------------------------
  // Scoreboard records
  // ----------------------------------------------------------------------

  typedef struct {
    bit [7:0]   tag;
    bit [3:0]   opcode;
    bit [16:0]  addr;
    bit [15:0]  mask;
    bit [127:0] data;
    bit [2:0]   status_set;
    bit         data_check;
    bit [127:0] expect_data;
    bit         memory_op;
    longint     key;
    int         chain_index;
    int         error_event;
    longint     accept_cycle;
    real        accept_ns;
    bit [7:0]   membership;
  } expect_t;

  typedef struct {
    int         core;
    bit [3:0]   opcode;
    bit [127:0] operand;
    longint     accept_cycle;
    real        accept_ns;
    real        respond_ns;
    bit         responded;
    bit         dropped;
    bit [127:0] returned;
    int         position;
  } chain_op_t;

  typedef struct {
    bit [1:0]   kind;
    bit         either_kind;
    int         core;
    bit [3:0]   opcode;
    bit [16:0]  addr;
    longint     seen_cycle;
    real        seen_ns;
    real        report_ns;
    bit         certain;
    bit         cancelled;
    bit         lost;
  } error_event_t;

  typedef struct {
    real        time_ns;
    real        settled_ns;
    bit [7:0]   value;
  } membership_change_t;

  // ----------------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------------

  class dsmem_ref;

    real        clk_ns;
    real        pclk_ns;
    int         mismatches;
    int         unchecked;
    bit         verbose;
    bit         ordered;

    // Memory content as the memory models must hold it
    bit [127:0] value    [longint];
    bit         unknown  [longint];
    bit         shared   [longint];
    int         inflight [longint];
    int         owner    [longint];
    chain_op_t  chain    [longint][$];

    // Responses expected on each port, in order
    expect_t    expected [CORES][$];

    // Membership as written over APB
    membership_change_t changes[$];
    bit [7:0]   apb_members;
    bit         apb_valid;
    real        pending_write_ns;

    // Core-domain resets, each fall with its rise (NEVER while rst_n is low)
    real        core_fall_ns[$];
    real        core_rise_ns[$];

    // Error events and the clears of ERROR_STATUS and ERROR_LOG
    error_event_t events[$];
    real        status_clear_ns [24];
    real        log_clear_ns;
    real        apb_reset_fall_ns;
    real        apb_reset_rise_ns;

    // Barriers
    bit [7:0]   bar_mask  [BARRIERS];
    bit [15:0]  bar_phase;
    bit [15:0]  phase_history[$];

    function new(real clk_period_ns, real pclk_period_ns);
      clk_ns            = clk_period_ns;
      pclk_ns           = pclk_period_ns;
      mismatches        = 0;
      unchecked         = 0;
      verbose           = 0;
      ordered           = 0;
      apb_members       = '0;
      apb_valid         = 0;
      pending_write_ns  = -1.0;
      log_clear_ns      = 0.0;
      apb_reset_fall_ns = -1.0;
      apb_reset_rise_ns = -1.0;
      for (int b = 0; b < 24; b++)
        status_clear_ns[b] = 0.0;
      bar_phase = '0;
      for (int b = 0; b < BARRIERS; b++)
        bar_mask[b] = '0;
      phase_history = '{16'h0, 16'h0, 16'h0};
    endfunction

    function void mismatch(string text);
      mismatches++;
      $error("MISMATCH at %0t: %s", $realtime, text);
    endfunction

    // ----------------------------------------------------------------------
    // Memory
    // ----------------------------------------------------------------------

    function longint word_key(int target, int word);
      return longint'(target) * WORDS + word;
    endfunction

    function bit [127:0] word_value(longint key);
      if (value.exists(key))
        return value[key];
      return initial_word(int'(key / WORDS), int'(key % WORDS));
    endfunction

    function bit is_unknown(longint key);
      return unknown.exists(key);
    endfunction

    function void declare_shared(int target, int word);
      shared[word_key(target, word)] = 1;
    endfunction

    // Takes the content of a word from the memory model once nothing is in flight to it
    function void resync(longint key, bit [127:0] content);
      value[key] = content;
      if (unknown.exists(key))
        unknown.delete(key);
    endfunction

    function int words_in_flight(longint key);
      if (inflight.exists(key))
        return inflight[key];
      return 0;
    endfunction

    function int pending(int core);
      return expected[core].size();
    endfunction

    // ----------------------------------------------------------------------
    // Membership
    // ----------------------------------------------------------------------

    function void membership_written(real time_ns, bit [3:0] strobe, bit [31:0] data);
      if (!strobe[0])
        return;
      if (verbose)
        $display("model: membership %02h written at %0.1f ns", data[7:0], time_ns);
      apb_members      = data[7:0];
      apb_valid        = 1;
      pending_write_ns = time_ns;
      changes.push_back('{time_ns, time_ns + CROSSING_CYCLES * clk_ns, data[7:0]});
    endfunction

    // PENDING read as clear: the core domain holds the last value from then on
    function void membership_taken(real time_ns);
      foreach (changes[i])
        if (changes[i].settled_ns > time_ns)
          changes[i].settled_ns = time_ns;
    endfunction

    // Values the core domain may use at a time. Before the first valid membership the ports are
    // closed, so that state is never a candidate once a write has completed.
    function void membership_candidates(real time_ns, ref bit [7:0] values[$]);
      bit [7:0] settled = 8'h00;
      bit       any     = 0;
      values.delete();
      foreach (changes[i])
        if (changes[i].settled_ns <= time_ns) begin
          settled = changes[i].value;
          any     = 1;
        end
      if (any || changes.size() == 0 || changes[0].time_ns > time_ns)
        values.push_back(settled);
      foreach (changes[i])
        if (changes[i].time_ns <= time_ns && time_ns < changes[i].settled_ns)
          values.push_back(changes[i].value);
    endfunction

    function bit [7:0] membership_settled(real time_ns);
      bit [7:0] values[$];
      membership_candidates(time_ns, values);
      return values[0];
    endfunction

    // ----------------------------------------------------------------------
    // Requests and responses
    // ----------------------------------------------------------------------

    // Returns the set of statuses the request may get
    function bit [2:0] accept(int core, bit [3:0] opcode, bit [16:0] addr, bit [15:0] mask,
                              bit [127:0] data, bit [7:0] tag, longint cycle, real time_ns);
      expect_t    item;
      bit [7:0]   members[$];
      bit [127:0] next;
      bit [127:0] response;
      bit         maybe_ok;
      longint     key;

      membership_candidates(time_ns, members);
      item.status_set = '0;
      foreach (members[i])
        item.status_set[request_status(core, opcode, addr, mask, members[i])] = 1;

      item.tag          = tag;
      item.opcode       = opcode;
      item.addr         = addr;
      item.mask         = mask;
      item.data         = data;
      item.data_check   = 1;
      item.expect_data  = '0;
      item.memory_op    = 0;
      item.key          = -1;
      item.chain_index  = -1;
      item.error_event  = -1;
      item.accept_cycle = cycle;
      item.accept_ns    = time_ns;
      item.membership   = members[members.size() - 1];

      if (item.status_set != 3'b001) begin
        error_event_t event_record;
        event_record.kind        = item.status_set[ST_OPCODE] ? KIND_OPCODE : KIND_MEMBER;
        event_record.either_kind = item.status_set[ST_OPCODE] && item.status_set[ST_MEMBER];
        event_record.core        = core;
        event_record.opcode      = opcode;
        event_record.addr        = addr;
        event_record.seen_cycle  = cycle;
        event_record.seen_ns     = time_ns;
        event_record.report_ns   = NEVER;
        event_record.certain     = !item.status_set[ST_OK];
        event_record.cancelled   = 0;
        event_record.lost        = 0;
        events.push_back(event_record);
        item.error_event = events.size() - 1;
      end

      maybe_ok = item.status_set[ST_OK];
      if (maybe_ok && is_memory_op(opcode)) begin
        key            = word_key(addr[16:14], addr[13:0]);
        item.memory_op = 1;
        item.key       = key;
        if (shared.exists(key)) begin
          chain_op_t op;
          if (!(opcode == OP_READ || (opcode == OP_ADD && mask == 16'hFFFF && data[31:0] != 0)))
            mismatch($sformatf("bench: %s on shared word %0h of target %0d", opcode_name(opcode),
                               addr[13:0], addr[16:14]));
          op.core         = core;
          op.opcode       = opcode;
          op.operand      = data;
          op.accept_cycle = cycle;
          op.accept_ns    = time_ns;
          op.respond_ns   = NEVER;
          op.responded    = 0;
          op.dropped      = 0;
          op.returned     = '0;
          op.position     = -1;
          chain[key].push_back(op);
          item.chain_index = chain[key].size() - 1;
          item.data_check  = 0;
        end else begin
          // Directed cases space requests so that they reach the target in acceptance order
          if (!ordered && words_in_flight(key) > 0 && owner[key] != core)
            mismatch($sformatf("bench: cores %0d and %0d access word %0h of target %0d at once",
                               owner[key], core, addr[13:0], addr[16:14]));
          if (unknown.exists(key)) begin
            item.data_check = 0;
            if (opcode == OP_WRITE && mask == 16'hFFFF && item.status_set == 3'b001)
              resync(key, data);
          end else begin
            perform(opcode, mask, data, word_value(key), next, response);
            item.expect_data = response;
            if (item.status_set == 3'b001)
              value[key] = next;
            else if (modifies(opcode))
              unknown[key] = 1;
          end
        end
        if (!inflight.exists(key))
          inflight[key] = 0;
        inflight[key]++;
        owner[key] = core;
      end
      expected[core].push_back(item);
      return item.status_set;
    endfunction

    function void respond(int core, bit [1:0] status, bit [7:0] tag, bit [127:0] data,
                          longint cycle, real time_ns);
      expect_t item;
      if (expected[core].size() == 0) begin
        mismatch($sformatf("core %0d: response with tag %02h and status %0d expected none",
                           core, tag, status));
        return;
      end
      item = expected[core].pop_front();
      if (tag != item.tag)
        mismatch($sformatf("core %0d: %s at %05h accepted in cycle %0d, tag %02h expected %02h",
                           core, opcode_name(item.opcode), item.addr, item.accept_cycle, tag, item.tag));
      if (status > 2 || !item.status_set[status])
        mismatch($sformatf("core %0d: %s at %05h tag %02h accepted at %0.1f ns, status %0d expected set %03b (membership %02h)",
                           core, opcode_name(item.opcode), item.addr, item.tag, item.accept_ns, status,
                           item.status_set, item.membership));
      if (status != ST_OK) begin
        if (data != '0)
          mismatch($sformatf("core %0d: error response to %s tag %02h with data %032h",
                             core, opcode_name(item.opcode), item.tag, data));
        if (item.chain_index >= 0)
          chain[item.key][item.chain_index].dropped = 1;
      end else if (item.chain_index >= 0) begin
        chain[item.key][item.chain_index].responded  = 1;
        chain[item.key][item.chain_index].returned   = data;
        chain[item.key][item.chain_index].respond_ns = time_ns;
      end else if (item.data_check) begin
        if (data != item.expect_data)
          mismatch($sformatf("core %0d: %s at %05h mask %04h tag %02h accepted in cycle %0d, data %032h expected %032h",
                             core, opcode_name(item.opcode), item.addr, item.mask, item.tag,
                             item.accept_cycle, data, item.expect_data));
      end else begin
        unchecked++;
      end

      // A response that could have failed but did not leaves an uncertain write behind
      if (status == ST_OK && item.status_set != 3'b001 && item.memory_op && modifies(item.opcode))
        unknown[item.key] = 1;

      if (item.error_event >= 0) begin
        if (status == ST_OK)
          events[item.error_event].cancelled = 1;
        else begin
          events[item.error_event].certain     = 1;
          events[item.error_event].either_kind = 0;
          events[item.error_event].kind        = (status == ST_MEMBER) ? KIND_MEMBER : KIND_OPCODE;
          events[item.error_event].report_ns   = time_ns;
        end
      end

      if (item.memory_op) begin
        inflight[item.key]--;
        if (inflight[item.key] == 0 && shared.exists(item.key))
          resolve_chain(item.key);
      end
    endfunction

    // Serial order of the accesses to one shared word, rebuilt from the returned values
    function void resolve_chain(longint key);
      chain_op_t  ops[$];
      bit [127:0] states[$];
      bit [127:0] state;
      int         count;
      int         position;
      bit         found;
      bit         earlier;

      ops   = chain[key];
      state = word_value(key);
      states.push_back(state);
      count = 0;
      foreach (ops[i])
        if (ops[i].opcode == OP_ADD && !ops[i].dropped)
          count++;

      for (int step = 0; step < count; step++) begin
        found = 0;
        foreach (ops[i])
          if (!found && ops[i].opcode == OP_ADD && !ops[i].dropped && ops[i].position < 0 &&
              ops[i].returned == state) begin
            ops[i].position = step;
            for (int lane = 0; lane < 4; lane++)
              state[32*lane +: 32] = state[32*lane +: 32] + ops[i].operand[32*lane +: 32];
            states.push_back(state);
            found = 1;
          end
        if (!found) begin
          mismatch($sformatf("shared word %0h of target %0d: no atomic returned %032h, so no serial order exists",
                             key % WORDS, key / WORDS, state));
          chain.delete(key);
          unknown[key] = 1;
          return;
        end
      end

      foreach (ops[i])
        if (ops[i].opcode == OP_READ && !ops[i].dropped) begin
          found = 0;
          foreach (states[s])
            if (!found && states[s] == ops[i].returned) begin
              ops[i].position = s;
              found = 1;
            end
          if (!found)
            mismatch($sformatf("shared word %0h of target %0d: read by core %0d returned %032h, which no serial order gives",
                               key % WORDS, key / WORDS, ops[i].core, ops[i].returned));
        end

      // Order of one core's accesses, and of an access after another's response
      foreach (ops[i])
        foreach (ops[j]) begin
          earlier  = (ops[i].core == ops[j].core && i < j) ||
                     (ops[i].responded && ops[i].respond_ns < ops[j].accept_ns);
          position = ops[i].position + (ops[i].opcode == OP_ADD ? 1 : 0);
          if (earlier && ops[i].position >= 0 && ops[j].position >= 0 && ops[j].position < position)
            mismatch($sformatf("shared word %0h of target %0d: core %0d's %s performed before core %0d's earlier %s",
                               key % WORDS, key / WORDS, ops[j].core, opcode_name(ops[j].opcode),
                               ops[i].core, opcode_name(ops[i].opcode)));
        end

      value[key] = state;
      chain.delete(key);
    endfunction

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    // Everything in flight is lost, and what it wrote is taken from memory later
    function void core_reset(real time_ns);
      core_fall_ns.push_back(time_ns);
      core_rise_ns.push_back(NEVER);
      for (int core = 0; core < CORES; core++) begin
        foreach (expected[core][i]) begin
          if (expected[core][i].memory_op)
            unknown[expected[core][i].key] = 1;
          if (expected[core][i].error_event >= 0)
            events[expected[core][i].error_event].lost = 1;
        end
        expected[core].delete();
      end
      foreach (events[i])
        if (deadline(events[i].report_ns) > time_ns)
          events[i].lost = 1;
      inflight.delete();
      chain.delete();
      for (int b = 0; b < BARRIERS; b++)
        bar_mask[b] = '0;
      bar_phase = '0;
    endfunction

    function void core_reset_release(real rise_ns);
      if (core_rise_ns.size() > 0)
        core_rise_ns[core_rise_ns.size() - 1] = rise_ns;
    endfunction

    function void apb_reset(real fall_ns);
      apb_reset_fall_ns = fall_ns;
      apb_reset_rise_ns = NEVER;
      apb_members       = '0;
      apb_valid         = 0;
      pending_write_ns  = -1.0;
      log_clear_ns      = fall_ns;
      for (int b = 0; b < 24; b++)
        status_clear_ns[b] = fall_ns;
    endfunction

    function void apb_reset_release(real rise_ns);
      apb_reset_rise_ns = rise_ns;
    endfunction

    // ----------------------------------------------------------------------
    // Error reporting over APB
    // ----------------------------------------------------------------------

    // Latest time at which an error reported at a time is visible over APB. Errors of the first
    // 64 cycles after rst_n rises are held until the window ends.
    function real deadline(real report_ns);
      real start = report_ns;
      foreach (core_rise_ns[i])
        if (report_ns >= core_rise_ns[i] && report_ns < core_rise_ns[i] + ERROR_HOLD_CYCLES * clk_ns)
          start = core_rise_ns[i] + ERROR_HOLD_CYCLES * clk_ns;
      if (apb_reset_fall_ns >= 0.0 && start < apb_reset_rise_ns + 2.0 * pclk_ns &&
          start + ERROR_PCLK_CYCLES * pclk_ns > apb_reset_fall_ns)
        start = apb_reset_rise_ns + 2.0 * pclk_ns;
      return start + ERROR_PCLK_CYCLES * pclk_ns;
    endfunction

    function bit sets_bit(error_event_t event_record, int status_bit);
      case (event_record.kind)
        KIND_MEMBER: return status_bit == event_record.core ||
                            (event_record.either_kind && status_bit == 8 + event_record.core);
        KIND_OPCODE: return status_bit == 8 + event_record.core ||
                            (event_record.either_kind && status_bit == event_record.core);
        default:     return status_bit == 16 + event_record.core;
      endcase
    endfunction

    function bit [31:0] log_word(error_event_t event_record);
      bit [31:0] word = '0;
      word[31]    = 1;
      word[29:28] = event_record.kind;
      word[26:24] = 3'(event_record.core);
      word[23:20] = event_record.opcode;
      word[16:0]  = event_record.addr;
      return word;
    endfunction

    function bit must_show(error_event_t event_record, real clear_ns, real read_ns);
      return event_record.certain && !event_record.cancelled && !event_record.lost &&
             event_record.seen_ns > clear_ns && deadline(event_record.report_ns) <= read_ns;
    endfunction

    function bit may_show(error_event_t event_record, real clear_ns, real read_ns);
      return !event_record.cancelled && event_record.seen_ns < read_ns &&
             deadline(event_record.report_ns) > clear_ns;
    endfunction

    function void check_error_status(bit [31:0] observed, real start_ns, real end_ns);
      for (int b = 0; b < 24; b++) begin
        bit must = 0;
        bit may  = 0;
        foreach (events[i])
          if (sets_bit(events[i], b)) begin
            must |= must_show(events[i], status_clear_ns[b], start_ns) && !events[i].either_kind;
            may  |= may_show(events[i], status_clear_ns[b], end_ns);
          end
        if (must && !observed[b])
          mismatch($sformatf("ERROR_STATUS %08h: bit %0d should be set", observed, b));
        if (observed[b] && !may)
          mismatch($sformatf("ERROR_STATUS %08h: bit %0d set with no such error", observed, b));
      end
      if (observed[31:24] != 0)
        mismatch($sformatf("ERROR_STATUS %08h: bits 31:24 set", observed));
    endfunction

    function void status_cleared(bit [31:0] data, bit [3:0] strobe, real time_ns);
      for (int b = 0; b < 24; b++)
        if (data[b] && strobe[b/8])
          status_clear_ns[b] = time_ns;
    endfunction

    function void log_cleared(bit [31:0] data, bit [3:0] strobe, real time_ns);
      if (data[31] && strobe[3])
        log_clear_ns = time_ns;
    endfunction

    // An error was seen before another when it was answered, or its arrival handled, before the
    // other request was accepted. Errors closer together may be seen in either order, because a
    // request can wait in its port buffer before it is checked.
    function bit certainly_before(error_event_t first, error_event_t second);
      real done_ns = (first.kind == KIND_BARRIER) ? first.seen_ns + 3.0 * clk_ns : first.report_ns;
      return done_ns < second.seen_ns;
    endfunction

    function void check_error_log(bit [31:0] observed, real start_ns, real end_ns);
      bit must = 0;
      bit found = 0;
      foreach (events[i])
        must |= must_show(events[i], log_clear_ns, start_ns);
      if (!observed[31]) begin
        if (must)
          mismatch($sformatf("ERROR_LOG %08h: VALID should be set", observed));
        return;
      end
      foreach (events[i])
        if (!found && may_show(events[i], log_clear_ns, end_ns) &&
            (log_word(events[i]) == observed ||
             (events[i].either_kind && (log_word(events[i]) ^ observed) == 32'h3000_0000))) begin
          bit beaten = 0;
          foreach (events[j])
            if (events[j].certain && !events[j].cancelled && !events[j].lost &&
                events[j].seen_ns > log_clear_ns && certainly_before(events[j], events[i]))
              beaten = 1;
          found = !beaten;
        end
      if (!found) begin
        int first = -1;
        foreach (events[j])
          if (events[j].certain && !events[j].cancelled && !events[j].lost && events[j].seen_ns > log_clear_ns &&
              (first < 0 || events[j].seen_ns < events[first].seen_ns))
            first = j;
        if (first >= 0)
          mismatch($sformatf("ERROR_LOG %08h is not the first error since the last clear, %08h seen in cycle %0d is",
                             observed, log_word(events[first]), events[first].seen_cycle));
        else
          mismatch($sformatf("ERROR_LOG %08h matches no error since the last clear", observed));
        foreach (events[j])
          if (log_word(events[j]) == observed)
            $display("  logged error seen in cycle %0d at %0.1f ns, reported at %0.1f ns",
                     events[j].seen_cycle, events[j].seen_ns, events[j].report_ns);
      end
    endfunction

    // Latest time at which PENDING clears: 13 pclk cycles of rst_n high after the write
    function real pending_deadline(real write_ns);
      real start = write_ns;
      real span  = PENDING_MAX_PCLK * pclk_ns;
      bit  moved = 1;
      while (moved) begin
        moved = 0;
        foreach (core_fall_ns[i])
          if (core_fall_ns[i] <= start + span && core_rise_ns[i] > start) begin
            start = core_rise_ns[i];
            moved = 1;
          end
      end
      return start + span;
    endfunction

    // PENDING is certain in the read that directly follows the write, because the copy needs a
    // round trip through the synchronizers, and while rst_n stays low from the write on
    function bit pending_certain(real end_ns);
      if (pending_write_ns < 0.0)
        return 0;
      if (end_ns <= pending_write_ns + PENDING_MIN_PCLK * pclk_ns + 1.0)
        return 1;
      foreach (core_fall_ns[i])
        if (core_fall_ns[i] <= pending_write_ns && core_rise_ns[i] >= end_ns)
          return 1;
      return 0;
    endfunction

    function void check_membership(bit [31:0] observed, real start_ns, real end_ns);
      bit must = pending_certain(end_ns);
      bit may  = pending_write_ns >= 0.0 && start_ns <= pending_deadline(pending_write_ns);
      if (observed[31] != apb_valid || observed[7:0] != apb_members)
        mismatch($sformatf("MEMBERSHIP %08h, expected VALID %0d and members %02h",
                           observed, apb_valid, apb_members));
      if (must && !observed[30])
        mismatch($sformatf("MEMBERSHIP %08h: PENDING clear, written at %0.1f ns", observed,
                           pending_write_ns));
      if (observed[30] && !may)
        mismatch($sformatf("MEMBERSHIP %08h: PENDING still set at %0.1f ns, written at %0.1f ns",
                           observed, start_ns, pending_write_ns));
      if (apb_valid && !observed[30])
        membership_taken(end_ns);
    endfunction

    // ----------------------------------------------------------------------
    // Barriers
    // ----------------------------------------------------------------------

    // Arrivals taken on one edge, with valid and ready high. Non-members lose their mask bits as
    // soon as the membership no longer holds them.
    function void barrier_edge(bit [7:0] arrive_taken, bit [31:0] arrive_id, bit open,
                               longint cycle, real time_ns);
      bit [7:0] members;
      bit [7:0] arrivals [BARRIERS];
      members = membership_settled(time_ns);
      for (int b = 0; b < BARRIERS; b++) begin
        arrivals[b] = '0;
        bar_mask[b] &= members;
      end
      if (open)
        for (int core = 0; core < CORES; core++)
          if (arrive_taken[core]) begin
            int id = arrive_id[4*core +: 4];
            if (!members[core] || bar_mask[id][core]) begin
              error_event_t event_record;
              event_record.kind        = KIND_BARRIER;
              event_record.core        = core;
              event_record.opcode      = '0;
              event_record.addr        = 17'(id);
              event_record.seen_cycle  = cycle;
              event_record.seen_ns     = time_ns;
              event_record.report_ns   = time_ns + 3.0 * clk_ns;
              event_record.certain     = 1;
              event_record.cancelled   = 0;
              event_record.lost        = 0;
              events.push_back(event_record);
            end else begin
              arrivals[id][core] = 1;
            end
          end
      for (int b = 0; b < BARRIERS; b++) begin
        bar_mask[b] |= arrivals[b];
        if (open && members != 0 && (bar_mask[b] & members) == members) begin
          bar_phase[b] = ~bar_phase[b];
          bar_mask[b]  = '0;
        end
      end
      phase_history.push_front(bar_phase);
      while (phase_history.size() > 3)
        void'(phase_history.pop_back());
    endfunction

    // The phase seen before an edge may lag the model by up to two edges
    function void check_phase(bit [15:0] observed);
      for (int b = 0; b < BARRIERS; b++)
        if (observed[b] != phase_history[0][b] && observed[b] != phase_history[1][b] &&
            observed[b] != phase_history[2][b])
          mismatch($sformatf("bar_phase %04h: barrier %0d expected %0d", observed, b,
                             phase_history[0][b]));
    endfunction

    function void phase_cleared();
      bar_phase     = '0;
      phase_history = '{16'h0, 16'h0, 16'h0};
    endfunction

  endclass

endpackage
