// Post-reset table clear

module spp_table_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       core_rst_n,
  output logic       clear_active,
  output logic       clear_write,
  output logic [7:0] clear_row,
  output logic       status_in_reset
);

  // Register the reset pin once before it fans out to the core side.
  // The pin has only 35% of the period left, too little for that fanout.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // Sweep rows 0 to 255 at the 256 edges after the first edge out of reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clear_active <= 1'b1;
      clear_write  <= 1'b0;
      clear_row    <= 8'd0;
    end else if (clear_write) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clear_active <= 1'b0;
        clear_write  <= 1'b0;
      end
    end else if (clear_active) begin
      clear_write <= 1'b1;
    end
  end

  assign status_in_reset = !core_rst_n;

  // Check the row sweep stays inside the clear window
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!clear_write || clear_active);
    end
  end

endmodule
