// East eviction input registers

module spp_evict_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_active,
  input  logic        ev_valid,
  input  logic [39:0] ev_addr,
  input  logic        ev_used,
  output logic        ev0_valid,
  output logic [39:0] ev0_addr,
  output logic        ev0_used,
  output logic [1:0]  inc_clear_drops
);

  logic clear_drop;

  // Take notices outside reset and clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev0_valid  <= 1'b0;
      clear_drop <= 1'b0;
    end else begin
      ev0_valid  <= ev_valid && !clear_active;
      clear_drop <= ev_valid && clear_active;
    end
  end

  // Capture the fields at every edge
  always_ff @(posedge clk) begin
    ev0_addr <= ev_addr;
    ev0_used <= ev_used;
  end

  assign inc_clear_drops = {1'b0, clear_drop};

endmodule
