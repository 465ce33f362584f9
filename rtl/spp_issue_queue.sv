// Prefetch issue queue

module spp_issue_queue #(
  parameter int QUEUE_DEPTH = 96
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dec_issue,
  input  logic        dec_low,
  input  logic [39:0] dec_addr,
  input  logic [5:0]  dec_core,
  input  logic        pf_ready,
  output logic        pf_valid,
  output logic [39:0] pf_addr,
  output logic        pf_low,
  output logic [5:0]  pf_core,
  output logic [1:0]  inc_duplicates,
  output logic [1:0]  inc_queue_full_drops,
  output logic [1:0]  inc_prefetches_sent
);

  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

  typedef struct packed {
    logic [39:0] addr;
    logic        low;
    logic [5:0]  core;
  } prefetch_t;

  typedef struct packed {
    logic                  wrap;
    logic [INDEX_BITS-1:0] index;
  } pointer_t;

  function automatic pointer_t advance_pointer(pointer_t pointer);
    pointer_t result;
    if (pointer.index == INDEX_BITS'(QUEUE_DEPTH - 1)) begin
      result.index = '0;
      result.wrap  = !pointer.wrap;
    end else begin
      result.index = pointer.index + INDEX_BITS'(1);
      result.wrap  = pointer.wrap;
    end
    return result;
  endfunction

  // Issue register beside the west band
  logic      issue_valid;
  prefetch_t issue_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= dec_issue;
    end
  end

  always_ff @(posedge clk) begin
    issue_line.addr <= dec_addr;
    issue_line.low  <= dec_low;
    issue_line.core <= dec_core;
  end

  // Queue pointers and occupancy
  pointer_t head;
  pointer_t tail;
  pointer_t head_next;
  pointer_t tail_next;
  logic     queue_empty;
  logic     queue_full;
  logic     tail_write;

  assign head_next   = advance_pointer(head);
  assign tail_next   = advance_pointer(tail);
  assign queue_empty = (head == tail);
  assign queue_full  = (head.index == tail.index) && (head.wrap != tail.wrap);
  assign tail_write  = issue_valid && !queue_full;

  // The tail entry is written and the tail moves for every issue that
  // finds room, before the duplicate compare is known. After a duplicate
  // the next cycle takes the saved tail instead, so the compare result only
  // has to reach one register and the gate enables come from registers.
  pointer_t tail_after_write;
  pointer_t tail_before_write;
  logic     write_seen;
  logic     duplicate_seen;

  assign tail = (write_seen && duplicate_seen) ? tail_before_write : tail_after_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_after_write  <= '0;
      tail_before_write <= '0;
      write_seen        <= 1'b0;
    end else begin
      tail_after_write  <= tail_write ? tail_next : tail;
      tail_before_write <= tail;
      write_seen        <= tail_write;
    end
  end

  // Entry storage
  logic [QUEUE_DEPTH-1:0] write_entry;
  logic [QUEUE_DEPTH-1:0] entry_live;
  logic [QUEUE_DEPTH-1:0] entry_match;
  logic [QUEUE_DEPTH-1:0] head_select;
  prefetch_t              entry_lines [QUEUE_DEPTH];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic      entry_clk;
    prefetch_t line;

    assign write_entry[i] = tail_write && (tail.index == INDEX_BITS'(i));

    spp_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (write_entry[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= issue_line;
    end

    assign entry_lines[i] = line;

    // Mark entries between head and tail
    logic at_or_after_head;
    logic before_tail;

    // At a power-of-two depth the last entry's compares are constant
    /* verilator lint_off CMPCONST */
    assign at_or_after_head = (INDEX_BITS'(i) >= head.index);
    assign before_tail      = (INDEX_BITS'(i) < tail.index);
    /* verilator lint_on CMPCONST */
    assign entry_live[i]    = (head.wrap == tail.wrap) ? (at_or_after_head && before_tail)
                                                       : (at_or_after_head || before_tail);

    assign entry_match[i] = (line.addr == issue_line.addr);
  end

  // Staged and output registers
  logic      staged_valid;
  prefetch_t staged_line;
  prefetch_t output_line;
  logic      output_toggle;

  // Compare the issued line with the queue and both registers
  logic register_duplicate;
  logic duplicate;

  assign register_duplicate = (staged_valid && (staged_line.addr == issue_line.addr))
                           || (pf_valid && (output_line.addr == issue_line.addr));
  assign duplicate          = register_duplicate || |(entry_match & entry_live);

  // Select what the staged register takes when it is free. An empty queue
  // has no live entry, so the bypass needs only the register compare and
  // the queue compare stays off the head and staged paths.
  logic      staged_fill;
  prefetch_t head_line;
  prefetch_t fill_line;

  always_comb begin
    head_line = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_line = head_line | (entry_lines[i] & {$bits(prefetch_t){head_select[i]}});
    end
  end

  assign staged_fill = !queue_empty || (issue_valid && !register_duplicate);
  assign fill_line   = queue_empty ? issue_line : head_line;

  // Prepare both outcomes of pf_ready, so that the ready pin only selects
  logic      output_held;
  logic      staged_held;
  pointer_t  head_if_ready;
  pointer_t  head_if_stalled;
  logic      staged_valid_if_stalled;
  prefetch_t staged_line_if_stalled;
  logic      output_valid_if_stalled;
  prefetch_t output_line_if_stalled;
  logic      output_toggle_if_stalled;

  assign output_held = pf_valid;
  assign staged_held = staged_valid && pf_valid;

  assign head_if_ready   = staged_fill ? head_next : head;
  assign head_if_stalled = (staged_fill && !staged_held) ? head_next : head;

  assign staged_valid_if_stalled = staged_held || staged_fill;
  assign staged_line_if_stalled  = staged_held ? staged_line : fill_line;

  assign output_valid_if_stalled  = output_held || staged_valid;
  assign output_line_if_stalled   = output_held ? output_line : staged_line;
  assign output_toggle_if_stalled = output_held ? output_toggle : !output_toggle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= pf_ready ? head_if_ready : head_if_stalled;
    end
  end

  // Keep the head also in one-hot form for the head-entry select, as the
  // last cycle's one-hot head and a flag that the head moved at the last
  // edge. Only the flag depends on pf_ready, and the select needs no
  // decoder ahead of its 96-way AND-OR tree.
  logic [QUEUE_DEPTH-1:0] head_onehot_before;
  logic                   head_moved;

  assign head_select = head_moved ? {head_onehot_before[QUEUE_DEPTH-2:0], head_onehot_before[QUEUE_DEPTH-1]}
                                  : head_onehot_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_onehot_before <= QUEUE_DEPTH'(1);
      head_moved         <= 1'b0;
    end else begin
      head_onehot_before <= head_select;
      head_moved         <= pf_ready ? staged_fill : (staged_fill && !staged_held);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= pf_ready ? staged_fill : staged_valid_if_stalled;
    end
  end

  always_ff @(posedge clk) begin
    staged_line <= pf_ready ? fill_line : staged_line_if_stalled;
  end

  // The toggle flips at every load of the output register, so a delivery
  // is seen one edge later without pf_ready reaching any other register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pf_valid      <= 1'b0;
      output_line   <= '0;
      output_toggle <= 1'b0;
    end else begin
      pf_valid      <= pf_ready ? staged_valid : output_valid_if_stalled;
      output_line   <= pf_ready ? staged_line : output_line_if_stalled;
      output_toggle <= pf_ready ? !output_toggle : output_toggle_if_stalled;
    end
  end

  assign pf_addr = output_line.addr;
  assign pf_low  = output_line.low;
  assign pf_core = output_line.core;

  // Register the counter events
  logic full_drop_seen;
  logic output_valid_seen;
  logic output_toggle_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      duplicate_seen     <= 1'b0;
      full_drop_seen     <= 1'b0;
      output_valid_seen  <= 1'b0;
      output_toggle_seen <= 1'b0;
    end else begin
      duplicate_seen     <= issue_valid && duplicate;
      full_drop_seen     <= issue_valid && !duplicate && queue_full;
      output_valid_seen  <= pf_valid;
      output_toggle_seen <= output_toggle;
    end
  end

  assign inc_duplicates       = {1'b0, duplicate_seen};
  assign inc_queue_full_drops = {1'b0, full_drop_seen};
  assign inc_prefetches_sent  = {1'b0, output_valid_seen && (output_toggle != output_toggle_seen)};

  // Check that the staged register is never empty while the queue holds lines
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (staged_valid || queue_empty);
      assert (head_select == (QUEUE_DEPTH'(1) << head.index));
    end
  end

endmodule
