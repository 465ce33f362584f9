// West access input registers

module spp_access_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_active,
  input  logic        acc_valid,
  input  logic [39:0] acc_addr,
  input  logic [15:0] acc_pc,
  input  logic [5:0]  acc_core,
  input  logic        acc_hit,
  input  logic        acc_prefetched,
  output logic        a0_valid,
  output logic [39:0] a0_addr,
  output logic [15:0] a0_pc,
  output logic [5:0]  a0_core,
  output logic        a0_hit,
  output logic        a0_prefetched,
  output logic [1:0]  inc_accesses,
  output logic [1:0]  inc_overrun_drops,
  output logic [1:0]  inc_clear_drops
);

  logic overrun_drop;
  logic clear_drop;

  // Accept outside reset and clear, never at two edges in a row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a0_valid     <= 1'b0;
      overrun_drop <= 1'b0;
      clear_drop   <= 1'b0;
    end else begin
      a0_valid     <= acc_valid && !clear_active && !a0_valid;
      overrun_drop <= acc_valid && a0_valid;
      clear_drop   <= acc_valid && clear_active;
    end
  end

  // Capture the fields at every edge
  always_ff @(posedge clk) begin
    a0_addr       <= acc_addr;
    a0_pc         <= acc_pc;
    a0_core       <= acc_core;
    a0_hit        <= acc_hit;
    a0_prefetched <= acc_prefetched;
  end

  assign inc_accesses      = {1'b0, a0_valid};
  assign inc_overrun_drops = {1'b0, overrun_drop};
  assign inc_clear_drops   = {1'b0, clear_drop};

endmodule
