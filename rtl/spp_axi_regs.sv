// AXI4-Lite registers and event counters

module spp_axi_regs #(
  parameter int QUEUE_DEPTH = 96
) (
  input  logic        clk,
  input  logic        clk_ctrl,
  input  logic        rst_core_n,
  input  logic        rst_core_pin_n,
  input  logic        rst_ctrl_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        status_in_reset,
  input  logic        clear_active,

  input  logic [1:0]  inc_accesses,
  input  logic [1:0]  inc_overrun_drops,
  input  logic [1:0]  inc_clear_drops_access,
  input  logic [1:0]  inc_clear_drops_evict,
  input  logic [1:0]  inc_candidates,
  input  logic [1:0]  inc_issued_normal,
  input  logic [1:0]  inc_issued_low,
  input  logic [1:0]  inc_rejected,
  input  logic [1:0]  inc_duplicates,
  input  logic [1:0]  inc_queue_full_drops,
  input  logic [1:0]  inc_prefetches_sent,
  input  logic [1:0]  inc_pattern_drops,
  input  logic [1:0]  inc_history_drops,
  input  logic [1:0]  inc_useful,
  input  logic [1:0]  inc_evictions,
  input  logic [1:0]  inc_evict_drops,
  input  logic [1:0]  inc_train_events,
  input  logic [1:0]  inc_train_drops,

  output logic        cfg_enable,
  output logic        cfg_filter,
  output logic        cfg_train,
  output logic [7:0]  cfg_issue_thresh,
  output logic [7:0]  cfg_low_thresh,
  output logic [6:0]  cfg_train_thresh,
  output logic [6:0]  cfg_la_thresh
);

  localparam int COUNTERS = 17;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Word addresses (byte offset / 4)
  localparam logic [9:0] WORD_CTRL          = 10'h000;
  localparam logic [9:0] WORD_ISSUE_THRESH  = 10'h001;
  localparam logic [9:0] WORD_LOW_THRESH    = 10'h002;
  localparam logic [9:0] WORD_TRAIN_THRESH  = 10'h003;
  localparam logic [9:0] WORD_LA_THRESH     = 10'h004;
  localparam logic [9:0] WORD_COUNTER_CLEAR = 10'h005;
  localparam logic [9:0] WORD_STATUS        = 10'h006;
  localparam logic [9:0] WORD_PARAMS        = 10'h007;
  localparam logic [9:0] WORD_COUNTERS      = 10'h040;

  // The protection bits, the upper write bytes and the byte offset are not
  // used, because every writable field sits in byte 0.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_inputs = ^{s_axi_awprot, s_axi_arprot, s_axi_wdata[31:8], s_axi_wstrb[3:1],
                           s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // Capture address and data at every ctrl edge. A valid rises a ctrl
  // cycle before its handshake and holds the payload, so the copy taken
  // at the previous edge is the one in use at the handshake.
  logic [9:0] write_word;
  logic [7:0] write_byte;
  logic       write_byte_enable;
  logic [9:0] read_word;

  always_ff @(posedge clk_ctrl) begin
    write_word        <= s_axi_awaddr[11:2];
    write_byte        <= s_axi_wdata[7:0];
    write_byte_enable <= s_axi_wstrb[0];
    read_word         <= s_axi_araddr[11:2];
  end

  // Write channel
  logic write_fire;
  logic write_done;
  logic write_writable;

  assign write_fire     = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign write_done     = write_fire && rst_ctrl_n;
  assign write_writable = (write_word <= WORD_COUNTER_CLEAR);

  always_ff @(posedge clk_ctrl) begin
    if (!rst_ctrl_n) begin
      s_axi_awready <= 1'b0;
    end else begin
      s_axi_awready <= !s_axi_awready && s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid;
    end
  end

  assign s_axi_wready = s_axi_awready;

  // Both resets: a ctrl edge that samples rst_ctrl_n low while the core side
  // is in reset or the rst_core_n pin is low drops the owed responses. A
  // ctrl-only reset keeps them.
  logic both_resets;

  assign both_resets = !rst_ctrl_n && !(rst_core_n && rst_core_pin_n);

  always_ff @(posedge clk_ctrl) begin
    if (both_resets) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= RESP_OKAY;
    end else if (write_fire) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= (write_done && write_writable) ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // Configuration registers
  logic write_byte_0;

  assign write_byte_0 = write_done && write_byte_enable;

  always_ff @(posedge clk_ctrl) begin
    if (!rst_ctrl_n) begin
      cfg_enable       <= 1'b1;
      cfg_filter       <= 1'b1;
      cfg_train        <= 1'b1;
      cfg_issue_thresh <= 8'h00;
      cfg_low_thresh   <= 8'hF0;
      cfg_train_thresh <= 7'd24;
      cfg_la_thresh    <= 7'd25;
    end else if (write_byte_0) begin
      if (write_word == WORD_CTRL) begin
        cfg_enable <= write_byte[0];
        cfg_filter <= write_byte[1];
        cfg_train  <= write_byte[2];
      end
      if (write_word == WORD_ISSUE_THRESH) begin
        cfg_issue_thresh <= write_byte;
      end
      if (write_word == WORD_LOW_THRESH) begin
        cfg_low_thresh <= write_byte;
      end
      if (write_word == WORD_TRAIN_THRESH) begin
        cfg_train_thresh <= write_byte[6:0];
      end
      if (write_word == WORD_LA_THRESH) begin
        cfg_la_thresh <= write_byte[6:0];
      end
    end
  end

  // Hold the counters at zero for the ctrl cycle after a clear
  logic counter_clear;

  always_ff @(posedge clk_ctrl) begin
    if (!rst_ctrl_n) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= write_byte_0 && (write_word == WORD_COUNTER_CLEAR) && write_byte[0];
    end
  end

  // Event counters on the core clock
  logic [1:0]  increments [COUNTERS];
  logic [31:0] counters   [COUNTERS];

  assign increments[0]  = inc_accesses;
  assign increments[1]  = inc_overrun_drops;
  assign increments[2]  = inc_clear_drops_access + inc_clear_drops_evict;
  assign increments[3]  = inc_candidates;
  assign increments[4]  = inc_issued_normal;
  assign increments[5]  = inc_issued_low;
  assign increments[6]  = inc_rejected;
  assign increments[7]  = inc_duplicates;
  assign increments[8]  = inc_queue_full_drops;
  assign increments[9]  = inc_prefetches_sent;
  assign increments[10] = inc_pattern_drops;
  assign increments[11] = inc_history_drops;
  assign increments[12] = inc_useful;
  assign increments[13] = inc_evictions;
  assign increments[14] = inc_evict_drops;
  assign increments[15] = inc_train_events;
  assign increments[16] = inc_train_drops;

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_core_n || counter_clear) begin
        counters[i] <= '0;
      end else begin
        counters[i] <= counters[i] + 32'(increments[i]);
      end
    end
  end

  // Read channel
  logic read_fire;

  assign read_fire = s_axi_arready && s_axi_arvalid;

  always_ff @(posedge clk_ctrl) begin
    if (!rst_ctrl_n) begin
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_arready <= !s_axi_arready && s_axi_arvalid && !s_axi_rvalid;
    end
  end

  // Select the read value
  logic [31:0] read_value;
  logic        read_mapped;
  logic [31:0] read_counter;

  assign read_counter = counters[read_word[4:0]];

  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    case (read_word)
      WORD_CTRL:          read_value = {29'd0, cfg_train, cfg_filter, cfg_enable};
      WORD_ISSUE_THRESH:  read_value = {24'd0, cfg_issue_thresh};
      WORD_LOW_THRESH:    read_value = {24'd0, cfg_low_thresh};
      WORD_TRAIN_THRESH:  read_value = {25'd0, cfg_train_thresh};
      WORD_LA_THRESH:     read_value = {25'd0, cfg_la_thresh};
      WORD_COUNTER_CLEAR: read_value = '0;
      WORD_STATUS:        read_value = {30'd0, clear_active, status_in_reset};
      WORD_PARAMS:        read_value = {24'd0, 8'(QUEUE_DEPTH)};
      default: begin
        if (read_word >= WORD_COUNTERS && read_word < WORD_COUNTERS + 10'(COUNTERS)) begin
          read_value = read_counter;
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge clk_ctrl) begin
    if (both_resets) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rdata  <= '0;
      s_axi_rresp  <= RESP_OKAY;
    end else if (read_fire) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rdata  <= (rst_ctrl_n && read_mapped) ? read_value : '0;
      s_axi_rresp  <= (rst_ctrl_n && read_mapped) ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
