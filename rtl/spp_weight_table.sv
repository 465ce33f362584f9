// Perceptron weight table

module spp_weight_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_write,
  input  logic [7:0]  clear_row,
  input  logic        read_valid,
  input  logic [8:0]  read_word,
  input  logic [11:0] data_hash,
  output logic [4:0]  weight,
  input  logic        train_start,
  input  logic [11:0] train_hash,
  input  logic        train_down,
  output logic        train_busy
);

  // Fold hash bits 11:9 onto the six weights of a word
  function automatic logic [2:0] column_of(input logic [2:0] field);
    column_of = (field[2] & field[1]) ? {2'b00, field[0]} : field;
  endfunction

  function automatic logic [4:0] select_weight(input logic [29:0] word, input logic [2:0] column);
    case (column)
      3'd0:    select_weight = word[4:0];
      3'd1:    select_weight = word[9:5];
      3'd2:    select_weight = word[14:10];
      3'd3:    select_weight = word[19:15];
      3'd4:    select_weight = word[24:20];
      default: select_weight = word[29:25];
    endcase
  endfunction

  // Move a weight by one step, saturating at -16 and +15
  function automatic logic [4:0] step_weight(input logic [4:0] value, input logic down);
    if (down) begin
      step_weight = (value == 5'b10000) ? value : value - 5'd1;
    end else begin
      step_weight = (value == 5'b01111) ? value : value + 5'd1;
    end
  endfunction

  logic        writeback_valid;
  logic        writeback_dirty;
  logic [8:0]  writeback_word;
  logic [29:0] writeback_data;
  logic        request_valid;
  logic        request_read;

  logic [31:0] bank0_read_data;
  logic [31:0] bank1_read_data;

  logic [8:0]  train_word;
  logic [2:0]  train_column;
  logic        word_held;
  logic        register_dirty;
  logic        merge;
  logic        complete;
  logic        may_read;
  logic        share_read;
  logic        own_read;
  logic        writeback;
  logic [29:0] train_read_data;
  logic [29:0] adjusted;

  assign train_word = train_hash[8:0];
  assign train_column = column_of(train_hash[11:9]);
  assign train_busy = request_valid;

  // Apply the training rules in order
  // A read issued at the last edge always completes next, because the register then
  // holds neither the requested word nor another dirty one (rules 1 and 2 cannot apply).
  assign word_held = writeback_valid & (writeback_word == train_word);
  assign register_dirty = writeback_valid & writeback_dirty;
  assign merge = request_valid & word_held;
  assign complete = request_read;
  assign may_read = request_valid & ~request_read & ~word_held & ~register_dirty;
  assign share_read = may_read & read_valid & (read_word == train_word);
  assign own_read = may_read & ~(read_valid & (read_word[0] == train_word[0]));

  // Write back in a cycle that leaves the bank to the candidate
  assign writeback = register_dirty & ~merge & ~(read_valid & (read_word[0] == writeback_word[0]));

  assign train_read_data = train_word[0] ? bank1_read_data[29:0] : bank0_read_data[29:0];

  always_comb begin
    logic [29:0] source;
    logic [4:0]  picked;
    source = complete ? train_read_data : writeback_data;
    picked = 5'd0;
    for (int k = 0; k < 6; k++) begin
      picked = picked | ({5{train_column == 3'(k)}} & source[5*k +: 5]);
    end
    picked = step_weight(picked, train_down);
    for (int k = 0; k < 6; k++) begin
      adjusted[5*k +: 5] = (train_column == 3'(k)) ? picked : source[5*k +: 5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_read <= 1'b0;
      writeback_valid <= 1'b0;
      writeback_dirty <= 1'b0;
    end else begin
      if (train_start) begin
        request_valid <= 1'b1;
      end else if (merge | complete) begin
        request_valid <= 1'b0;
      end
      request_read <= share_read | own_read;
      if (complete) begin
        writeback_valid <= 1'b1;
      end
      if (merge | complete) begin
        writeback_dirty <= 1'b1;
      end else if (writeback) begin
        writeback_dirty <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      writeback_word <= train_word;
    end
    if (merge | complete) begin
      writeback_data <= adjusted;
    end
  end

  // Drive the two banks
  logic       candidate_bank0;
  logic       candidate_bank1;
  logic       train_bank0;
  logic       train_bank1;
  logic       write_bank0;
  logic       write_bank1;
  logic [7:0] bank0_addr;
  logic [7:0] bank1_addr;
  logic [31:0] write_data;

  assign candidate_bank0 = read_valid & ~read_word[0];
  assign candidate_bank1 = read_valid & read_word[0];
  assign train_bank0 = own_read & ~train_word[0];
  assign train_bank1 = own_read & train_word[0];
  assign write_bank0 = writeback & ~writeback_word[0];
  assign write_bank1 = writeback & writeback_word[0];

  assign bank0_addr = clear_write ? clear_row
                    : candidate_bank0 ? read_word[8:1]
                    : write_bank0 ? writeback_word[8:1]
                    : train_word[8:1];
  assign bank1_addr = clear_write ? clear_row
                    : candidate_bank1 ? read_word[8:1]
                    : write_bank1 ? writeback_word[8:1]
                    : train_word[8:1];

  assign write_data = clear_write ? 32'd0 : {2'b00, writeback_data};

  spp_sram_256x32 u_bank0 (
    .clk         (clk),
    .enable      (clear_write | candidate_bank0 | train_bank0 | write_bank0),
    .write_enable(clear_write | write_bank0),
    .addr        (bank0_addr),
    .write_data  (write_data),
    .read_data   (bank0_read_data)
  );

  spp_sram_256x32 u_bank1 (
    .clk         (clk),
    .enable      (clear_write | candidate_bank1 | train_bank1 | write_bank1),
    .write_enable(clear_write | write_bank1),
    .addr        (bank1_addr),
    .write_data  (write_data),
    .read_data   (bank1_read_data)
  );

  // Select the candidate's weight in its data cycle
  // The register copy wins over the macro, so a candidate read at an edge sees every
  // change made at or before that edge. Every select comes from registers, so the macro
  // data passes only one AND-OR.
  logic [2:0] data_column;
  logic       forward;
  logic [5:0] pick_bank0;
  logic [5:0] pick_bank1;
  logic [4:0] forward_weight;

  assign data_column = column_of(data_hash[11:9]);
  assign forward = writeback_valid & (writeback_word == data_hash[8:0]);
  assign forward_weight = {5{forward}} & select_weight(writeback_data, data_column);

  for (genvar k = 0; k < 6; k++) begin : g_pick
    assign pick_bank0[k] = ~forward & ~data_hash[0] & (data_column == 3'(k));
    assign pick_bank1[k] = ~forward & data_hash[0] & (data_column == 3'(k));
  end

  always_comb begin
    weight = forward_weight;
    for (int k = 0; k < 6; k++) begin
      weight = weight | ({5{pick_bank0[k]}} & bank0_read_data[5*k +: 5])
                      | ({5{pick_bank1[k]}} & bank1_read_data[5*k +: 5]);
    end
  end

  // Check the rule invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(train_start && request_valid));
      assert (!(request_read && (word_held || register_dirty)));
      assert (!(own_read && writeback));
      assert (!(clear_write && (read_valid || request_valid || writeback_dirty)));
    end
  end

endmodule
