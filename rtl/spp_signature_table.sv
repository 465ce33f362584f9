// Signature table

module spp_signature_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_write,
  input  logic [7:0]  clear_row,
  input  logic        a0_valid,
  input  logic [39:0] a0_addr,
  output logic        access_valid,
  output logic [33:0] access_page,
  output logic [5:0]  access_offset,
  output logic [11:0] start_signature,
  output logic [8:0]  start_index,
  output logic        start_bank,
  output logic        update_valid,
  output logic [8:0]  update_index,
  output logic [6:0]  update_delta
);

  // Fold a signature into its pattern table index and bank
  localparam logic [8:0] BANK_BITS = 9'b100010001;

  function automatic logic [8:0] index_of(input logic [11:0] signature);
    return signature[8:0] ^ {6'b000000, signature[11:9]};
  endfunction

  function automatic logic bank_of(input logic [8:0] index);
    return ^(index & BANK_BITS);
  endfunction

  logic [7:0]  read_row;
  logic [7:0]  write_row;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [33:0] ram_write_data;
  logic [33:0] ram_read_data;

  logic        stored_valid;
  logic [14:0] stored_tag;
  logic [5:0]  stored_offset;
  logic [11:0] stored_signature;
  logic        tag_hit;
  logic        same_offset;
  logic [6:0]  delta;
  logic [11:0] next_signature;
  logic [33:0] new_entry;
  logic        borrow;
  logic        next_bank;

  // Register the access at E1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= a0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a0_valid) begin
      access_page <= a0_addr[39:6];
      access_offset <= a0_addr[5:0];
    end
  end

  // Fold the page number into a row
  assign read_row = a0_addr[13:6] ^ a0_addr[21:14];
  assign write_row = access_page[7:0] ^ access_page[15:8];

  // Share the port: clear, then the E2 write, then the E1 read
  assign ram_enable = clear_write | access_valid | a0_valid;
  assign ram_write = clear_write | access_valid;

  always_comb begin
    if (clear_write) begin
      ram_addr = clear_row;
    end else if (access_valid) begin
      ram_addr = write_row;
    end else begin
      ram_addr = read_row;
    end
  end

  assign ram_write_data = clear_write ? 34'd0 : new_entry;

  spp_sram_256x34 u_ram (
    .clk         (clk),
    .enable      (ram_enable),
    .write_enable(ram_write),
    .addr        (ram_addr),
    .write_data  (ram_write_data),
    .read_data   (ram_read_data)
  );

  // Split the entry read at E1
  assign stored_valid = ram_read_data[0];
  assign stored_tag = ram_read_data[15:1];
  assign stored_offset = ram_read_data[21:16];
  assign stored_signature = ram_read_data[33:22];

  // Compare tag and offset
  assign tag_hit = stored_valid & (stored_tag == access_page[22:8]);
  assign same_offset = stored_offset == access_offset;
  assign delta = {1'b0, access_offset} - {1'b0, stored_offset};
  assign next_signature = {stored_signature[8:0], 3'b000} ^ {5'b00000, delta};

  // Select the start signature of the three cases
  assign start_signature = !tag_hit ? 12'd0
                         : same_offset ? stored_signature
                         : next_signature;

  // Fold each case before the select to keep the step 1 address short
  assign start_index = !tag_hit ? 9'd0
                     : same_offset ? index_of(stored_signature)
                     : index_of(next_signature);

  // Bit 0 of the delta is an XOR and bit 4 needs only the borrow of the low
  // four bits, so the bank of the next signature skips the subtractor.
  assign borrow = access_offset[3:0] < stored_offset[3:0];
  assign next_bank = bank_of(index_of({stored_signature[8:0], 3'b000}))
                   ^ access_offset[0] ^ stored_offset[0]
                   ^ access_offset[4] ^ stored_offset[4] ^ borrow;

  assign start_bank = !tag_hit ? 1'b0
                    : same_offset ? bank_of(index_of(stored_signature))
                    : next_bank;

  assign new_entry = {start_signature, access_offset, access_page[22:8], 1'b1};

  // Post the pattern update on a hit with a new offset
  assign update_valid = access_valid & tag_hit & !same_offset;
  assign update_index = index_of(stored_signature);
  assign update_delta = delta;

  // Check the access spacing and the idle clear
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(a0_valid && access_valid));
      assert (!(clear_write && (a0_valid || access_valid)));
    end
  end

endmodule
