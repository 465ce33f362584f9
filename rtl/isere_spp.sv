// Isere-SPP prefetcher top

module isere_spp #(
  parameter int QUEUE_DEPTH = 96
) (
  input  logic        clk_core,
  input  logic        clk_ctrl_en,
  input  logic        rst_core_n,
  input  logic        rst_ctrl_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        acc_valid,
  input  logic [39:0] acc_addr,
  input  logic [15:0] acc_pc,
  input  logic [5:0]  acc_core,
  input  logic        acc_hit,
  input  logic        acc_prefetched,
  output logic        pf_valid,
  output logic [39:0] pf_addr,
  output logic        pf_low,
  output logic [5:0]  pf_core,
  input  logic        pf_ready,

  input  logic        ev_valid,
  input  logic [39:0] ev_addr,
  input  logic        ev_used,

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
  output logic [1:0]  s_axi_rresp
);

  // Scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] unused_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // Ctrl clock
  logic clk_ctrl;

  spp_clock_gate u_ctrl_clock_gate (
    .clk        (clk_core),
    .enable     (clk_ctrl_en),
    .test_enable(scan_en),
    .gated_clk  (clk_ctrl)
  );

  // Configuration
  logic       cfg_enable;
  logic       cfg_filter;
  logic       cfg_train;
  logic [7:0] cfg_issue_thresh;
  logic [7:0] cfg_low_thresh;
  logic [6:0] cfg_train_thresh;
  logic [6:0] cfg_la_thresh;

  // Table clear
  logic       clear_active;
  logic       clear_write;
  logic [7:0] clear_row;
  logic       status_in_reset;
  logic       core_rst_n;

  spp_table_clear u_table_clear (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .core_rst_n     (core_rst_n),
    .clear_active   (clear_active),
    .clear_write    (clear_write),
    .clear_row      (clear_row),
    .status_in_reset(status_in_reset)
  );

  // Access input
  logic        a0_valid;
  logic [39:0] a0_addr;
  logic [15:0] a0_pc;
  logic [5:0]  a0_core;
  logic        a0_hit;
  logic        a0_prefetched;
  logic [1:0]  inc_accesses;
  logic [1:0]  inc_overrun_drops;
  logic [1:0]  inc_clear_drops_access;

  spp_access_in u_access_in (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .clear_active     (clear_active),
    .acc_valid        (acc_valid),
    .acc_addr         (acc_addr),
    .acc_pc           (acc_pc),
    .acc_core         (acc_core),
    .acc_hit          (acc_hit),
    .acc_prefetched   (acc_prefetched),
    .a0_valid         (a0_valid),
    .a0_addr          (a0_addr),
    .a0_pc            (a0_pc),
    .a0_core          (a0_core),
    .a0_hit           (a0_hit),
    .a0_prefetched    (a0_prefetched),
    .inc_accesses     (inc_accesses),
    .inc_overrun_drops(inc_overrun_drops),
    .inc_clear_drops  (inc_clear_drops_access)
  );

  // Eviction input
  logic        ev0_valid;
  logic [39:0] ev0_addr;
  logic        ev0_used;
  logic [1:0]  inc_clear_drops_evict;

  spp_evict_in u_evict_in (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .clear_active   (clear_active),
    .ev_valid       (ev_valid),
    .ev_addr        (ev_addr),
    .ev_used        (ev_used),
    .ev0_valid      (ev0_valid),
    .ev0_addr       (ev0_addr),
    .ev0_used       (ev0_used),
    .inc_clear_drops(inc_clear_drops_evict)
  );

  // Signature table
  logic        access_valid;
  logic [33:0] access_page;
  logic [5:0]  access_offset;
  logic [11:0] start_signature;
  logic [8:0]  start_index;
  logic        start_bank;
  logic        update_valid;
  logic [8:0]  update_index;
  logic [6:0]  update_delta;

  spp_signature_table u_signature_table (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .clear_write    (clear_write),
    .clear_row      (clear_row),
    .a0_valid       (a0_valid),
    .a0_addr        (a0_addr),
    .access_valid   (access_valid),
    .access_page    (access_page),
    .access_offset  (access_offset),
    .start_signature(start_signature),
    .start_index    (start_index),
    .start_bank     (start_bank),
    .update_valid   (update_valid),
    .update_index   (update_index),
    .update_delta   (update_delta)
  );

  // Pattern table
  logic             step_read;
  logic             step_start;
  logic [3:0][8:0]  slot_index;
  logic [1:0]       slot_pointer;
  logic [49:0]      step_data;
  logic [1:0]       inc_pattern_drops;

  spp_pattern_table u_pattern_table (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .clear_write      (clear_write),
    .clear_row        (clear_row),
    .update_valid     (update_valid),
    .update_index     (update_index),
    .update_delta     (update_delta),
    .step_read        (step_read),
    .step_start       (step_start),
    .start_index      (start_index),
    .start_bank       (start_bank),
    .slot_index       (slot_index),
    .slot_pointer     (slot_pointer),
    .step_data        (step_data),
    .inc_pattern_drops(inc_pattern_drops)
  );

  // Lookahead
  logic        cand_valid;
  logic [39:0] cand_addr;
  logic [11:0] cand_sig;
  logic [15:0] cand_pc;
  logic [6:0]  cand_conf;
  logic [6:0]  cand_delta;
  logic [5:0]  cand_core;

  spp_lookahead u_lookahead (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .cfg_enable     (cfg_enable),
    .cfg_la_thresh  (cfg_la_thresh),
    .a0_valid       (a0_valid),
    .a0_pc          (a0_pc),
    .a0_core        (a0_core),
    .access_valid   (access_valid),
    .access_page    (access_page),
    .access_offset  (access_offset),
    .start_signature(start_signature),
    .step_data      (step_data),
    .step_read      (step_read),
    .step_start     (step_start),
    .slot_index     (slot_index),
    .slot_pointer   (slot_pointer),
    .cand_valid     (cand_valid),
    .cand_addr      (cand_addr),
    .cand_sig       (cand_sig),
    .cand_pc        (cand_pc),
    .cand_conf      (cand_conf),
    .cand_delta     (cand_delta),
    .cand_core      (cand_core)
  );

  // Perceptron filter
  logic        event_access_valid;
  logic [11:0] event_access_sig;
  logic [15:0] event_access_pc;
  logic [6:0]  event_access_conf;
  logic [6:0]  event_access_delta;
  logic [5:0]  event_access_offset;
  logic        event_evict_valid;
  logic [11:0] event_evict_sig;
  logic [15:0] event_evict_pc;
  logic [6:0]  event_evict_conf;
  logic [6:0]  event_evict_delta;
  logic [5:0]  event_evict_offset;
  logic        dec_valid;
  logic        dec_issue;
  logic        dec_low;
  logic        dec_under;
  logic [39:0] dec_addr;
  logic [5:0]  dec_core;
  logic [11:0] dec_sig;
  logic [15:0] dec_pc;
  logic [6:0]  dec_conf;
  logic [6:0]  dec_delta;
  logic [1:0]  inc_candidates;
  logic [1:0]  inc_issued_normal;
  logic [1:0]  inc_issued_low;
  logic [1:0]  inc_rejected;
  logic [1:0]  inc_train_events;
  logic [1:0]  inc_train_drops;

  spp_perceptron u_perceptron (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .clear_write        (clear_write),
    .clear_row          (clear_row),
    .cand_valid         (cand_valid),
    .cand_addr          (cand_addr),
    .cand_sig           (cand_sig),
    .cand_pc            (cand_pc),
    .cand_conf          (cand_conf),
    .cand_delta         (cand_delta),
    .cand_core          (cand_core),
    .cfg_filter         (cfg_filter),
    .cfg_train          (cfg_train),
    .cfg_issue_thresh   (cfg_issue_thresh),
    .cfg_low_thresh     (cfg_low_thresh),
    .cfg_train_thresh   (cfg_train_thresh),
    .event_access_valid (event_access_valid),
    .event_access_sig   (event_access_sig),
    .event_access_pc    (event_access_pc),
    .event_access_conf  (event_access_conf),
    .event_access_delta (event_access_delta),
    .event_access_offset(event_access_offset),
    .event_evict_valid  (event_evict_valid),
    .event_evict_sig    (event_evict_sig),
    .event_evict_pc     (event_evict_pc),
    .event_evict_conf   (event_evict_conf),
    .event_evict_delta  (event_evict_delta),
    .event_evict_offset (event_evict_offset),
    .dec_valid          (dec_valid),
    .dec_issue          (dec_issue),
    .dec_low            (dec_low),
    .dec_under          (dec_under),
    .dec_addr           (dec_addr),
    .dec_core           (dec_core),
    .dec_sig            (dec_sig),
    .dec_pc             (dec_pc),
    .dec_conf           (dec_conf),
    .dec_delta          (dec_delta),
    .inc_candidates     (inc_candidates),
    .inc_issued_normal  (inc_issued_normal),
    .inc_issued_low     (inc_issued_low),
    .inc_rejected       (inc_rejected),
    .inc_train_events   (inc_train_events),
    .inc_train_drops    (inc_train_drops)
  );

  // Prefetch and reject tables
  logic [1:0] inc_history_drops;
  logic [1:0] inc_useful;
  logic [1:0] inc_evictions;
  logic [1:0] inc_evict_drops;

  spp_filter_history u_filter_history (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .clear_write        (clear_write),
    .clear_row          (clear_row),
    .a0_valid           (a0_valid),
    .a0_addr            (a0_addr),
    .a0_hit             (a0_hit),
    .a0_prefetched      (a0_prefetched),
    .ev0_valid          (ev0_valid),
    .ev0_addr           (ev0_addr),
    .ev0_used           (ev0_used),
    .cfg_train          (cfg_train),
    .dec_valid          (dec_valid),
    .dec_issue          (dec_issue),
    .dec_low            (dec_low),
    .dec_under          (dec_under),
    .dec_addr           (dec_addr[27:0]),
    .dec_sig            (dec_sig),
    .dec_pc             (dec_pc),
    .dec_conf           (dec_conf),
    .dec_delta          (dec_delta),
    .event_access_valid (event_access_valid),
    .event_access_sig   (event_access_sig),
    .event_access_pc    (event_access_pc),
    .event_access_conf  (event_access_conf),
    .event_access_delta (event_access_delta),
    .event_access_offset(event_access_offset),
    .event_evict_valid  (event_evict_valid),
    .event_evict_sig    (event_evict_sig),
    .event_evict_pc     (event_evict_pc),
    .event_evict_conf   (event_evict_conf),
    .event_evict_delta  (event_evict_delta),
    .event_evict_offset (event_evict_offset),
    .inc_history_drops  (inc_history_drops),
    .inc_useful         (inc_useful),
    .inc_evictions      (inc_evictions),
    .inc_evict_drops    (inc_evict_drops)
  );

  // Issue queue
  logic [1:0] inc_duplicates;
  logic [1:0] inc_queue_full_drops;
  logic [1:0] inc_prefetches_sent;

  spp_issue_queue #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_issue_queue (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .dec_issue           (dec_issue),
    .dec_low             (dec_low),
    .dec_addr            (dec_addr),
    .dec_core            (dec_core),
    .pf_ready            (pf_ready),
    .pf_valid            (pf_valid),
    .pf_addr             (pf_addr),
    .pf_low              (pf_low),
    .pf_core             (pf_core),
    .inc_duplicates      (inc_duplicates),
    .inc_queue_full_drops(inc_queue_full_drops),
    .inc_prefetches_sent (inc_prefetches_sent)
  );

  // Registers and counters
  spp_axi_regs #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_axi_regs (
    .clk                   (clk_core),
    .clk_ctrl              (clk_ctrl),
    .rst_core_n            (core_rst_n),
    .rst_core_pin_n        (rst_core_n),
    .rst_ctrl_n            (rst_ctrl_n),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_awprot          (s_axi_awprot),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_arprot          (s_axi_arprot),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .status_in_reset       (status_in_reset),
    .clear_active          (clear_active),
    .inc_accesses          (inc_accesses),
    .inc_overrun_drops     (inc_overrun_drops),
    .inc_clear_drops_access(inc_clear_drops_access),
    .inc_clear_drops_evict (inc_clear_drops_evict),
    .inc_candidates        (inc_candidates),
    .inc_issued_normal     (inc_issued_normal),
    .inc_issued_low        (inc_issued_low),
    .inc_rejected          (inc_rejected),
    .inc_duplicates        (inc_duplicates),
    .inc_queue_full_drops  (inc_queue_full_drops),
    .inc_prefetches_sent   (inc_prefetches_sent),
    .inc_pattern_drops     (inc_pattern_drops),
    .inc_history_drops     (inc_history_drops),
    .inc_useful            (inc_useful),
    .inc_evictions         (inc_evictions),
    .inc_evict_drops       (inc_evict_drops),
    .inc_train_events      (inc_train_events),
    .inc_train_drops       (inc_train_drops),
    .cfg_enable            (cfg_enable),
    .cfg_filter            (cfg_filter),
    .cfg_train             (cfg_train),
    .cfg_issue_thresh      (cfg_issue_thresh),
    .cfg_low_thresh        (cfg_low_thresh),
    .cfg_train_thresh      (cfg_train_thresh),
    .cfg_la_thresh         (cfg_la_thresh)
  );

endmodule
