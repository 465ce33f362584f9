// Isere-SPP reference model

package spp_model_pkg;

  localparam int COUNTER_COUNT = 17;
  localparam int CLEAR_EDGES = 257;
  localparam int HISTORY_DEPTH = 8;
  localparam int COUNTER_DELAY = 5;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  localparam bit [2:0] CTRL_DEFAULT = 3'h7;
  localparam bit [7:0] ISSUE_DEFAULT = 8'h00;
  localparam bit [7:0] LOW_DEFAULT = 8'hF0;
  localparam bit [6:0] TRAIN_DEFAULT = 7'd24;
  localparam bit [6:0] LA_DEFAULT = 7'd25;

  localparam bit [11:0] ADDR_CTRL = 12'h000;
  localparam bit [11:0] ADDR_ISSUE_THRESH = 12'h004;
  localparam bit [11:0] ADDR_LOW_THRESH = 12'h008;
  localparam bit [11:0] ADDR_TRAIN_THRESH = 12'h00C;
  localparam bit [11:0] ADDR_LA_THRESH = 12'h010;
  localparam bit [11:0] ADDR_COUNTER_CLEAR = 12'h014;
  localparam bit [11:0] ADDR_STATUS = 12'h018;
  localparam bit [11:0] ADDR_PARAMS = 12'h01C;
  localparam bit [11:0] ADDR_COUNTERS = 12'h100;

  typedef enum int {
    ACCESSES, OVERRUN_DROPS, CLEAR_DROPS, CANDIDATES, ISSUED_NORMAL, ISSUED_LOW,
    REJECTED, DUPLICATES, QUEUE_FULL_DROPS, PREFETCHES_SENT, PATTERN_DROPS,
    HISTORY_DROPS, USEFUL, EVICTIONS, EVICT_DROPS, TRAIN_EVENTS, TRAIN_DROPS
  } counter_e;

  typedef enum int {DECIDE_REJECT, DECIDE_LOW, DECIDE_NORMAL} decision_e;

  localparam int TABLE_PREFETCH = 0;
  localparam int TABLE_REJECT = 1;

  // Pins of one core cycle
  typedef struct {
    bit        rst_core_n;
    bit        rst_ctrl_n;
    bit        ctrl_edge;
    bit        acc_valid;
    bit [39:0] acc_addr;
    bit [15:0] acc_pc;
    bit [5:0]  acc_core;
    bit        acc_hit;
    bit        acc_prefetched;
    bit        ev_valid;
    bit [39:0] ev_addr;
    bit        ev_used;
    bit        pf_ready;
    bit        awvalid;
    bit [11:0] awaddr;
    bit        wvalid;
    bit [31:0] wdata;
    bit [3:0]  wstrb;
    bit        bready;
    bit        arvalid;
    bit [11:0] araddr;
    bit        rready;
  } pins_t;

  typedef struct {
    bit        valid;
    bit [39:0] addr;
    bit [15:0] pc;
    bit [5:0]  core;
    bit        hit;
    bit        prefetched;
  } access_t;

  typedef struct {
    bit [8:0] index;
    bit [6:0] delta_code;
  } pattern_update_t;

  typedef struct {
    bit        valid;
    int        walk;
    int        step;
    bit [11:0] signature;
    bit [8:0]  index;
    bit [33:0] page;
    bit [15:0] pc;
    bit [5:0]  core;
    int        offset_before;
    bit [63:0] data;
  } step_read_t;

  typedef struct {
    bit        valid;
    int        walk;
    int        step;
    bit [11:0] signature;
    bit [33:0] page;
    bit [15:0] pc;
    bit [5:0]  core;
    bit [6:0]  delta_code;
    int        offset;
    int        counter;
    int        count;
  } step_result_t;

  typedef struct {
    bit        valid;
    bit [39:0] line;
    bit [11:0] signature;
    bit [15:0] pc;
    bit [5:0]  core;
    bit [6:0]  confidence;
    bit [6:0]  delta_code;
    int        weight[5];
    int        sum;
    int        decision;
    bit        under;
  } candidate_t;

  typedef struct {
    bit [11:0] signature;
    bit [15:0] pc;
    bit [5:0]  offset;
    bit [6:0]  confidence;
    bit [6:0]  delta_code;
    int        step;
  } train_event_t;

  typedef struct {
    bit [8:0]  index;
    bit [63:0] data;
  } buffer_entry_t;

  typedef struct {
    bit        valid;
    int        table_id;
    bit [39:0] addr;
    bit [63:0] data;
  } lookup_t;

  typedef struct {
    bit        valid;
    bit [39:0] addr;
    bit        low;
    bit [5:0]  core;
  } prefetch_t;

  function automatic string counter_name(int index);
    counter_e name = counter_e'(index);
    return name.name();
  endfunction

  function automatic bit [11:0] next_signature(bit [11:0] signature, bit [6:0] delta_code);
    return (signature << 3) ^ {5'b0, delta_code};
  endfunction

  function automatic bit [8:0] pattern_index(bit [11:0] signature);
    return signature[8:0] ^ {6'b0, signature[11:9]};
  endfunction

  function automatic bit pattern_bank(bit [8:0] index);
    return index[0] ^ index[4] ^ index[8];
  endfunction

  function automatic int delta_value(bit [6:0] delta_code);
    return delta_code[6] ? int'(delta_code) - 128 : int'(delta_code);
  endfunction

  function automatic bit [11:0] feature_hash(int table_id, bit [11:0] signature, bit [15:0] pc,
                                             bit [5:0] offset, bit [6:0] confidence,
                                             bit [6:0] delta_code);
    case (table_id)
      0: return signature;
      1: return pc[11:0] ^ {8'b0, pc[15:12]};
      2: return {offset, offset};
      3: return {confidence[6:0], confidence[6:2]};
      default: return pc[11:0] ^ {pc[15:12], 8'b0} ^ {5'b0, delta_code};
    endcase
  endfunction

  function automatic int weight_column(bit [11:0] hash);
    return (hash[11:9] < 6) ? int'(hash[11:9]) : int'(hash[11:9]) - 6;
  endfunction

  function automatic int weight_get(bit [31:0] word, int column);
    bit [4:0] field = word[column*5 +: 5];
    return field[4] ? int'(field) - 32 : int'(field);
  endfunction

  function automatic bit [31:0] weight_move(bit [31:0] word, int column, int step);
    int value = weight_get(word, column) + step;
    bit [31:0] result = word;
    if (value > 15) value = 15;
    if (value < -16) value = -16;
    result[column*5 +: 5] = 5'(value);
    return result;
  endfunction

  function automatic int weight_clamps(bit [31:0] word, int column, int step);
    int value = weight_get(word, column);
    if (step > 0 && value == 15) return 1;
    if (step < 0 && value == -16) return -1;
    return 0;
  endfunction

  function automatic train_event_t history_event(bit [63:0] entry, bit [39:0] addr, int step);
    train_event_t result;
    result.signature = entry[31:20];
    result.pc = entry[47:32];
    result.confidence = entry[54:48];
    result.delta_code = entry[61:55];
    result.offset = addr[5:0];
    result.step = step;
    return result;
  endfunction

  // Pattern entry update rule
  function automatic bit [63:0] pattern_apply(bit [63:0] entry, bit [6:0] delta_code);
    int code[4];
    int counter[4];
    int count = int'(entry[47:44]);
    int found = -1;
    int lowest = 0;
    int best = 0;
    bit [63:0] result = '0;
    for (int slot = 0; slot < 4; slot++) begin
      code[slot] = int'(entry[slot*11 +: 7]);
      counter[slot] = int'(entry[slot*11 + 7 +: 4]);
      if (found < 0 && code[slot] == int'(delta_code)) found = slot;
    end
    if (found >= 0) begin
      counter[found] = counter[found] + 1;
    end else begin
      for (int slot = 1; slot < 4; slot++)
        if (counter[slot] < counter[lowest]) lowest = slot;
      code[lowest] = int'(delta_code);
      counter[lowest] = 1;
    end
    count = count + 1;
    if (count == 16) begin
      count = 8;
      for (int slot = 0; slot < 4; slot++) counter[slot] = counter[slot] >> 1;
    end
    for (int slot = 1; slot < 4; slot++)
      if (counter[slot] > counter[best]) best = slot;
    for (int slot = 0; slot < 4; slot++) begin
      result[slot*11 +: 7] = 7'(code[slot]);
      result[slot*11 + 7 +: 4] = 4'(counter[slot]);
    end
    result[47:44] = 4'(count);
    result[49:48] = 2'(best);
    return result;
  endfunction

  class spp_model;

    int queue_depth;
    bit depth_confirmed;
    pins_t pin;
    longint unsigned cycle;

    // Knowledge of the state after power-up
    bit core_known;
    bit axi_known;

    // Configuration registers
    bit [2:0] cfg_ctrl;
    bit [7:0] cfg_issue;
    bit [7:0] cfg_low;
    bit [6:0] cfg_train;
    bit [6:0] cfg_la;

    // Macros
    bit [33:0] signature_mem[256];
    bit [63:0] pattern_mem[512];
    bit [31:0] weight_mem[5][512];
    bit [63:0] history_mem[2][512];

    // Access input and reset state
    access_t access_e1;
    access_t access_e2;
    bit accepted_last;
    int clear_left;
    bit clearing_now;
    bit [1:0] status_now;
    bit [1:0] status_before;
    bit reset_before;
    // The core side takes rst_core_n through one register beside the pin
    bit core_rst_n;
    bit core_rst_n_next;

    // Signature table to lookahead
    bit walk_start;
    bit [11:0] walk_start_signature;
    bit update_post;
    pattern_update_t update_posted;

    // Pattern update unit
    pattern_update_t update_fifo[$];
    bit cache_valid;
    bit cache_dirty;
    bit [8:0] cache_index;
    bit [63:0] cache_data;
    bit update_read_pending;

    // Lookahead
    int walk_id;
    bit walk_live;
    int ended_walk;
    int confidence_last;
    step_read_t step_read;
    step_result_t step_result;
    bit [11:0] step_next_signature;
    int step_next_offset;

    // Perceptron filter
    candidate_t candidate;
    candidate_t weighed;
    candidate_t summed;
    candidate_t decision1;
    candidate_t decision2;
    bit wb_valid[5];
    bit wb_dirty[5];
    bit [8:0] wb_word[5];
    bit [31:0] wb_data[5];
    bit req_valid[5];
    bit [8:0] req_word[5];
    int req_column[5];
    int req_step[5];
    bit req_read[5];
    train_event_t train_fifo[$];
    train_event_t train_posts[$];

    // Prefetch and reject tables
    buffer_entry_t history_buffer[2][$];
    lookup_t access_lookup;
    lookup_t evict_lookup;

    // Eviction input
    bit ev_reg_valid;
    bit [39:0] ev_reg_addr;
    bit ev_reg_used;
    bit [39:0] evict_queue[$];
    int evict_queue_start;

    // Issue queue
    prefetch_t issue_queue[$];
    prefetch_t staged;
    prefetch_t out;
    bit inserted;
    bit [39:0] inserted_line;
    bit delivered;
    bit [39:0] delivered_line;

    // AXI slave
    bit awready;
    bit bvalid;
    bit [1:0] bresp;
    bit arready;
    bit rvalid;
    bit [1:0] rresp;
    bit [31:0] rdata;
    bit [31:0] rdata_low;
    bit [31:0] rdata_high;
    bit rdata_alt_valid;
    bit [31:0] rdata_alt;
    bit read_done;
    bit [11:0] read_done_addr;

    // Counters
    int unsigned counter[COUNTER_COUNT];
    int unsigned events[COUNTER_COUNT];
    int unsigned counter_history[COUNTER_COUNT][HISTORY_DEPTH];
    int unsigned event_history[COUNTER_COUNT][HISTORY_DEPTH];
    int unsigned counter_slack[COUNTER_COUNT];
    int clear_hold;
    int slack_window;

    // Scenario statistics
    int unsigned stat[string];

    function new(int depth = 64);
      queue_depth = depth;
      depth_confirmed = 0;
      cycle = 0;
      core_known = 0;
      axi_known = 0;
      // The reset register is unknown at power-up, so nothing is checked until it has sampled the pin
      core_rst_n = 1;
      core_rst_n_next = 1;
      config_defaults();
      core_reset();
      axi_reset();
      status_now = 0;
      status_before = 0;
      reset_before = 0;
    endfunction

    function int unsigned stat_of(string name);
      return stat.exists(name) ? stat[name] : 0;
    endfunction

    function void config_defaults();
      cfg_ctrl = CTRL_DEFAULT;
      cfg_issue = ISSUE_DEFAULT;
      cfg_low = LOW_DEFAULT;
      cfg_train = TRAIN_DEFAULT;
      cfg_la = LA_DEFAULT;
    endfunction

    // One core edge with the pins of the cycle that it ends
    function void step(pins_t pins);
      pin = pins;
      cycle++;
      core_rst_n = core_rst_n_next;
      core_rst_n_next = pin.rst_core_n;
      for (int i = 0; i < COUNTER_COUNT; i++) events[i] = 0;
      status_before = status_now;
      status_now = core_rst_n ? {clear_left > 0, 1'b0} : 2'b01;
      inserted = 0;
      delivered = 0;
      read_done = 0;
      if (!core_rst_n) core_reset();
      if (core_rst_n) core_edge();
      core_known = core_known || !core_rst_n;
      count_update();
      record_history();
      if (pin.ctrl_edge) axi_slave();
      reset_before = !core_rst_n;
    endfunction

    function void core_edge();
      clearing_now = clear_left > 0;
      evict_queue_start = evict_queue.size();
      issue_queue_unit();
      filter_history();
      perceptron_decision();
      weight_tables();
      lookahead_confidence();
      lookahead_data();
      signature_table();
      lookahead_read_and_update();
      access_input();
      eviction_input();
      if (clear_left > 0) clear_left--;
    endfunction

    // Access input
    function void access_input();
      bit accepted = 0;
      access_e2 = access_e1;
      if (pin.acc_valid) begin
        if (clearing_now) events[CLEAR_DROPS]++;
        else if (accepted_last) events[OVERRUN_DROPS]++;
        else begin
          accepted = 1;
          events[ACCESSES]++;
        end
      end
      access_e1.valid = accepted;
      access_e1.addr = pin.acc_addr;
      access_e1.pc = pin.acc_pc;
      access_e1.core = pin.acc_core;
      access_e1.hit = pin.acc_hit;
      access_e1.prefetched = pin.acc_prefetched;
      accepted_last = accepted;
    endfunction

    // Signature table, cycle 2 of an access
    function void signature_table();
      bit [33:0] page = access_e2.addr[39:6];
      bit [7:0] row = page[7:0] ^ page[15:8];
      bit [14:0] tag = page[22:8];
      bit [5:0] offset = access_e2.addr[5:0];
      bit [33:0] entry = signature_mem[row];
      bit [5:0] last = entry[21:16];
      bit [11:0] signature = entry[33:22];
      int delta;
      walk_start = 0;
      update_post = 0;
      if (!access_e2.valid) return;
      if (!entry[0] || entry[15:1] != tag) begin
        walk_start_signature = 12'h000;
        stat["signature_miss"]++;
      end else begin
        delta = int'(offset) - int'(last);
        if (delta == 0) begin
          walk_start_signature = signature;
          stat["signature_delta_zero"]++;
        end else begin
          update_post = 1;
          update_posted.index = pattern_index(signature);
          update_posted.delta_code = 7'(delta);
          walk_start_signature = next_signature(signature, 7'(delta));
          stat["signature_hit"]++;
        end
      end
      signature_mem[row] = {walk_start_signature, offset, tag, 1'b1};
      walk_start = 1;
    endfunction

    // Pattern update unit, with the bank that a step read takes at this edge
    function void pattern_update(bit step_reads, bit step_bank);
      int fifo_start = update_fifo.size();
      if (update_read_pending) begin
        cache_valid = 1;
        cache_dirty = 1;
        cache_index = update_fifo[0].index;
        if (pattern_mem[update_fifo[0].index][47:44] == 15) stat["pattern_halving"]++;
        cache_data = pattern_apply(pattern_mem[update_fifo[0].index], update_fifo[0].delta_code);
        void'(update_fifo.pop_front());
        update_read_pending = 0;
        stat["pattern_fill"]++;
      end else if (cache_valid && cache_dirty &&
                   !(step_reads && step_bank == pattern_bank(cache_index))) begin
        pattern_mem[cache_index] = cache_data;
        cache_dirty = 0;
        stat["pattern_write"]++;
      end else if (fifo_start > 0 && cache_valid && update_fifo[0].index == cache_index) begin
        if (cache_data[47:44] == 15) stat["pattern_halving"]++;
        cache_data = pattern_apply(cache_data, update_fifo[0].delta_code);
        cache_dirty = 1;
        void'(update_fifo.pop_front());
        stat["pattern_merge"]++;
      end else if (fifo_start > 0 && !(cache_valid && cache_dirty) &&
                   !(step_reads && step_bank == pattern_bank(update_fifo[0].index))) begin
        update_read_pending = 1;
        stat["pattern_read"]++;
      end else if (fifo_start > 0) begin
        stat["pattern_wait"]++;
      end
      if (update_post) begin
        if (fifo_start == 4) begin
          events[PATTERN_DROPS]++;
        end else begin
          update_fifo.push_back(update_posted);
        end
      end
    endfunction

    // Lookahead, confidence stage: the cycle after a step's data cycle
    function void lookahead_confidence();
      int prior;
      int quotient;
      int confidence = 0;
      bit ends = 0;
      candidate = '{default: 0};
      if (!step_result.valid) return;
      if (step_result.walk == ended_walk) begin
        stat["walk_step_discarded"]++;
        return;
      end
      prior = (step_result.step == 1) ? 127 : confidence_last;
      if (step_result.count == 0) begin
        ends = 1;
        stat["walk_end_untrained"]++;
      end else if (step_result.offset < 0 || step_result.offset > 63) begin
        ends = 1;
        stat["walk_end_boundary"]++;
      end else begin
        quotient = (16 * step_result.counter) / step_result.count;
        confidence = (prior * quotient) / 16 - 1;
        if (confidence < 0) confidence = 0;
        if (confidence == 0 || confidence < int'(cfg_la)) begin
          ends = 1;
          stat["walk_end_confidence"]++;
        end
      end
      confidence_last = confidence;
      if (ends) begin
        ended_walk = step_result.walk;
        if (step_result.walk == walk_id) walk_live = 0;
        return;
      end
      candidate.valid = 1;
      candidate.line = {step_result.page, 6'(step_result.offset)};
      candidate.signature = step_result.signature;
      candidate.pc = step_result.pc;
      candidate.core = step_result.core;
      candidate.confidence = 7'(confidence);
      candidate.delta_code = step_result.delta_code;
      if (step_result.step > 2) stat["walk_step_beyond_two"]++;
    endfunction

    // Lookahead, data stage: best delta and the next step's signature
    function void lookahead_data();
      bit [63:0] entry = step_read.data;
      int slot = int'(entry[49:48]);
      step_result = '{default: 0};
      if (!step_read.valid) return;
      step_result.valid = 1;
      step_result.walk = step_read.walk;
      step_result.step = step_read.step;
      step_result.signature = step_read.signature;
      step_result.page = step_read.page;
      step_result.pc = step_read.pc;
      step_result.core = step_read.core;
      step_result.delta_code = entry[slot*11 +: 7];
      step_result.counter = int'(entry[slot*11 + 7 +: 4]);
      step_result.count = int'(entry[47:44]);
      step_result.offset = step_read.offset_before + delta_value(step_result.delta_code);
      step_next_signature = next_signature(step_read.signature, step_result.delta_code);
      step_next_offset = step_result.offset;
    endfunction

    // Lookahead, step read at this edge, then the update unit and the read data
    function void lookahead_read_and_update();
      step_read_t read_now = '{default: 0};
      bit enable = cfg_ctrl[0];
      if (walk_start) begin
        walk_live = 0;
        if (enable) begin
          walk_id++;
          walk_live = 1;
          read_now.valid = 1;
          read_now.walk = walk_id;
          read_now.step = 1;
          read_now.signature = walk_start_signature;
          read_now.page = access_e2.addr[39:6];
          read_now.pc = access_e2.pc;
          read_now.core = access_e2.core;
          read_now.offset_before = int'(access_e2.addr[5:0]);
          if (step_read.valid && step_read.walk == walk_id - 1) stat["walk_cut_by_access"]++;
        end
      end else if (!enable) begin
        walk_live = 0;
      end else if (walk_live && step_read.valid && step_read.walk == walk_id) begin
        read_now.valid = 1;
        read_now.walk = walk_id;
        read_now.step = step_read.step + 1;
        read_now.signature = step_next_signature;
        read_now.page = step_read.page;
        read_now.pc = step_read.pc;
        read_now.core = step_read.core;
        read_now.offset_before = step_next_offset;
      end
      if (read_now.valid) read_now.index = pattern_index(read_now.signature);
      pattern_update(read_now.valid, pattern_bank(read_now.index));
      if (read_now.valid) begin
        if (cache_valid && cache_index == read_now.index) begin
          read_now.data = cache_data;
          stat["step_from_cache"]++;
        end else begin
          read_now.data = pattern_mem[read_now.index];
        end
      end
      step_read = read_now;
    endfunction

    // Perceptron filter, sum and decision
    function void perceptron_decision();
      int sum = 0;
      decision2 = decision1;
      decision1 = summed;
      summed = weighed;
      if (!decision1.valid) return;
      for (int t = 0; t < 5; t++) sum += decision1.weight[t];
      decision1.sum = sum;
      if (!cfg_ctrl[1]) decision1.decision = DECIDE_NORMAL;
      else if (sum >= int'($signed(cfg_issue))) decision1.decision = DECIDE_NORMAL;
      else if (sum >= int'($signed(cfg_low))) decision1.decision = DECIDE_LOW;
      else decision1.decision = DECIDE_REJECT;
      decision1.under = ((sum < 0) ? -sum : sum) < int'(cfg_train);
      events[CANDIDATES]++;
      case (decision1.decision)
        DECIDE_NORMAL: events[ISSUED_NORMAL]++;
        DECIDE_LOW: events[ISSUED_LOW]++;
        default: events[REJECTED]++;
      endcase
      if (sum == 75) stat["sum_maximum"]++;
      if (sum == -80) stat["sum_minimum"]++;
    endfunction

    // Weight tables: candidate reads, training requests, write-back, training FIFO
    function void weight_tables();
      bit idle_start = 1;
      int fifo_start = train_fifo.size();
      int entered = 0;
      bit [11:0] hash;
      bit [8:0] word;
      bit [31:0] data;
      bit wb_dirty_start;
      bit [8:0] wb_word_start;
      bit [31:0] wb_data_start;
      bit merged;
      train_event_t head;
      candidate_t next_weighed = candidate;
      for (int t = 0; t < 5; t++) if (req_valid[t]) idle_start = 0;
      for (int t = 0; t < 5; t++) begin
        hash = feature_hash(t, candidate.signature, candidate.pc, candidate.line[5:0],
                            candidate.confidence, candidate.delta_code);
        word = hash[8:0];
        wb_dirty_start = wb_valid[t] && wb_dirty[t];
        wb_word_start = wb_word[t];
        wb_data_start = wb_data[t];
        merged = 0;
        if (req_valid[t]) begin
          if (wb_valid[t] && wb_word[t] == req_word[t]) begin
            if (weight_clamps(wb_data[t], req_column[t], req_step[t]) > 0) stat["weight_clamp_high"]++;
            if (weight_clamps(wb_data[t], req_column[t], req_step[t]) < 0) stat["weight_clamp_low"]++;
            wb_data[t] = weight_move(wb_data[t], req_column[t], req_step[t]);
            wb_dirty[t] = 1;
            req_valid[t] = 0;
            merged = 1;
            stat["weight_merge"]++;
          end else if (wb_valid[t] && wb_dirty[t]) begin
            stat["weight_wait_writeback"]++;
          end else if (req_read[t]) begin
            wb_valid[t] = 1;
            wb_dirty[t] = 1;
            wb_word[t] = req_word[t];
            if (weight_clamps(weight_mem[t][req_word[t]], req_column[t], req_step[t]) > 0)
              stat["weight_clamp_high"]++;
            if (weight_clamps(weight_mem[t][req_word[t]], req_column[t], req_step[t]) < 0)
              stat["weight_clamp_low"]++;
            wb_data[t] = weight_move(weight_mem[t][req_word[t]], req_column[t], req_step[t]);
            req_valid[t] = 0;
            req_read[t] = 0;
            stat["weight_fill"]++;
          end else if (candidate.valid && word == req_word[t]) begin
            req_read[t] = 1;
            stat["weight_read_with_candidate"]++;
          end else if (!candidate.valid || word[0] != req_word[t][0]) begin
            req_read[t] = 1;
            stat["weight_own_read"]++;
          end else begin
            stat["weight_wait_candidate"]++;
          end
        end
        if (wb_dirty_start && !merged && !(candidate.valid && word[0] == wb_word_start[0])) begin
          weight_mem[t][wb_word_start] = wb_data_start;
          wb_dirty[t] = 0;
          stat["weight_writeback"]++;
        end
        if (candidate.valid) begin
          data = (wb_valid[t] && wb_word[t] == word) ? wb_data[t] : weight_mem[t][word];
          next_weighed.weight[t] = weight_get(data, weight_column(hash));
          if (next_weighed.weight[t] == 15) stat["weight_at_maximum"]++;
          if (next_weighed.weight[t] == -16) stat["weight_at_minimum"]++;
        end
      end
      weighed = next_weighed;

      // Training FIFO posts, access event first
      if (train_posts.size() == 2) stat["train_two_events"]++;
      foreach (train_posts[i]) begin
        if (cfg_ctrl[2]) begin
          if (fifo_start + entered < 4) begin
            train_fifo.push_back(train_posts[i]);
            entered++;
            events[TRAIN_EVENTS]++;
          end else begin
            events[TRAIN_DROPS]++;
          end
        end
      end
      train_posts.delete();

      // Dispatch of the FIFO head into the five request registers
      if (idle_start && fifo_start > 0) begin
        head = train_fifo.pop_front();
        for (int t = 0; t < 5; t++) begin
          hash = feature_hash(t, head.signature, head.pc, head.offset, head.confidence,
                              head.delta_code);
          req_valid[t] = 1;
          req_word[t] = hash[8:0];
          req_column[t] = weight_column(hash);
          req_step[t] = head.step;
          req_read[t] = 0;
        end
        stat["train_dispatch"]++;
      end
    endfunction

    // Prefetch and reject tables: lookups, events, write buffers
    function void filter_history();
      bit [63:0] entry;
      lookup_t access_now;
      lookup_t evict_now;
      int post_table;
      buffer_entry_t post;
      buffer_entry_t oldest;
      int size_start;
      bit replaced;
      bit busy;

      // Access lookup result, in its data cycle
      entry = access_lookup.data;
      if (access_lookup.valid && entry[0] && entry[19:1] == access_lookup.addr[27:9]) begin
        if (access_lookup.table_id == TABLE_PREFETCH) begin
          events[USEFUL]++;
          stat["useful_hit"]++;
          if (entry[63]) train_posts.push_back(history_event(entry, access_lookup.addr, 1));
        end else begin
          stat["reject_hit"]++;
          train_posts.push_back(history_event(entry, access_lookup.addr, 1));
        end
      end

      // Eviction lookup result, in its data cycle
      entry = evict_lookup.data;
      if (evict_lookup.valid && entry[0] && entry[19:1] == evict_lookup.addr[27:9]) begin
        stat["unused_hit"]++;
        train_posts.push_back(history_event(entry, evict_lookup.addr, -1));
      end

      // Lookups at this edge, the access first
      access_now = '{valid: 0, table_id: TABLE_PREFETCH, addr: access_e1.addr, data: 0};
      if (access_e1.valid && access_e1.hit && access_e1.prefetched) access_now.valid = 1;
      if (access_e1.valid && !access_e1.hit) begin
        access_now.valid = 1;
        access_now.table_id = TABLE_REJECT;
      end
      evict_now = '{valid: 0, table_id: TABLE_PREFETCH, addr: 0, data: 0};
      if (evict_queue.size() > 0) begin
        if (access_now.valid && access_now.table_id == TABLE_PREFETCH &&
            access_now.addr[0] == evict_queue[0][0]) begin
          stat["evict_lookup_wait"]++;
        end else begin
          evict_now.valid = 1;
          evict_now.addr = evict_queue.pop_front();
        end
      end

      // Decision write posted at this edge
      post_table = (decision1.decision == DECIDE_REJECT) ? TABLE_REJECT : TABLE_PREFETCH;
      post.index = decision1.line[8:0];
      post.data = {decision1.under, decision1.decision == DECIDE_LOW, decision1.delta_code,
                   decision1.confidence, decision1.pc, decision1.signature,
                   decision1.line[27:9], 1'b1};

      // Write buffers: the post, then the drain of the oldest entry into a free bank
      for (int table_id = 0; table_id < 2; table_id++) begin
        size_start = history_buffer[table_id].size();
        replaced = 0;
        if (size_start > 0) oldest = history_buffer[table_id][0];
        if (decision1.valid && post_table == table_id) begin
          foreach (history_buffer[table_id][i]) begin
            if (!replaced && history_buffer[table_id][i].index == post.index) begin
              history_buffer[table_id][i].data = post.data;
              replaced = 1;
              stat["history_replace"]++;
            end
          end
          if (!replaced && size_start < 4) history_buffer[table_id].push_back(post);
          if (!replaced && size_start >= 4) events[HISTORY_DROPS]++;
        end
        if (size_start > 0) begin
          busy = (access_now.valid && access_now.table_id == table_id &&
                  access_now.addr[0] == oldest.index[0]) ||
                 (evict_now.valid && table_id == TABLE_PREFETCH &&
                  evict_now.addr[0] == oldest.index[0]) ||
                 (decision1.valid && post_table == table_id && post.index == oldest.index);
          if (busy) stat["history_drain_wait"]++;
          if (!busy) history_mem[table_id][oldest.index] = history_buffer[table_id][0].data;
          if (!busy) void'(history_buffer[table_id].pop_front());
        end
      end

      // Read data, a buffer entry before the macro
      access_now.data = history_mem[access_now.table_id][access_now.addr[8:0]];
      foreach (history_buffer[access_now.table_id][i])
        if (history_buffer[access_now.table_id][i].index == access_now.addr[8:0])
          access_now.data = history_buffer[access_now.table_id][i].data;
      evict_now.data = history_mem[TABLE_PREFETCH][evict_now.addr[8:0]];
      foreach (history_buffer[TABLE_PREFETCH][i])
        if (history_buffer[TABLE_PREFETCH][i].index == evict_now.addr[8:0])
          evict_now.data = history_buffer[TABLE_PREFETCH][i].data;
      access_lookup = access_now;
      evict_lookup = evict_now;
    endfunction

    // Eviction input and queue
    function void eviction_input();
      if (ev_reg_valid && !ev_reg_used) begin
        if (evict_queue_start == 4) begin
          events[EVICT_DROPS]++;
        end else begin
          evict_queue.push_back(ev_reg_addr);
          events[EVICTIONS]++;
        end
      end
      ev_reg_valid = 0;
      if (pin.ev_valid) begin
        if (clearing_now) begin
          events[CLEAR_DROPS]++;
        end else begin
          ev_reg_valid = 1;
          ev_reg_addr = pin.ev_addr;
          ev_reg_used = pin.ev_used;
        end
      end
    endfunction

    // Issue queue, staged and output registers
    function void issue_queue_unit();
      bit insert = 0;
      bit duplicate = 0;
      bit advance = !out.valid || pin.pf_ready;
      bit staged_free = !staged.valid || advance;
      bit queue_empty = issue_queue.size() == 0;
      prefetch_t line;
      if (decision2.valid && decision2.decision != DECIDE_REJECT) begin
        foreach (issue_queue[i]) if (issue_queue[i].addr == decision2.line) duplicate = 1;
        if (staged.valid && staged.addr == decision2.line) duplicate = 1;
        if (out.valid && out.addr == decision2.line) duplicate = 1;
        if (duplicate) begin
          events[DUPLICATES]++;
          if (out.valid && out.addr == decision2.line && pin.pf_ready) stat["duplicate_of_taken_output"]++;
        end else if (issue_queue.size() == queue_depth) begin
          events[QUEUE_FULL_DROPS]++;
        end else begin
          insert = 1;
          line.valid = 1;
          line.addr = decision2.line;
          line.low = decision2.decision == DECIDE_LOW;
          line.core = decision2.core;
          inserted = 1;
          inserted_line = decision2.line;
        end
      end
      if (out.valid && pin.pf_ready) begin
        events[PREFETCHES_SENT]++;
        delivered = 1;
        delivered_line = out.addr;
      end
      if (advance) out = staged;
      if (staged_free) begin
        if (!queue_empty) begin
          staged = issue_queue.pop_front();
        end else if (insert) begin
          staged = line;
          insert = 0;
        end else begin
          staged = '{default: 0};
        end
      end
      if (insert) issue_queue.push_back(line);
      if (issue_queue.size() == queue_depth) stat["queue_full"]++;
    endfunction

    // Counters with their clear
    function void count_update();
      int slot = int'(cycle % HISTORY_DEPTH);
      for (int i = 0; i < COUNTER_COUNT; i++) begin
        if (!core_rst_n || clear_hold > 0) counter[i] = 0;
        else counter[i] += events[i];
        if (slack_window > 0) counter_slack[i] += events[i];
        event_history[i][slot] = events[i];
      end
      if (clear_hold > 0) clear_hold--;
      if (slack_window > 0) slack_window--;
    endfunction

    function void record_history();
      int slot = int'(cycle % HISTORY_DEPTH);
      for (int i = 0; i < COUNTER_COUNT; i++) counter_history[i][slot] = counter[i];
    endfunction

    // AXI4-Lite slave and register map, at a ctrl edge
    function void axi_reset();
      awready = 0;
      bvalid = 0;
      bresp = 0;
      arready = 0;
      rvalid = 0;
      rresp = 0;
      rdata = 0;
      rdata_low = 0;
      rdata_high = 0;
      rdata_alt_valid = 0;
      rdata_alt = 0;
    endfunction

    function void axi_slave();
      bit write_handshake = awready && pin.awvalid && pin.wvalid;
      bit read_handshake = arready && pin.arvalid;
      bit raise_write = !awready && pin.awvalid && pin.wvalid && !bvalid && pin.rst_ctrl_n;
      bit raise_read = !arready && pin.arvalid && !rvalid && pin.rst_ctrl_n;
      bit [11:0] write_word = {pin.awaddr[11:2], 2'b00};
      bit [11:0] read_word = {pin.araddr[11:2], 2'b00};
      bit write_mapped;
      bit clear_request = 0;
      bit [1:0] read_resp = RESP_OKAY;
      bit [31:0] read_low = 0;
      bit [31:0] read_high = 0;
      bit read_alt_valid = 0;
      bit [31:0] read_alt = 0;
      int index;
      int unsigned value;
      longint lowest;
      longint highest;

      // Read data of the register map, old values
      case (read_word)
        ADDR_CTRL: read_low = {29'b0, cfg_ctrl};
        ADDR_ISSUE_THRESH: read_low = {24'b0, cfg_issue};
        ADDR_LOW_THRESH: read_low = {24'b0, cfg_low};
        ADDR_TRAIN_THRESH: read_low = {25'b0, cfg_train};
        ADDR_LA_THRESH: read_low = {25'b0, cfg_la};
        ADDR_COUNTER_CLEAR: read_low = 0;
        ADDR_STATUS: read_low = {30'b0, status_now};
        ADDR_PARAMS: read_low = 32'(queue_depth & 8'hFF);
        default: read_resp = RESP_SLVERR;
      endcase
      read_high = read_low;

      // A status bit may come from the pin or from a register behind it
      if (read_word == ADDR_STATUS && status_before != status_now) begin
        read_alt_valid = 1;
        read_alt = {30'b0, status_before};
      end

      // Any depth in the specification's range until the bench has read it once
      if (read_word == ADDR_PARAMS && !depth_confirmed) begin
        read_low = 40;
        read_high = 96;
      end

      // A counter may lag its events by a few cycles
      if (read_word >= ADDR_COUNTERS && read_word < ADDR_COUNTERS + 4 * COUNTER_COUNT) begin
        index = int'((read_word - ADDR_COUNTERS) >> 2);
        read_resp = RESP_OKAY;
        lowest = counter[index];
        highest = counter[index];
        for (int back = 1; back <= COUNTER_DELAY; back++) begin
          value = counter_history[index][int'((cycle - back) % HISTORY_DEPTH)];
          if (value < lowest) lowest = value;
          if (value > highest) highest = value;
        end
        if (!core_rst_n) lowest = 0;
        lowest = lowest - counter_slack[index];
        highest = highest + counter_slack[index];
        if (lowest < 0) lowest = 0;
        if (!core_rst_n && reset_before) highest = 0;
        read_low = 32'(lowest);
        read_high = 32'(highest);
      end

      // Read channel
      if (read_handshake) begin
        rvalid = 1;
        read_done = 1;
        read_done_addr = pin.araddr;
        rresp = pin.rst_ctrl_n ? read_resp : RESP_SLVERR;
        rdata_low = pin.rst_ctrl_n ? read_low : 0;
        rdata_high = pin.rst_ctrl_n ? read_high : 0;
        rdata_alt_valid = pin.rst_ctrl_n && read_alt_valid;
        rdata_alt = read_alt;
        rdata = rdata_low;
        if (!pin.rst_ctrl_n) stat["read_at_ctrl_reset"]++;
      end else if (rvalid && pin.rready) begin
        rvalid = 0;
      end

      // Write channel
      write_mapped = write_word <= ADDR_COUNTER_CLEAR;
      if (write_handshake) begin
        bvalid = 1;
        bresp = (pin.rst_ctrl_n && write_mapped) ? RESP_OKAY : RESP_SLVERR;
        if (!pin.rst_ctrl_n) stat["write_at_ctrl_reset"]++;
      end else if (bvalid && pin.bready) begin
        bvalid = 0;
      end
      if (write_handshake && pin.rst_ctrl_n && pin.wstrb[0]) begin
        case (write_word)
          ADDR_CTRL: cfg_ctrl = pin.wdata[2:0];
          ADDR_ISSUE_THRESH: cfg_issue = pin.wdata[7:0];
          ADDR_LOW_THRESH: cfg_low = pin.wdata[7:0];
          ADDR_TRAIN_THRESH: cfg_train = pin.wdata[6:0];
          ADDR_LA_THRESH: cfg_la = pin.wdata[6:0];
          ADDR_COUNTER_CLEAR: clear_request = pin.wdata[0];
          default: ;
        endcase
      end

      // Counter clear, with slack for events that the design may count either side of it
      if (clear_request) begin
        for (int i = 0; i < COUNTER_COUNT; i++) begin
          for (int back = 0; back < COUNTER_DELAY; back++)
            counter_slack[i] += event_history[i][int'((cycle - back) % HISTORY_DEPTH)];
          counter[i] = 0;
        end
        clear_hold = 2;
        slack_window = COUNTER_DELAY + 2;
        stat["counter_clear"]++;
      end

      // Readies, then the ctrl reset
      awready = raise_write;
      arready = raise_read;
      if (!pin.rst_ctrl_n) begin
        cfg_ctrl = CTRL_DEFAULT;
        cfg_issue = ISSUE_DEFAULT;
        cfg_low = LOW_DEFAULT;
        cfg_train = TRAIN_DEFAULT;
        cfg_la = LA_DEFAULT;
      end
      // Both resets: rst_ctrl_n low while the core side is in reset or its pin is low
      if (!pin.rst_ctrl_n && (!core_rst_n || !pin.rst_core_n)) begin
        bvalid = 0;
        bresp = 0;
        rvalid = 0;
        rresp = 0;
        rdata = 0;
        rdata_low = 0;
        rdata_high = 0;
        rdata_alt_valid = 0;
        axi_known = 1;
      end
    endfunction

    // The bench reports the value that it saw for a read with a range
    function void settle_rdata(bit [31:0] value);
      rdata = value;
      rdata_low = value;
      rdata_high = value;
      rdata_alt_valid = 0;
    endfunction

    function bit rdata_matches(bit [31:0] value);
      if (rdata_alt_valid && value == rdata_alt) return 1;
      return value >= rdata_low && value <= rdata_high;
    endfunction

    // Core reset and the post-reset clear
    function void core_reset();
      foreach (signature_mem[i]) signature_mem[i] = '0;
      foreach (pattern_mem[i]) pattern_mem[i] = '0;
      for (int t = 0; t < 5; t++)
        for (int w = 0; w < 512; w++) weight_mem[t][w] = '0;
      for (int t = 0; t < 2; t++)
        for (int i = 0; i < 512; i++) history_mem[t][i] = '0;
      access_e1 = '{default: 0};
      access_e2 = '{default: 0};
      accepted_last = 0;
      clear_left = CLEAR_EDGES;
      walk_start = 0;
      update_post = 0;
      update_fifo.delete();
      cache_valid = 0;
      cache_dirty = 0;
      cache_index = '0;
      cache_data = '0;
      update_read_pending = 0;
      walk_live = 0;
      ended_walk = -1;
      walk_id = 0;
      confidence_last = 0;
      step_read = '{default: 0};
      step_result = '{default: 0};
      candidate = '{default: 0};
      weighed = '{default: 0};
      summed = '{default: 0};
      decision1 = '{default: 0};
      decision2 = '{default: 0};
      for (int t = 0; t < 5; t++) begin
        wb_valid[t] = 0;
        wb_dirty[t] = 0;
        wb_word[t] = '0;
        wb_data[t] = '0;
        req_valid[t] = 0;
        req_word[t] = '0;
        req_column[t] = 0;
        req_step[t] = 0;
        req_read[t] = 0;
      end
      train_fifo.delete();
      train_posts.delete();
      history_buffer[0].delete();
      history_buffer[1].delete();
      access_lookup = '{default: 0};
      evict_lookup = '{default: 0};
      ev_reg_valid = 0;
      ev_reg_addr = '0;
      ev_reg_used = 0;
      evict_queue.delete();
      issue_queue.delete();
      staged = '{default: 0};
      out = '{default: 0};
      for (int i = 0; i < COUNTER_COUNT; i++) begin
        counter[i] = 0;
        counter_slack[i] = 0;
      end
      clear_hold = 0;
      slack_window = 0;
    endfunction

  endclass

endpackage
