// Prefetch and reject tables

module spp_filter_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_write,
  input  logic [7:0]  clear_row,

  input  logic        a0_valid,
  input  logic [39:0] a0_addr,
  input  logic        a0_hit,
  input  logic        a0_prefetched,

  input  logic        ev0_valid,
  input  logic [39:0] ev0_addr,
  input  logic        ev0_used,

  input  logic        cfg_train,

  input  logic        dec_valid,
  input  logic        dec_issue,
  input  logic        dec_low,
  input  logic        dec_under,
  input  logic [27:0] dec_addr,
  input  logic [11:0] dec_sig,
  input  logic [15:0] dec_pc,
  input  logic [6:0]  dec_conf,
  input  logic [6:0]  dec_delta,

  output logic        event_access_valid,
  output logic [11:0] event_access_sig,
  output logic [15:0] event_access_pc,
  output logic [6:0]  event_access_conf,
  output logic [6:0]  event_access_delta,
  output logic [5:0]  event_access_offset,
  output logic        event_evict_valid,
  output logic [11:0] event_evict_sig,
  output logic [15:0] event_evict_pc,
  output logic [6:0]  event_evict_conf,
  output logic [6:0]  event_evict_delta,
  output logic [5:0]  event_evict_offset,

  output logic [1:0]  inc_history_drops,
  output logic [1:0]  inc_useful,
  output logic [1:0]  inc_evictions,
  output logic [1:0]  inc_evict_drops
);

  // Entry layout, valid in bit 0 and the under-threshold flag in bit 63
  typedef struct packed {
    logic        under;
    logic        low;
    logic [6:0]  delta;
    logic [6:0]  conf;
    logic [15:0] pc;
    logic [11:0] sig;
    logic [18:0] tag;
    logic        valid;
  } entry_t;

  localparam int PREFETCH = 0;
  localparam int REJECT = 1;

  // Access lookup at E1
  logic       access_prefetch;
  logic       access_reject;
  logic [1:0] access_use [2];

  assign access_prefetch = a0_valid & a0_hit & a0_prefetched;
  assign access_reject = a0_valid & ~a0_hit;
  assign access_use[PREFETCH] = {access_prefetch & a0_addr[0], access_prefetch & ~a0_addr[0]};
  assign access_use[REJECT] = {access_reject & a0_addr[0], access_reject & ~a0_addr[0]};

  // Eviction queue
  logic [27:0] evict_queue [4];
  logic [1:0]  evict_head;
  logic [2:0]  evict_count;
  logic [27:0] evict_line;
  logic        evict_offer;
  logic        evict_push;
  logic        evict_read;
  logic [1:0]  evict_use;
  logic [1:0]  evict_slot;

  assign evict_offer = ev0_valid & ~ev0_used;
  assign evict_push = evict_offer & ~evict_count[2];
  assign evict_slot = evict_head + evict_count[1:0];
  assign evict_line = evict_queue[evict_head];

  // Read the head when the access lookup leaves its prefetch bank free
  assign evict_read = (evict_count != 3'd0) & ~access_use[PREFETCH][evict_line[0]];
  assign evict_use = {evict_read & evict_line[0], evict_read & ~evict_line[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_head <= 2'd0;
      evict_count <= 3'd0;
    end else begin
      evict_head <= evict_head + {1'b0, evict_read};
      evict_count <= evict_count + {2'b0, evict_push} - {2'b0, evict_read};
    end
  end

  always_ff @(posedge clk) begin
    if (evict_push) begin
      evict_queue[evict_slot] <= ev0_addr[27:0];
    end
  end

  assign inc_evictions = {1'b0, evict_push};
  assign inc_evict_drops = {1'b0, evict_offer & evict_count[2]};

  // Write buffers, entry 0 the oldest
  // The valid bit of a buffered entry is always 1 and the reject table keeps no
  // priority bit, so neither is stored.
  typedef struct packed {
    logic        under;
    logic [6:0]  delta;
    logic [6:0]  conf;
    logic [15:0] pc;
    logic [11:0] sig;
  } fields_t;

  logic [1:0][3:0] buffer_valid;
  logic [27:0] buffer_line [2][4];
  fields_t     buffer_fields [2][4];
  logic [3:0]  buffer_low;
  logic [1:0]  table_write;
  logic [1:0]  table_drop;
  logic [1:0]  drain;
  fields_t     new_fields;

  assign table_write[PREFETCH] = dec_valid & dec_issue;
  assign table_write[REJECT] = dec_valid & ~dec_issue;

  assign new_fields = {dec_under, dec_delta, dec_conf, dec_pc, dec_sig};

  for (genvar t = 0; t < 2; t++) begin : g_buffer
    logic [3:0] match;
    logic       merge;
    logic       append;
    logic [3:0] load;
    logic [3:0] valid_next;

    for (genvar k = 0; k < 4; k++) begin : g_match
      assign match[k] = buffer_valid[t][k] & (buffer_line[t][k][8:0] == dec_addr[8:0]);
    end

    // Drain the oldest entry into a free bank unless this cycle's write has its index
    logic [1:0] bank_busy;

    assign bank_busy = (t == PREFETCH) ? access_use[t] | evict_use : access_use[t];
    assign drain[t] = buffer_valid[t][0] & ~bank_busy[buffer_line[t][0][0]] & ~(table_write[t] & match[0]);

    assign merge = table_write[t] & (match != 4'd0);
    assign append = table_write[t] & ~merge & ~buffer_valid[t][3];
    assign table_drop[t] = table_write[t] & ~merge & buffer_valid[t][3];

    // Pick the position that takes the write after an optional shift
    assign load[0] = (merge & (drain[t] ? match[1] : match[0]))
                   | (append & (drain[t] ? ~buffer_valid[t][1] : ~buffer_valid[t][0]));
    assign load[1] = (merge & (drain[t] ? match[2] : match[1]))
                   | (append & (drain[t] ? buffer_valid[t][1] & ~buffer_valid[t][2]
                                         : buffer_valid[t][0] & ~buffer_valid[t][1]));
    assign load[2] = (merge & (drain[t] ? match[3] : match[2]))
                   | (append & (drain[t] ? buffer_valid[t][2] & ~buffer_valid[t][3]
                                         : buffer_valid[t][1] & ~buffer_valid[t][2]));
    assign load[3] = ~drain[t] & ((merge & match[3]) | (append & buffer_valid[t][2]));

    assign valid_next = (drain[t] ? {1'b0, buffer_valid[t][3:1]} : buffer_valid[t]) | load;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid[t] <= 4'd0;
      end else begin
        buffer_valid[t] <= valid_next;
      end
    end

    // Shift towards entry 0 on a drain, the top entry then falls empty
    for (genvar k = 0; k < 4; k++) begin : g_entry
      logic [27:0] line_above;
      fields_t     fields_above;

      if (k < 3) begin : g_above
        assign line_above = buffer_line[t][k+1];
        assign fields_above = buffer_fields[t][k+1];
      end else begin : g_top
        assign line_above = buffer_line[t][k];
        assign fields_above = buffer_fields[t][k];
      end

      always_ff @(posedge clk) begin
        if (load[k]) begin
          buffer_line[t][k] <= dec_addr;
          buffer_fields[t][k] <= new_fields;
        end else if (drain[t]) begin
          buffer_line[t][k] <= line_above;
          buffer_fields[t][k] <= fields_above;
        end
      end

      if (t == PREFETCH) begin : g_low
        always_ff @(posedge clk) begin
          if (load[k]) begin
            buffer_low[k] <= dec_low;
          end else if (drain[t]) begin
            buffer_low[k] <= buffer_low[(k < 3) ? k + 1 : k];
          end
        end
      end
    end
  end

  assign inc_history_drops = {1'b0, table_drop[PREFETCH] | table_drop[REJECT]};

  // Drive the four banks
  logic [63:0] prefetch_bank0_read_data;
  logic [63:0] prefetch_bank1_read_data;
  logic [63:0] reject_bank0_read_data;
  logic [63:0] reject_bank1_read_data;
  logic [1:0]  drain_use [2];
  logic [7:0]  bank_addr [2][2];
  logic [63:0] write_data [2];

  for (genvar t = 0; t < 2; t++) begin : g_port
    fields_t oldest;
    entry_t  drain_entry;

    assign oldest = buffer_fields[t][0];
    assign drain_entry = {oldest.under, (t == PREFETCH) ? buffer_low[0] : 1'b0, oldest.delta, oldest.conf,
                          oldest.pc, oldest.sig, buffer_line[t][0][27:9], 1'b1};
    assign drain_use[t] = {drain[t] & buffer_line[t][0][0], drain[t] & ~buffer_line[t][0][0]};
    assign write_data[t] = clear_write ? 64'd0 : drain_entry;

    for (genvar b = 0; b < 2; b++) begin : g_bank
      assign bank_addr[t][b] = clear_write ? clear_row
                             : access_use[t][b] ? a0_addr[8:1]
                             : (t == PREFETCH && evict_use[b]) ? evict_line[8:1]
                             : buffer_line[t][0][8:1];
    end
  end

  spp_sram_256x64 u_prefetch_bank0 (
    .clk         (clk),
    .enable      (clear_write | access_use[PREFETCH][0] | evict_use[0] | drain_use[PREFETCH][0]),
    .write_enable(clear_write | drain_use[PREFETCH][0]),
    .addr        (bank_addr[PREFETCH][0]),
    .write_data  (write_data[PREFETCH]),
    .read_data   (prefetch_bank0_read_data)
  );

  spp_sram_256x64 u_prefetch_bank1 (
    .clk         (clk),
    .enable      (clear_write | access_use[PREFETCH][1] | evict_use[1] | drain_use[PREFETCH][1]),
    .write_enable(clear_write | drain_use[PREFETCH][1]),
    .addr        (bank_addr[PREFETCH][1]),
    .write_data  (write_data[PREFETCH]),
    .read_data   (prefetch_bank1_read_data)
  );

  spp_sram_256x64 u_reject_bank0 (
    .clk         (clk),
    .enable      (clear_write | access_use[REJECT][0] | drain_use[REJECT][0]),
    .write_enable(clear_write | drain_use[REJECT][0]),
    .addr        (bank_addr[REJECT][0]),
    .write_data  (write_data[REJECT]),
    .read_data   (reject_bank0_read_data)
  );

  spp_sram_256x64 u_reject_bank1 (
    .clk         (clk),
    .enable      (clear_write | access_use[REJECT][1] | drain_use[REJECT][1]),
    .write_enable(clear_write | drain_use[REJECT][1]),
    .addr        (bank_addr[REJECT][1]),
    .write_data  (write_data[REJECT]),
    .read_data   (reject_bank1_read_data)
  );

  // Lookups in their data cycle
  logic        lookup_prefetch;
  logic        lookup_reject;
  logic [27:0] lookup_line;
  logic        lookup_evict;
  logic [27:0] lookup_evict_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_prefetch <= 1'b0;
      lookup_reject <= 1'b0;
      lookup_evict <= 1'b0;
    end else begin
      lookup_prefetch <= access_prefetch;
      lookup_reject <= access_reject;
      lookup_evict <= evict_read;
    end
  end

  always_ff @(posedge clk) begin
    lookup_line <= a0_addr[27:0];
    lookup_evict_line <= evict_line;
  end

  // Take a buffered entry of the same index before the macro data
  // Selects are one-hot and come from registers. No lookup gives all-zero fields. Tags
  // are compared at every source in parallel with the index compare and the select, so
  // the hit waits for neither.
  function automatic logic holds(input logic [19:0] data, input logic [18:0] tag);
    holds = data[0] & (data[19:1] == tag);
  endfunction

  function automatic fields_t fields_of(input logic [63:0] data);
    fields_of = {data[63], data[61:20]};
  endfunction

  logic [3:0] access_match [2];
  logic [3:0] access_tag_equal [2];
  logic [3:0] evict_match;
  logic [3:0] evict_tag_equal;
  logic [1:0] prefetch_macro;
  logic [1:0] reject_macro;
  logic [1:0] evict_macro;
  fields_t    access_fields;
  fields_t    evict_fields;
  logic       access_found;
  logic       evict_found;

  for (genvar k = 0; k < 4; k++) begin : g_forward
    assign access_match[PREFETCH][k] = lookup_prefetch & buffer_valid[PREFETCH][k]
                                     & (buffer_line[PREFETCH][k][8:0] == lookup_line[8:0]);
    assign access_match[REJECT][k] = lookup_reject & buffer_valid[REJECT][k]
                                   & (buffer_line[REJECT][k][8:0] == lookup_line[8:0]);
    assign evict_match[k] = lookup_evict & buffer_valid[PREFETCH][k]
                          & (buffer_line[PREFETCH][k][8:0] == lookup_evict_line[8:0]);
    assign access_tag_equal[PREFETCH][k] = buffer_line[PREFETCH][k][27:9] == lookup_line[27:9];
    assign access_tag_equal[REJECT][k] = buffer_line[REJECT][k][27:9] == lookup_line[27:9];
    assign evict_tag_equal[k] = buffer_line[PREFETCH][k][27:9] == lookup_evict_line[27:9];
  end

  assign prefetch_macro[0] = lookup_prefetch & (access_match[PREFETCH] == 4'd0) & ~lookup_line[0];
  assign prefetch_macro[1] = lookup_prefetch & (access_match[PREFETCH] == 4'd0) & lookup_line[0];
  assign reject_macro[0] = lookup_reject & (access_match[REJECT] == 4'd0) & ~lookup_line[0];
  assign reject_macro[1] = lookup_reject & (access_match[REJECT] == 4'd0) & lookup_line[0];
  assign evict_macro[0] = lookup_evict & (evict_match == 4'd0) & ~lookup_evict_line[0];
  assign evict_macro[1] = lookup_evict & (evict_match == 4'd0) & lookup_evict_line[0];

  fields_t access_buffered [4];
  fields_t evict_buffered [4];

  for (genvar k = 0; k < 4; k++) begin : g_buffered
    assign access_buffered[k] = ({$bits(fields_t){access_match[PREFETCH][k]}} & buffer_fields[PREFETCH][k])
                              | ({$bits(fields_t){access_match[REJECT][k]}} & buffer_fields[REJECT][k]);
    assign evict_buffered[k] = {$bits(fields_t){evict_match[k]}} & buffer_fields[PREFETCH][k];
  end

  assign access_fields = ({$bits(fields_t){prefetch_macro[0]}} & fields_of(prefetch_bank0_read_data))
                       | ({$bits(fields_t){prefetch_macro[1]}} & fields_of(prefetch_bank1_read_data))
                       | ({$bits(fields_t){reject_macro[0]}} & fields_of(reject_bank0_read_data))
                       | ({$bits(fields_t){reject_macro[1]}} & fields_of(reject_bank1_read_data))
                       | access_buffered[0] | access_buffered[1] | access_buffered[2] | access_buffered[3];
  assign evict_fields = ({$bits(fields_t){evict_macro[0]}} & fields_of(prefetch_bank0_read_data))
                      | ({$bits(fields_t){evict_macro[1]}} & fields_of(prefetch_bank1_read_data))
                      | evict_buffered[0] | evict_buffered[1] | evict_buffered[2] | evict_buffered[3];

  assign access_found = ((access_match[PREFETCH] & access_tag_equal[PREFETCH]) != 4'd0)
                      | ((access_match[REJECT] & access_tag_equal[REJECT]) != 4'd0)
                      | (prefetch_macro[0] & holds(prefetch_bank0_read_data[19:0], lookup_line[27:9]))
                      | (prefetch_macro[1] & holds(prefetch_bank1_read_data[19:0], lookup_line[27:9]))
                      | (reject_macro[0] & holds(reject_bank0_read_data[19:0], lookup_line[27:9]))
                      | (reject_macro[1] & holds(reject_bank1_read_data[19:0], lookup_line[27:9]));
  assign evict_found = ((evict_match & evict_tag_equal) != 4'd0)
                     | (evict_macro[0] & holds(prefetch_bank0_read_data[19:0], lookup_evict_line[27:9]))
                     | (evict_macro[1] & holds(prefetch_bank1_read_data[19:0], lookup_evict_line[27:9]));

  // Post the training events
  assign event_access_valid = access_found & (lookup_reject | access_fields.under);
  assign event_access_sig = access_fields.sig;
  assign event_access_pc = access_fields.pc;
  assign event_access_conf = access_fields.conf;
  assign event_access_delta = access_fields.delta;
  assign event_access_offset = lookup_line[5:0];

  assign event_evict_valid = evict_found;
  assign event_evict_sig = evict_fields.sig;
  assign event_evict_pc = evict_fields.pc;
  assign event_evict_conf = evict_fields.conf;
  assign event_evict_delta = evict_fields.delta;
  assign event_evict_offset = lookup_evict_line[5:0];

  // Count useful prefetches a cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_useful <= 2'd0;
    end else begin
      inc_useful <= {1'b0, lookup_prefetch & access_found};
    end
  end

  // Check the queue bounds and the idle clear
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (evict_count <= 3'd4);
      assert (!(clear_write && (a0_valid || evict_count != 3'd0 || buffer_valid != 8'd0)));
    end
  end

endmodule
