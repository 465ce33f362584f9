// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  reg        clk_core = 1'b0;
  reg  [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  reg  [7:0] stimulus [0:65535];
  reg  [8*1024-1:0] stimulus_file;
  reg  [8*1024-1:0] trace_file;
  integer    cycles;
  integer    cycle;
  integer    trace;

  isere_spp dut (
    .clk_core      (clk_core),
    .clk_ctrl_en   (1'b0),
    .rst_core_n    (1'b0),
    .rst_ctrl_n    (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .acc_valid     (1'b0),
    .acc_addr      (40'd0),
    .acc_pc        (16'd0),
    .acc_core      (6'd0),
    .acc_hit       (1'b0),
    .acc_prefetched(1'b0),
    .pf_valid      (),
    .pf_addr       (),
    .pf_low        (),
    .pf_core       (),
    .pf_ready      (1'b0),
    .ev_valid      (1'b0),
    .ev_addr       (40'd0),
    .ev_used       (1'b0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

  // Shift clock, 10 ns
  always #5 clk_core = ~clk_core;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("trace=%s", trace_file)) begin
      $display("scan_shift_tb: needs +cycles, +stimulus and +trace");
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    trace = $fopen(trace_file, "w");

    // Record the chain outputs, then drive the next inputs, away from the rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk_core);
      $fwrite(trace, "%0d %b\n", cycle, scan_out);
      scan_in = stimulus[cycle];
      if (cycle % 256 == 0)
        $display("scan_shift_tb: cycle %0d of %0d", cycle, cycles);
    end

    $fclose(trace);
    $display("scan_shift_tb: done after %0d cycles", cycles);
    $finish;
  end

endmodule
