// Lookahead walk

module spp_lookahead (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_enable,
  input  logic [6:0]  cfg_la_thresh,
  input  logic        a0_valid,
  input  logic [15:0] a0_pc,
  input  logic [5:0]  a0_core,
  input  logic        access_valid,
  input  logic [33:0] access_page,
  input  logic [5:0]  access_offset,
  input  logic [11:0] start_signature,
  input  logic [49:0] step_data,
  output logic        step_read,
  output logic        step_start,
  output logic [3:0][8:0] slot_index,
  output logic [1:0]  slot_pointer,
  output logic        cand_valid,
  output logic [39:0] cand_addr,
  output logic [11:0] cand_sig,
  output logic [15:0] cand_pc,
  output logic [6:0]  cand_conf,
  output logic [6:0]  cand_delta,
  output logic [5:0]  cand_core
);

  // Fold a signature into its pattern table index
  function automatic logic [8:0] index_of(input logic [11:0] signature);
    return signature[8:0] ^ {6'b000000, signature[11:9]};
  endfunction

  // Tabulate the ratio floor(16 * counter / count) by {counter, count} as
  // one-hot row selects. Bits 2:0 pick 1, 2 or 3 times the confidence and
  // bits 6:3 pick 4, 8, 12 or 16 times it. A count of 0 stops the walk, so
  // its entries are never used.
  function automatic logic [6:0] ratio_select(input int ratio);
    logic [6:0] select;
    select = 7'd0;
    if (ratio == 16) begin
      select[6] = 1'b1;
    end else begin
      if (ratio % 4 != 0) begin
        select[ratio % 4 - 1] = 1'b1;
      end
      if (ratio / 4 != 0) begin
        select[ratio / 4 + 2] = 1'b1;
      end
    end
    return select;
  endfunction

  function automatic logic [1791:0] ratio_table();
    logic [1791:0] table_bits;
    for (int counter = 0; counter < 16; counter++) begin
      for (int count = 0; count < 16; count++) begin
        if (counter >= count) begin
          table_bits[7 * (16 * counter + count) +: 7] = ratio_select(16);
        end else begin
          table_bits[7 * (16 * counter + count) +: 7] = ratio_select((16 * counter) / count);
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [1791:0] RATIO = ratio_table();

  logic [15:0] access_pc;
  logic [5:0]  access_core;
  logic [33:0] walk_page;
  logic [15:0] walk_pc;
  logic [5:0]  walk_core;

  logic        start;
  logic        data_valid;
  logic        data_first;
  logic [11:0] data_signature;
  logic [11:0] shifted_signature;
  logic [8:0]  shifted_index;
  logic [6:0]  delta;
  logic [3:0]  counter;
  logic [3:0]  count;
  logic [11:0] next_signature;
  logic [5:0]  previous_offset;
  logic [7:0]  offset_sum;
  logic        stop;
  logic [6:0]  ratio;

  logic        path_valid;
  logic [11:0] path_signature;
  logic [5:0]  path_offset;
  logic [6:0]  path_delta;
  logic        path_stop;
  logic [6:0]  path_ratio;
  logic [6:0]  path_previous;
  logic [8:0]  path_triple;
  logic [8:0]  low_row;
  logic [10:0] high_row;
  logic [10:0] path_product;
  logic [6:0]  path_scaled;
  logic [6:0]  path_confidence;
  logic [8:0]  confidence_triple;
  logic [6:0]  end_threshold;
  logic [11:0] margin;
  logic        path_end;
  logic        candidate;

  // Hold the access fields until the walk takes them
  always_ff @(posedge clk) begin
    if (a0_valid) begin
      access_pc <= a0_pc;
      access_core <= a0_core;
    end
  end

  // Load the walk context at the end of step 1's data cycle, the edge that
  // registers the last candidate of the previous walk
  always_ff @(posedge clk) begin
    if (data_first) begin
      walk_page <= access_page;
      walk_pc <= access_pc;
      walk_core <= access_core;
    end
  end

  // Start a walk or read the next step
  assign start = access_valid & cfg_enable;
  assign step_read = start | (cfg_enable & !access_valid & data_valid & (data_first | !path_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
    end else begin
      data_valid <= step_read;
      data_first <= start;
    end
  end

  always_ff @(posedge clk) begin
    data_signature <= access_valid ? start_signature : next_signature;
  end

  // Fold the next index of every slot and leave the choice to the pointer
  // in the pattern table. This keeps the loop from read data to address at
  // one XOR, the pointer mux and the bank address mux.
  assign shifted_signature = {data_signature[8:0], 3'b000};
  assign shifted_index = index_of(shifted_signature);

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign slot_index[slot] = shifted_index ^ {2'b00, step_data[11 * slot +: 7]};
  end

  assign slot_pointer = step_data[49:48];
  assign step_start = access_valid;

  // Select the best delta and form the next signature
  assign delta = step_data[11 * slot_pointer +: 7];
  assign counter = step_data[11 * slot_pointer + 7 +: 4];
  assign count = step_data[47:44];
  assign next_signature = shifted_signature ^ {5'b00000, delta};

  // Move the offset and check the page boundary
  assign previous_offset = data_first ? access_offset : path_offset;
  assign offset_sum = {2'b00, previous_offset} + {delta[6], delta};
  assign stop = (count == 4'd0) | offset_sum[7] | offset_sum[6];
  assign ratio = RATIO[7 * {counter, count} +: 7];

  // Drop a step whose predecessor ended the walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_valid <= 1'b0;
    end else begin
      path_valid <= data_valid & (data_first | !path_end);
    end
  end

  always_ff @(posedge clk) begin
    path_signature <= data_signature;
    path_offset <= offset_sum[5:0];
    path_delta <= delta;
    path_stop <= stop;
    path_ratio <= ratio;
    path_previous <= data_first ? 7'd127 : path_confidence;
    path_triple <= data_first ? 9'd381 : confidence_triple;
  end

  // Multiply the confidence by the ratio as the sum of two rows. The stage
  // holds three times the confidence beside it, so every row is a plain
  // AND-OR of registered values.
  assign low_row = ({9{path_ratio[0]}} & {2'b00, path_previous})
                 | ({9{path_ratio[1]}} & {1'b0, path_previous, 1'b0})
                 | ({9{path_ratio[2]}} & path_triple);
  assign high_row = ({11{path_ratio[3]}} & {2'b00, path_previous, 2'b00})
                  | ({11{path_ratio[4]}} & {1'b0, path_previous, 3'b000})
                  | ({11{path_ratio[5]}} & {path_triple, 2'b00})
                  | ({11{path_ratio[6]}} & {path_previous, 4'b0000});

  // Scale the path confidence
  assign path_product = {2'b00, low_row} + high_row;
  assign path_scaled = 7'(path_product >> 4);
  assign path_confidence = (path_scaled == 7'd0) ? 7'd0 : path_scaled - 7'd1;
  assign confidence_triple = {2'b00, path_confidence} + {1'b0, path_confidence, 1'b0};

  // End the walk when the confidence falls under max(LA_THRESH, 1). This is
  // the sign of product - 16 * (threshold + 1), taken straight from the two
  // rows because it gates the next step read.
  assign end_threshold = cfg_la_thresh | {6'd0, cfg_la_thresh == 7'd0};
  assign margin = {3'b000, low_row} + {1'b0, high_row} + {1'b1, ~end_threshold, 4'b0000};
  assign path_end = path_stop | margin[11];
  assign candidate = path_valid & !path_end;

  // Register the candidate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_addr <= 40'd0;
      cand_sig <= 12'd0;
      cand_pc <= 16'd0;
      cand_conf <= 7'd0;
      cand_delta <= 7'd0;
      cand_core <= 6'd0;
    end else begin
      cand_valid <= candidate;
      if (path_valid) begin
        cand_addr <= {walk_page, path_offset};
        cand_sig <= path_signature;
        cand_pc <= walk_pc;
        cand_conf <= path_confidence;
        cand_delta <= path_delta;
        cand_core <= walk_core;
      end
    end
  end

  // Check the stage invariants and the end test
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(data_valid && !data_first && !path_valid));
      assert (!(data_first && !data_valid));
      assert (!path_valid || path_triple == 9'(3 * path_previous));
      assert (!candidate || (path_confidence != 7'd0 && path_confidence >= cfg_la_thresh));
    end
  end

endmodule
