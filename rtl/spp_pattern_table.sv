// Pattern table

module spp_pattern_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_write,
  input  logic [7:0]  clear_row,
  input  logic        update_valid,
  input  logic [8:0]  update_index,
  input  logic [6:0]  update_delta,
  input  logic        step_read,
  input  logic        step_start,
  input  logic [8:0]  start_index,
  input  logic        start_bank,
  input  logic [3:0][8:0] slot_index,
  input  logic [1:0]  slot_pointer,
  output logic [49:0] step_data,
  output logic [1:0]  inc_pattern_drops
);

  // Find the bank of an index
  localparam logic [8:0] BANK_BITS = 9'b100010001;

  function automatic logic bank_of(input logic [8:0] index);
    return ^(index & BANK_BITS);
  endfunction

  // Add one delta to an entry
  function automatic logic [49:0] apply_update(input logic [49:0] entry, input logic [6:0] delta);
    logic [6:0]  code [4];
    logic [3:0]  counter [4];
    logic [3:0]  count;
    logic [3:0]  match;
    logic        hit;
    logic        halve;
    logic [3:0]  lowest;
    logic [3:0]  kept [4];
    logic [3:0]  raised [4];
    logic [3:0]  fresh;
    logic [3:0]  result [4];
    logic        overtakes [4][4];
    logic [3:0]  best;
    logic [49:0] updated;

    for (int slot = 0; slot < 4; slot++) begin
      code[slot] = entry[11 * slot +: 7];
      counter[slot] = entry[11 * slot + 7 +: 4];
      match[slot] = code[slot] == delta;
    end
    count = entry[47:44];
    hit = match != 4'b0000;
    halve = count == 4'd15;

    // Pick the lowest counter, the lowest slot among equals
    for (int slot = 0; slot < 4; slot++) begin
      lowest[slot] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other < slot) begin
          lowest[slot] = lowest[slot] & (counter[slot] < counter[other]);
        end else if (other > slot) begin
          lowest[slot] = lowest[slot] & (counter[slot] <= counter[other]);
        end
      end
    end

    // Form each possible counter after the halving
    for (int slot = 0; slot < 4; slot++) begin
      kept[slot] = halve ? {1'b0, counter[slot][3:1]} : counter[slot];
      raised[slot] = halve ? 4'((counter[slot] + 5'd1) >> 1) : counter[slot] + 4'd1;
    end
    fresh = halve ? 4'd0 : 4'd1;

    // Count the delta in its slot or replace the lowest
    for (int slot = 0; slot < 4; slot++) begin
      if (match[slot]) begin
        result[slot] = raised[slot];
      end else if (!hit && lowest[slot]) begin
        result[slot] = fresh;
      end else begin
        result[slot] = kept[slot];
      end
    end

    // Compare every slot pair for each outcome of the slot choice first and
    // select afterwards, so the pointer does not wait for the new counters.
    // overtakes[first][second] is set when the later slot has the higher
    // counter.
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        if (match[first]) begin
          overtakes[first][second] = kept[second] > raised[first];
        end else if (match[second]) begin
          overtakes[first][second] = raised[second] > kept[first];
        end else if (!hit && lowest[first]) begin
          overtakes[first][second] = kept[second] > fresh;
        end else if (!hit && lowest[second]) begin
          overtakes[first][second] = fresh > kept[first];
        end else begin
          overtakes[first][second] = kept[second] > kept[first];
        end
      end
    end

    // Point at the highest counter, the lowest slot among equals
    for (int slot = 0; slot < 4; slot++) begin
      best[slot] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other < slot) begin
          best[slot] = best[slot] & overtakes[other][slot];
        end else if (other > slot) begin
          best[slot] = best[slot] & !overtakes[slot][other];
        end
      end
    end

    // Pack the entry
    for (int slot = 0; slot < 4; slot++) begin
      updated[11 * slot +: 7] = (match[slot] || (!hit && lowest[slot])) ? delta : code[slot];
      updated[11 * slot + 7 +: 4] = result[slot];
    end
    updated[47:44] = halve ? 4'd8 : count + 4'd1;
    updated[49:48] = {best[3] | best[2], best[3] | best[1]};
    return updated;
  endfunction

  logic [7:0]  slot_row [4];
  logic [7:0]  step_row;
  logic        step_bank;
  logic        step_on_bank0;
  logic        step_on_bank1;
  logic        slot_bank [4];
  logic        slot_forward [4];
  logic        slot_on_cache_bank [4];
  logic        start_forward;
  logic        step_on_cache_bank;

  logic [8:0]  queue_index [4];
  logic [6:0]  queue_delta [4];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_full;
  logic        queue_empty;
  logic [8:0]  head_index;
  logic [6:0]  head_delta;
  logic        head_bank;
  logic        push;
  logic        pop;

  logic        cache_valid;
  logic        cache_dirty;
  logic [8:0]  cache_index;
  logic [49:0] cache_data;
  logic        cache_bank;
  logic        fetch_pending;
  logic        fetch_from_bank0;
  logic        fetch_from_bank1;
  logic        head_matches;
  logic        cache_bank_busy;
  logic        head_bank_busy;
  logic        can_write_back;
  logic        can_merge;
  logic        can_fetch;
  logic        write_back;
  logic        merge;
  logic        fetch;
  logic        update_bank;
  logic [7:0]  update_row;
  logic [7:0]  other_row;
  logic [49:0] apply_source;
  logic [49:0] applied;
  logic        next_cache_valid;
  logic [8:0]  next_cache_index;
  logic        forward;
  logic        select_cache;
  logic        select_bank0;
  logic        select_bank1;

  logic        bank0_enable;
  logic        bank0_write;
  logic [7:0]  bank0_addr;
  logic [63:0] bank0_read_data;
  logic        bank1_enable;
  logic        bank1_write;
  logic [7:0]  bank1_addr;
  logic [63:0] bank1_read_data;
  logic [63:0] write_data;

  // Compare the start index and every slot's index before the pointer picks
  // one. The pointer arrives last from the read data, so the loop then ends
  // in the pointer mux, the bank address mux and the forward select.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign slot_row[slot] = slot_index[slot][8:1];
    assign slot_bank[slot] = bank_of(slot_index[slot]);
    assign slot_forward[slot] = next_cache_valid & (slot_index[slot] == next_cache_index);
    assign slot_on_cache_bank[slot] = slot_bank[slot] == cache_bank;
  end

  assign start_forward = next_cache_valid & (start_index == next_cache_index);
  assign step_row = step_start ? start_index[8:1] : slot_row[slot_pointer];
  assign step_bank = step_start ? start_bank : slot_bank[slot_pointer];
  assign forward = step_start ? start_forward : slot_forward[slot_pointer];
  assign step_on_cache_bank = step_start ? start_bank == cache_bank : slot_on_cache_bank[slot_pointer];

  // Decode the step read, which arrives late in the cycle
  assign step_on_bank0 = step_read & !step_bank;
  assign step_on_bank1 = step_read & step_bank;

  // Read the update queue head through one-hot pointers, a plain AND-OR
  assign queue_full = queue_count[2];
  assign queue_empty = queue_count == 3'd0;
  assign push = update_valid & !queue_full;

  always_comb begin
    head_index = 9'd0;
    head_delta = 7'd0;
    for (int entry = 0; entry < 4; entry++) begin
      head_index = head_index | ({9{queue_head[entry]}} & queue_index[entry]);
      head_delta = head_delta | ({7{queue_head[entry]}} & queue_delta[entry]);
    end
  end

  assign head_bank = bank_of(head_index);

  // Post the update at the tail
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (push && queue_tail[entry]) begin
        queue_index[entry] <= update_index;
        queue_delta[entry] <= update_delta;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 4'b0001;
      queue_tail <= 4'b0001;
      queue_count <= 3'd0;
    end else begin
      if (pop) begin
        queue_head <= {queue_head[2:0], queue_head[3]};
      end
      if (push) begin
        queue_tail <= {queue_tail[2:0], queue_tail[3]};
      end
      queue_count <= queue_count + {2'b00, push} - {2'b00, pop};
    end
  end

  // Choose the update action, a returning read first
  assign cache_bank = bank_of(cache_index);
  assign head_matches = cache_valid & !queue_empty & (head_index == cache_index);
  assign can_write_back = !fetch_pending & cache_dirty;
  assign can_merge = !fetch_pending & head_matches;
  assign can_fetch = !fetch_pending & !cache_dirty & !queue_empty & !head_matches;

  assign cache_bank_busy = step_read & step_on_cache_bank;
  assign head_bank_busy = head_bank ? step_on_bank1 : step_on_bank0;
  assign write_back = can_write_back & !cache_bank_busy;
  assign merge = can_merge & !write_back;
  assign fetch = can_fetch & !head_bank_busy;
  assign pop = fetch_pending | merge;

  // Apply the head's delta to the returned entry or to the cache. The source
  // selects are registered so that the macro data meets a single AND-OR.
  assign fetch_pending = fetch_from_bank0 | fetch_from_bank1;
  assign apply_source = ({50{fetch_from_bank0}} & bank0_read_data[49:0])
                      | ({50{fetch_from_bank1}} & bank1_read_data[49:0])
                      | ({50{!fetch_pending}} & cache_data);
  assign applied = apply_update(apply_source, head_delta);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_from_bank0 <= 1'b0;
      fetch_from_bank1 <= 1'b0;
      cache_valid <= 1'b0;
      cache_dirty <= 1'b0;
    end else begin
      fetch_from_bank0 <= fetch & !head_bank;
      fetch_from_bank1 <= fetch & head_bank;
      if (fetch_pending) begin
        cache_valid <= 1'b1;
        cache_dirty <= 1'b1;
      end else if (write_back) begin
        cache_dirty <= 1'b0;
      end else if (merge) begin
        cache_dirty <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pending) begin
      cache_index <= head_index;
    end
    if (pop) begin
      cache_data <= applied;
    end
  end

  // Drive the bank ports
  assign update_bank = cache_dirty ? cache_bank : head_bank;
  assign update_row = cache_dirty ? cache_index[8:1] : head_index[8:1];
  assign write_data = clear_write ? 64'd0 : {14'd0, cache_data};

  // Mux the clear row behind the step row, which keeps it out of the
  // lookahead loop. The walk never runs during the clear.
  assign other_row = clear_write ? clear_row : update_row;
  assign bank0_enable = clear_write | step_on_bank0 | ((can_write_back | can_fetch) & !update_bank);
  assign bank0_write = clear_write | (write_back & !update_bank);
  assign bank0_addr = step_on_bank0 ? step_row : other_row;
  assign bank1_enable = clear_write | step_on_bank1 | ((can_write_back | can_fetch) & update_bank);
  assign bank1_write = clear_write | (write_back & update_bank);
  assign bank1_addr = step_on_bank1 ? step_row : other_row;

  spp_sram_256x64 u_bank0 (
    .clk         (clk),
    .enable      (bank0_enable),
    .write_enable(bank0_write),
    .addr        (bank0_addr),
    .write_data  (write_data),
    .read_data   (bank0_read_data)
  );

  spp_sram_256x64 u_bank1 (
    .clk         (clk),
    .enable      (bank1_enable),
    .write_enable(bank1_write),
    .addr        (bank1_addr),
    .write_data  (write_data),
    .read_data   (bank1_read_data)
  );

  // Register the step data select from the cache as it stands after this edge
  assign next_cache_valid = cache_valid | fetch_pending;
  assign next_cache_index = fetch_pending ? head_index : cache_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_cache <= 1'b0;
      select_bank0 <= 1'b0;
      select_bank1 <= 1'b0;
    end else begin
      select_cache <= step_read & forward;
      select_bank0 <= step_on_bank0 & !forward;
      select_bank1 <= step_on_bank1 & !forward;
    end
  end

  // Pass the step data from the cache or its bank
  assign step_data = ({50{select_cache}} & cache_data)
                   | ({50{select_bank0}} & bank0_read_data[49:0])
                   | ({50{select_bank1}} & bank1_read_data[49:0]);

  // Count the updates dropped for a full queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_pattern_drops <= 2'd0;
    end else begin
      inc_pattern_drops <= {1'b0, update_valid & queue_full};
    end
  end

  // Check the port sharing and the queue and cache state
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(clear_write && step_read));
      assert (!(clear_write && (can_write_back || can_fetch || fetch_pending)));
      assert (!(cache_dirty && !cache_valid));
      assert (queue_count <= 3'd4);
      assert (!(fetch_pending && queue_empty));
      assert (!(step_on_bank0 && write_back && !update_bank));
      assert (!(step_on_bank1 && write_back && update_bank));
      assert (queue_head != 4'd0 && (queue_head & (queue_head - 4'd1)) == 4'd0);
      assert (queue_tail != 4'd0 && (queue_tail & (queue_tail - 4'd1)) == 4'd0);
    end
  end

endmodule
