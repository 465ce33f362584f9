// Perceptron filter

module spp_perceptron (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_write,
  input  logic [7:0]  clear_row,

  input  logic        cand_valid,
  input  logic [39:0] cand_addr,
  input  logic [11:0] cand_sig,
  input  logic [15:0] cand_pc,
  input  logic [6:0]  cand_conf,
  input  logic [6:0]  cand_delta,
  input  logic [5:0]  cand_core,

  input  logic        cfg_filter,
  input  logic        cfg_train,
  input  logic [7:0]  cfg_issue_thresh,
  input  logic [7:0]  cfg_low_thresh,
  input  logic [6:0]  cfg_train_thresh,

  input  logic        event_access_valid,
  input  logic [11:0] event_access_sig,
  input  logic [15:0] event_access_pc,
  input  logic [6:0]  event_access_conf,
  input  logic [6:0]  event_access_delta,
  input  logic [5:0]  event_access_offset,
  input  logic        event_evict_valid,
  input  logic [11:0] event_evict_sig,
  input  logic [15:0] event_evict_pc,
  input  logic [6:0]  event_evict_conf,
  input  logic [6:0]  event_evict_delta,
  input  logic [5:0]  event_evict_offset,

  output logic        dec_valid,
  output logic        dec_issue,
  output logic        dec_low,
  output logic        dec_under,
  output logic [39:0] dec_addr,
  output logic [5:0]  dec_core,
  output logic [11:0] dec_sig,
  output logic [15:0] dec_pc,
  output logic [6:0]  dec_conf,
  output logic [6:0]  dec_delta,

  output logic [1:0]  inc_candidates,
  output logic [1:0]  inc_issued_normal,
  output logic [1:0]  inc_issued_low,
  output logic [1:0]  inc_rejected,
  output logic [1:0]  inc_train_events,
  output logic [1:0]  inc_train_drops
);

  // Feature hashes
  function automatic logic [11:0] hash_pc(input logic [15:0] pc);
    hash_pc = pc[11:0] ^ {8'b0, pc[15:12]};
  endfunction

  function automatic logic [11:0] hash_offset(input logic [5:0] offset);
    hash_offset = {offset, offset};
  endfunction

  function automatic logic [11:0] hash_conf(input logic [6:0] conf);
    hash_conf = {conf, conf[6:2]};
  endfunction

  function automatic logic [11:0] hash_pc_delta(input logic [15:0] pc, input logic [6:0] delta);
    hash_pc_delta = pc[11:0] ^ {pc[15:12], 8'b0} ^ {5'b0, delta};
  endfunction

  function automatic logic [8:0] word_of(input logic [11:0] hash);
    word_of = hash[8:0];
  endfunction

  typedef struct packed {
    logic [11:0] sig;
    logic [15:0] pc;
    logic [6:0]  conf;
    logic [6:0]  delta;
    logic [5:0]  offset;
    logic        down;
  } train_event_t;

  // Read stage registers (loaded at E5)
  logic        e5_valid;
  logic [39:0] e5_addr;
  logic [5:0]  e5_core;
  logic [11:0] e5_sig;
  logic [15:0] e5_pc;
  logic [6:0]  e5_conf;
  logic [6:0]  e5_delta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e5_valid <= 1'b0;
    end else begin
      e5_valid <= cand_valid;
    end
  end

  always_ff @(posedge clk) begin
    e5_addr <= cand_addr;
    e5_core <= cand_core;
    e5_sig <= cand_sig;
    e5_pc <= cand_pc;
    e5_conf <= cand_conf;
    e5_delta <= cand_delta;
  end

  // Training event in progress
  train_event_t current;
  logic         dispatch;
  logic [4:0]   busy;

  // Weight tables
  logic [4:0] weight_sig;
  logic [4:0] weight_pc;
  logic [4:0] weight_offset;
  logic [4:0] weight_conf;
  logic [4:0] weight_pc_delta;

  spp_weight_table u_weights_signature (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear_write(clear_write),
    .clear_row  (clear_row),
    .read_valid (cand_valid),
    .read_word  (cand_sig[8:0]),
    .data_hash  (e5_sig),
    .weight     (weight_sig),
    .train_start(dispatch),
    .train_hash (current.sig),
    .train_down (current.down),
    .train_busy (busy[0])
  );

  spp_weight_table u_weights_pc (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear_write(clear_write),
    .clear_row  (clear_row),
    .read_valid (cand_valid),
    .read_word  (word_of(hash_pc(cand_pc))),
    .data_hash  (hash_pc(e5_pc)),
    .weight     (weight_pc),
    .train_start(dispatch),
    .train_hash (hash_pc(current.pc)),
    .train_down (current.down),
    .train_busy (busy[1])
  );

  spp_weight_table u_weights_offset (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear_write(clear_write),
    .clear_row  (clear_row),
    .read_valid (cand_valid),
    .read_word  (word_of(hash_offset(cand_addr[5:0]))),
    .data_hash  (hash_offset(e5_addr[5:0])),
    .weight     (weight_offset),
    .train_start(dispatch),
    .train_hash (hash_offset(current.offset)),
    .train_down (current.down),
    .train_busy (busy[2])
  );

  spp_weight_table u_weights_confidence (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear_write(clear_write),
    .clear_row  (clear_row),
    .read_valid (cand_valid),
    .read_word  (word_of(hash_conf(cand_conf))),
    .data_hash  (hash_conf(e5_conf)),
    .weight     (weight_conf),
    .train_start(dispatch),
    .train_hash (hash_conf(current.conf)),
    .train_down (current.down),
    .train_busy (busy[3])
  );

  spp_weight_table u_weights_pc_delta (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear_write(clear_write),
    .clear_row  (clear_row),
    .read_valid (cand_valid),
    .read_word  (word_of(hash_pc_delta(cand_pc, cand_delta))),
    .data_hash  (hash_pc_delta(e5_pc, e5_delta)),
    .weight     (weight_pc_delta),
    .train_start(dispatch),
    .train_hash (hash_pc_delta(current.pc, current.delta)),
    .train_down (current.down),
    .train_busy (busy[4])
  );

  // Add the first three weights in the data cycle (stage 1)
  // The partial sum is registered in carry-save form, as the sum and majority of the three
  // weights, so the macro data meets only the weight select and one full-adder row before
  // E6. Sign-extended to nine bits, with the majority shifted up one, the pair adds up to
  // the partial sum.
  function automatic logic [8:0] extend(input logic [4:0] weight);
    extend = {{4{weight[4]}}, weight};
  endfunction

  function automatic logic [8:0] carry_of(input logic [7:0] a, input logic [7:0] b, input logic [7:0] c);
    carry_of = {(a & b) | (a & c) | (b & c), 1'b0};
  endfunction

  logic        e6_valid;
  logic [4:0]  e6_partial_sum;
  logic [4:0]  e6_partial_majority;
  logic [4:0]  e6_weight_conf;
  logic [4:0]  e6_weight_pc_delta;
  logic [39:0] e6_addr;
  logic [5:0]  e6_core;
  logic [11:0] e6_sig;
  logic [15:0] e6_pc;
  logic [6:0]  e6_conf;
  logic [6:0]  e6_delta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e6_valid <= 1'b0;
    end else begin
      e6_valid <= e5_valid;
    end
  end

  always_ff @(posedge clk) begin
    e6_partial_sum <= weight_sig ^ weight_pc ^ weight_offset;
    e6_partial_majority <= (weight_sig & weight_pc) | (weight_sig & weight_offset) | (weight_pc & weight_offset);
    e6_weight_conf <= weight_conf;
    e6_weight_pc_delta <= weight_pc_delta;
    e6_addr <= e5_addr;
    e6_core <= e5_core;
    e6_sig <= e5_sig;
    e6_pc <= e5_pc;
    e6_conf <= e5_conf;
    e6_delta <= e5_delta;
  end

  // Add the last two weights and compare (stage 0)
  // Each compare adds its bound to the carry-save sum and keeps only the sign, so the
  // four carry chains run side by side. A bound is subtracted as its complement with a
  // carry in.
  function automatic logic negative(input logic [8:0] sum_a, input logic [8:0] sum_b,
                                    input logic [8:0] bound, input logic carry_in);
    logic [8:0] total;
    total = (sum_a ^ sum_b ^ bound) + (carry_of(sum_a[7:0], sum_b[7:0], bound[7:0]) | {8'd0, carry_in});
    negative = total[8];
  endfunction

  logic [8:0] saved_sum;
  logic [8:0] saved_carry;
  logic [8:0] wide_conf;
  logic [8:0] wide_pc_delta;
  logic [8:0] fold_sum;
  logic [8:0] fold_carry;
  logic [8:0] total_sum;
  logic [8:0] total_carry;
  logic [8:0] train_less_one;
  logic       at_issue;
  logic       at_low;
  logic       under;
  logic       normal;
  logic       low;

  assign saved_sum = extend(e6_partial_sum);
  assign saved_carry = {{3{e6_partial_majority[4]}}, e6_partial_majority, 1'b0};
  assign wide_conf = extend(e6_weight_conf);
  assign wide_pc_delta = extend(e6_weight_pc_delta);
  assign fold_sum = saved_sum ^ saved_carry ^ wide_conf;
  assign fold_carry = carry_of(saved_sum[7:0], saved_carry[7:0], wide_conf[7:0]);
  assign total_sum = fold_sum ^ fold_carry ^ wide_pc_delta;
  assign total_carry = carry_of(fold_sum[7:0], fold_carry[7:0], wide_pc_delta[7:0]);
  assign train_less_one = {2'b00, cfg_train_thresh} - 9'd1;

  // Compare sum >= issue, sum >= low and -train < sum < train
  assign at_issue = ~negative(total_sum, total_carry, ~{cfg_issue_thresh[7], cfg_issue_thresh}, 1'b1);
  assign at_low = ~negative(total_sum, total_carry, ~{cfg_low_thresh[7], cfg_low_thresh}, 1'b1);
  assign under = negative(total_sum, total_carry, ~{2'b00, cfg_train_thresh}, 1'b1)
               & ~negative(total_sum, total_carry, train_less_one, 1'b0);
  assign normal = ~cfg_filter | at_issue;
  assign low = ~normal & at_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_issue <= 1'b0;
      dec_low <= 1'b0;
    end else begin
      dec_valid <= e6_valid;
      dec_issue <= e6_valid & (normal | low);
      dec_low <= e6_valid & low;
    end
  end

  always_ff @(posedge clk) begin
    dec_under <= under;
    dec_addr <= e6_addr;
    dec_core <= e6_core;
    dec_sig <= e6_sig;
    dec_pc <= e6_pc;
    dec_conf <= e6_conf;
    dec_delta <= e6_delta;
  end

  assign inc_candidates = {1'b0, dec_valid};
  assign inc_issued_normal = {1'b0, dec_issue & ~dec_low};
  assign inc_issued_low = {1'b0, dec_low};
  assign inc_rejected = {1'b0, dec_valid & ~dec_issue};

  // Training queue
  // Free space is judged by the count at the start of the cycle, so a dispatch in the
  // same cycle makes no room, and the access event takes its place first.
  // An event is counted in the queue at the edge that posts it, but its fields are held
  // in a staging register for one cycle and copied into the reserved slot at the next
  // edge. Only the count and the slot numbers depend on the late lookup result, and a
  // dispatch takes a staged event straight from its staging register.
  train_event_t queue [4];
  logic [1:0]   queue_head;
  logic [2:0]   queue_count;
  logic         access_offer;
  logic         evict_offer;
  logic         access_push;
  logic         evict_push;
  logic [1:0]   tail_slot;
  logic [2:0]   remaining;
  logic [2:0]   count_next;
  train_event_t access_event;
  train_event_t evict_event;
  train_event_t head_event;

  logic         staged_access;
  logic         staged_evict;
  logic [1:0]   staged_access_slot;
  logic [1:0]   staged_evict_slot;
  train_event_t staged_access_event;
  train_event_t staged_evict_event;

  assign access_event = {event_access_sig, event_access_pc, event_access_conf, event_access_delta,
                         event_access_offset, 1'b0};
  assign evict_event = {event_evict_sig, event_evict_pc, event_evict_conf, event_evict_delta,
                        event_evict_offset, 1'b1};

  assign access_offer = cfg_train & event_access_valid;
  assign evict_offer = cfg_train & event_evict_valid;
  assign access_push = access_offer & ~queue_count[2];
  assign evict_push = evict_offer & ~queue_count[2] & ~(access_push & (queue_count[1:0] == 2'd3));
  assign tail_slot = queue_head + queue_count[1:0];

  assign dispatch = (busy == 5'd0) & (queue_count != 3'd0);
  assign remaining = queue_count - {2'b0, dispatch};

  // Add the pushes last, since they depend on this cycle's lookups
  always_comb begin
    if (access_push & evict_push) begin
      count_next = remaining + 3'd2;
    end else if (access_push | evict_push) begin
      count_next = remaining + 3'd1;
    end else begin
      count_next = remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_count <= 3'd0;
      staged_access <= 1'b0;
      staged_evict <= 1'b0;
    end else begin
      queue_head <= queue_head + {1'b0, dispatch};
      queue_count <= count_next;
      staged_access <= access_push;
      staged_evict <= evict_push;
    end
  end

  always_ff @(posedge clk) begin
    staged_access_slot <= tail_slot;
    staged_evict_slot <= tail_slot + {1'b0, access_push};
    staged_access_event <= access_event;
    staged_evict_event <= evict_event;
  end

  // Copy staged events into their slots
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (staged_access && staged_access_slot == 2'(k)) begin
        queue[k] <= staged_access_event;
      end else if (staged_evict && staged_evict_slot == 2'(k)) begin
        queue[k] <= staged_evict_event;
      end
    end
  end

  // Dispatch the head, which may still be staged
  always_comb begin
    if (staged_access && staged_access_slot == queue_head) begin
      head_event = staged_access_event;
    end else if (staged_evict && staged_evict_slot == queue_head) begin
      head_event = staged_evict_event;
    end else begin
      head_event = queue[queue_head];
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      current <= head_event;
    end
  end

  // Count training events a cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_train_events <= 2'd0;
      inc_train_drops <= 2'd0;
    end else begin
      inc_train_events <= {access_push & evict_push, access_push ^ evict_push};
      inc_train_drops <= {access_offer & ~access_push & evict_offer & ~evict_push,
                          (access_offer & ~access_push) ^ (evict_offer & ~evict_push)};
    end
  end

  // Check the queue bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (queue_count <= 3'd4);
      assert (!(clear_write && (cand_valid || queue_count != 3'd0)));
    end
  end

endmodule
