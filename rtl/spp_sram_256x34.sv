// 256x34 single-port SRAM wrapper

module spp_sram_256x34 (
  input  logic          clk,
  input  logic          enable,
  input  logic          write_enable,
  input  logic [7:0]   addr,
  input  logic [33:0]  write_data,
  output logic [33:0]  read_data
);

  // Read data is valid only in the cycle after an enabled read.
  fakeram7_256x34 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
