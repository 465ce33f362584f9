// Four-state reset testbench

`timescale 1ps/1ps

module four_state_tb;

  localparam RESET_CYCLES = 8;
  localparam CHECK_FROM   = 2;
  localparam CLEAR_END    = RESET_CYCLES + 258;
  localparam TRAFFIC_FROM = CLEAR_END + 8;
  localparam ACCESSES     = 160;
  localparam TOTAL_CYCLES = CLEAR_END + 500;
  localparam REPORT_LIMIT = 4;

  reg         clk_core = 1'b0;
  reg         clk_ctrl_en = 1'b0;
  reg         rst_core_n = 1'b0;
  reg         rst_ctrl_n = 1'b0;
  reg         acc_valid = 1'b0;
  reg  [39:0] acc_addr = 40'd0;
  reg  [15:0] acc_pc = 16'd0;
  reg  [5:0]  acc_core = 6'd0;
  reg         acc_hit = 1'b0;
  reg         acc_prefetched = 1'b0;
  reg         pf_ready = 1'b1;
  reg         ev_valid = 1'b0;
  reg  [39:0] ev_addr = 40'd0;
  reg         ev_used = 1'b0;
  reg         s_axi_awvalid = 1'b0;
  reg  [11:0] s_axi_awaddr = 12'd0;
  reg         s_axi_wvalid = 1'b0;
  reg  [31:0] s_axi_wdata = 32'd0;
  reg         s_axi_arvalid = 1'b0;
  reg  [11:0] s_axi_araddr = 12'd0;

  wire        pf_valid;
  wire [39:0] pf_addr;
  wire        pf_low;
  wire [5:0]  pf_core;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire        s_axi_bvalid;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_arready;
  wire        s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire [7:0]  scan_out;

  isere_spp dut (
    .clk_core      (clk_core),
    .clk_ctrl_en   (clk_ctrl_en),
    .rst_core_n    (rst_core_n),
    .rst_ctrl_n    (rst_ctrl_n),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .acc_valid     (acc_valid),
    .acc_addr      (acc_addr),
    .acc_pc        (acc_pc),
    .acc_core      (acc_core),
    .acc_hit       (acc_hit),
    .acc_prefetched(acc_prefetched),
    .pf_valid      (pf_valid),
    .pf_addr       (pf_addr),
    .pf_low        (pf_low),
    .pf_core       (pf_core),
    .pf_ready      (pf_ready),
    .ev_valid      (ev_valid),
    .ev_addr       (ev_addr),
    .ev_used       (ev_used),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hf),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // Core clock, 909 ps
  always begin
    #454 clk_core = 1'b1;
    #455 clk_core = 1'b0;
  end

  // AXI transfers: kind (1 write, 0 read), start cycle, address, data and expected read data
  localparam OPERATIONS = 6;
  reg         operation_write [0:OPERATIONS-1];
  integer     operation_start [0:OPERATIONS-1];
  reg  [11:0] operation_addr [0:OPERATIONS-1];
  reg  [31:0] operation_data [0:OPERATIONS-1];
  reg         operation_check [0:OPERATIONS-1];

  initial begin
    operation_write[0] = 1; operation_start[0] = 40;        operation_addr[0] = 12'h004; operation_data[0] = 32'h5;
    operation_write[1] = 0; operation_start[1] = 60;        operation_addr[1] = 12'h004; operation_data[1] = 32'h5;
    operation_write[2] = 0; operation_start[2] = 100;       operation_addr[2] = 12'h018; operation_data[2] = 32'h2;
    operation_write[3] = 1; operation_start[3] = CLEAR_END; operation_addr[3] = 12'h00c; operation_data[3] = 32'h20;
    operation_write[4] = 0; operation_start[4] = CLEAR_END + 20;  operation_addr[4] = 12'h00c; operation_data[4] = 32'h20;
    operation_write[5] = 0; operation_start[5] = TOTAL_CYCLES - 40; operation_addr[5] = 12'h018; operation_data[5] = 32'h0;
    operation_check[0] = 0;
    operation_check[1] = 1;
    operation_check[2] = 1;
    operation_check[3] = 0;
    operation_check[4] = 1;
    operation_check[5] = 1;
  end

  integer cycle = 0;
  integer access_count = 0;
  integer operation = 0;
  integer operations_done = 0;
  integer responses_bad = 0;
  integer prefetches = 0;
  integer control_x = 0;
  integer data_x_valid = 0;
  integer data_x_idle = 0;
  integer stream;
  integer step;
  reg     awready_seen = 1'b0;
  reg     arready_seen = 1'b0;
  reg     write_owed = 1'b0;
  reg     read_owed = 1'b0;
  reg     ctrl_edge;
  reg  [33:0] page;
  reg  [5:0]  offset;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Report an unknown control output, a few times per signal
  task check_control(input value, input [8*16-1:0] name, inout integer count);
    if (value !== 1'b0 && value !== 1'b1) begin
      control_x = control_x + 1;
      count = count + 1;
      if (count <= REPORT_LIMIT)
        $display("four_state_tb: CONTROL_X cycle %0d %0s = %b", cycle, name, value);
    end
  endtask

  // Report unknown data, failing only while its valid is high
  task check_data(input valid, input [63:0] value, input [8*16-1:0] name, inout integer count);
    if (^value === 1'bx) begin
      count = count + 1;
      if (valid === 1'b1) begin
        data_x_valid = data_x_valid + 1;
        if (count <= REPORT_LIMIT)
          $display("four_state_tb: DATA_X_VALID cycle %0d %0s = %0h", cycle, name, value);
      end else begin
        data_x_idle = data_x_idle + 1;
        if (count <= REPORT_LIMIT)
          $display("four_state_tb: DATA_X_IDLE cycle %0d %0s = %0h", cycle, name, value);
      end
    end
  endtask

  integer x_pf_valid = 0, x_awready = 0, x_wready = 0, x_bvalid = 0, x_arready = 0, x_rvalid = 0;
  integer x_pf_addr = 0, x_pf_low = 0, x_pf_core = 0, x_rdata = 0, x_rresp = 0, x_bresp = 0;

  // Check outputs and drive inputs at the falling edge
  always @(negedge clk_core) begin
    if (cycle >= CHECK_FROM) begin
      check_control(pf_valid, "pf_valid", x_pf_valid);
      check_control(s_axi_awready, "s_axi_awready", x_awready);
      check_control(s_axi_wready, "s_axi_wready", x_wready);
      check_control(s_axi_bvalid, "s_axi_bvalid", x_bvalid);
      check_control(s_axi_arready, "s_axi_arready", x_arready);
      check_control(s_axi_rvalid, "s_axi_rvalid", x_rvalid);
      check_data(pf_valid, {24'd0, pf_addr}, "pf_addr", x_pf_addr);
      check_data(pf_valid, {63'd0, pf_low}, "pf_low", x_pf_low);
      check_data(pf_valid, {58'd0, pf_core}, "pf_core", x_pf_core);
      check_data(s_axi_rvalid, {32'd0, s_axi_rdata}, "s_axi_rdata", x_rdata);
      check_data(s_axi_rvalid, {62'd0, s_axi_rresp}, "s_axi_rresp", x_rresp);
      check_data(s_axi_bvalid, {62'd0, s_axi_bresp}, "s_axi_bresp", x_bresp);
    end

    // Close the handshakes of the last ctrl edge
    ctrl_edge = clk_ctrl_en;
    if (ctrl_edge && s_axi_awvalid && awready_seen) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      write_owed = 1'b1;
    end
    if (ctrl_edge && s_axi_arvalid && arready_seen) begin
      s_axi_arvalid = 1'b0;
      read_owed = 1'b1;
    end
    if (write_owed && s_axi_bvalid === 1'b1) begin
      write_owed = 1'b0;
      operations_done = operations_done + 1;
      $display("four_state_tb: WRITE cycle %0d addr %h data %h resp %b", cycle, s_axi_awaddr, s_axi_wdata,
               s_axi_bresp);
      if (s_axi_bresp !== 2'b00)
        responses_bad = responses_bad + 1;
    end
    if (read_owed && s_axi_rvalid === 1'b1) begin
      read_owed = 1'b0;
      operations_done = operations_done + 1;
      $display("four_state_tb: READ cycle %0d addr %h data %h resp %b", cycle, s_axi_araddr, s_axi_rdata,
               s_axi_rresp);
      if (s_axi_rresp !== 2'b00 || (operation_check[operation - 1] && s_axi_rdata !== operation_data[operation - 1])) begin
        responses_bad = responses_bad + 1;
        $display("four_state_tb: READ_MISMATCH cycle %0d addr %h expected %h", cycle, s_axi_araddr,
                 operation_data[operation - 1]);
      end
    end
    awready_seen = s_axi_awready;
    arready_seen = s_axi_arready;

    // Resets and the ctrl enable for the next edge
    rst_core_n = (cycle + 1 > RESET_CYCLES);
    rst_ctrl_n = (cycle + 1 > RESET_CYCLES);
    clk_ctrl_en = ((cycle + 1) % 2 == 0);

    // Start the next AXI transfer
    if (operation < OPERATIONS && cycle >= operation_start[operation] && !write_owed && !read_owed &&
        !s_axi_awvalid && !s_axi_arvalid && ctrl_edge) begin
      if (operation_write[operation]) begin
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_awaddr = operation_addr[operation];
        s_axi_wdata = operation_data[operation];
      end else begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = operation_addr[operation];
      end
      operation = operation + 1;
    end

    // Accesses every other cycle: a few during the clear, then two interleaved streams
    acc_valid = 1'b0;
    if ((cycle >= 20 && cycle < 40 && cycle % 4 == 0) ||
        (cycle >= TRAFFIC_FROM && access_count < ACCESSES && cycle % 2 == 0)) begin
      stream = access_count % 2;
      step = access_count / 2;
      acc_valid = 1'b1;
      page = 34'h1_2340 + stream * 256 + step / 32;
      offset = step * (stream + 1);
      acc_addr = {page, offset};
      acc_pc = 16'h4a10 + stream;
      acc_core = 6'd3 + stream;
      acc_hit = (step % 5 == 4);
      acc_prefetched = (step % 10 == 9);
      if (cycle >= TRAFFIC_FROM)
        access_count = access_count + 1;
    end

    // Eviction notices every twelve cycles
    ev_valid = (cycle >= 24 && cycle % 12 == 1);
    page = 34'h1_2340 + cycle / 100;
    offset = cycle;
    ev_addr = {page, offset};
    ev_used = (cycle % 24 == 1);

    // Stall the miss queue for a while
    pf_ready = !(cycle >= TRAFFIC_FROM + 120 && cycle < TRAFFIC_FROM + 140);
    if (pf_valid === 1'b1 && pf_ready)
      prefetches = prefetches + 1;

    if (cycle == TOTAL_CYCLES) begin
      $display("four_state_tb: SUMMARY cycles %0d accesses %0d prefetches %0d transfers %0d of %0d bad_responses %0d control_x %0d data_x_valid %0d data_x_idle %0d",
               cycle, access_count, prefetches, operations_done, OPERATIONS, responses_bad, control_x,
               data_x_valid, data_x_idle);
      $finish;
    end
  end

  initial begin
    $display("four_state_tb: %0d reset cycles, checks from cycle %0d, clear ends near cycle %0d, %0d cycles",
             RESET_CYCLES, CHECK_FROM, CLEAR_END, TOTAL_CYCLES);
  end

endmodule
