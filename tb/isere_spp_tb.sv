// Isere-SPP testbench

module isere_spp_tb;
  import spp_model_pkg::*;

  // Design pins
  logic        clk_core;
  logic        clk_ctrl_en;
  logic        rst_core_n;
  logic        rst_ctrl_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        acc_valid;
  logic [39:0] acc_addr;
  logic [15:0] acc_pc;
  logic [5:0]  acc_core;
  logic        acc_hit;
  logic        acc_prefetched;
  logic        pf_valid;
  logic [39:0] pf_addr;
  logic        pf_low;
  logic [5:0]  pf_core;
  logic        pf_ready;
  logic        ev_valid;
  logic [39:0] ev_addr;
  logic        ev_used;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  isere_spp dut (
    .clk_core      (clk_core),
    .clk_ctrl_en   (clk_ctrl_en),
    .rst_core_n    (rst_core_n),
    .rst_ctrl_n    (rst_ctrl_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  localparam int CACHE_USED = 1;
  localparam int CACHE_PREFETCHED = 2;

  typedef struct {
    longint    at_cycle;
    bit [39:0] addr;
    bit [15:0] pc;
    bit [5:0]  core;
    bit        auto_hit;
    bit        hit;
    bit        prefetched;
  } directed_access_t;

  typedef struct {
    longint    at_cycle;
    bit [39:0] addr;
    bit        used;
  } directed_eviction_t;

  typedef struct {
    bit [33:0] page_base;
    int        page_step;
    int        generation;
    bit [33:0] page;
    int        offset;
    int        stride;
    int        first;
    int        lowest;
    int        highest;
    bit [15:0] pc;
    bit [5:0]  core;
  } stream_t;

  // Run settings
  string     test_name;
  int        seed;
  real       period_ns;
  real       check_delay;
  real       drive_delay;
  bit        started;
  spp_model  model;

  // Monitor state
  longint    edge_count;
  bit        last_ctrl_edge;
  bit        seen_pf_valid;
  bit [39:0] seen_pf_addr;
  bit        seen_pf_low;
  bit [5:0]  seen_pf_core;
  bit        seen_awready;
  bit        seen_wready;
  bit        seen_bvalid;
  bit [1:0]  seen_bresp;
  bit        seen_arready;
  bit        seen_rvalid;
  bit [1:0]  seen_rresp;
  bit [31:0] seen_rdata;
  bit        hs_aw;
  bit        hs_w;
  bit        hs_b;
  bit        hs_ar;
  bit        hs_r;
  bit        hs_pf;
  bit [1:0]  hs_bresp;
  bit [1:0]  hs_rresp;
  bit [31:0] hs_rdata;
  longint    hs_ar_edge;
  longint    hs_pf_edge;
  bit [39:0] hs_pf_addr;
  bit        core_was_known;
  bit        axi_was_known;
  bit        trace_on;
  bit        compare_on;
  int        mismatches;
  int        failures;
  longint    fail_edge;

  // Exactly-once bookkeeping
  int        live_prefetch[bit [39:0]];
  longint    last_delivery[bit [39:0]];
  int        writes_owed;
  int        reads_owed;
  longint    deliveries;

  // Traffic knobs
  bit        streams_on;
  int        access_gap;
  int        gap_jitter;
  int        overrun_percent;
  longint    next_access_cycle;
  stream_t   streams[$];
  int        stream_next;
  directed_access_t directed_accesses[$];
  directed_eviction_t directed_evictions[$];
  int        evict_period;
  longint    next_evict_cycle;
  int        pf_ready_percent;
  bit        pf_ready_alternate;
  int        bready_percent;
  int        rready_percent;
  int        axi_delay_max;
  int        cache_state[bit [39:0]];
  bit [39:0] cache_order[$];
  int        cache_capacity;
  int unsigned rng_state;
  bit        background_on;
  bit        background_busy;
  int        background_mode;

  // Random numbers
  function automatic int unsigned random_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_next() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Failure reporting
  function automatic void fail(string text);
    failures++;
    if (failures <= 12) $display("CHECK cycle %0d: %s", edge_count, text);
    if (fail_edge < 0) fail_edge = edge_count;
  endfunction

  function automatic void compare(string name, longint expected, longint got);
    if (expected != got) begin
      mismatches++;
      fail($sformatf("mismatch %s expected 0x%0h got 0x%0h", name, expected, got));
    end
  endfunction

  // Clock
  initial begin : clock
    clk_core = 0;
    wait (started);
    forever begin
      #(period_ns / 2.0) clk_core = 1;
      #(period_ns - period_ns / 2.0) clk_core = 0;
    end
  end

  task automatic tick();
    @(posedge clk_core);
    #(drive_delay);
  endtask

  task automatic ctrl_tick();
    do tick(); while (!last_ctrl_edge);
  endtask

  task automatic run_cycles(int cycles);
    repeat (cycles) tick();
  endtask

  function automatic pins_t sample_pins();
    pins_t p;
    p.rst_core_n = rst_core_n;
    p.rst_ctrl_n = rst_ctrl_n;
    p.ctrl_edge = clk_ctrl_en;
    p.acc_valid = acc_valid;
    p.acc_addr = acc_addr;
    p.acc_pc = acc_pc;
    p.acc_core = acc_core;
    p.acc_hit = acc_hit;
    p.acc_prefetched = acc_prefetched;
    p.ev_valid = ev_valid;
    p.ev_addr = ev_addr;
    p.ev_used = ev_used;
    p.pf_ready = pf_ready;
    p.awvalid = s_axi_awvalid;
    p.awaddr = s_axi_awaddr;
    p.wvalid = s_axi_wvalid;
    p.wdata = s_axi_wdata;
    p.wstrb = s_axi_wstrb;
    p.bready = s_axi_bready;
    p.arvalid = s_axi_arvalid;
    p.araddr = s_axi_araddr;
    p.rready = s_axi_rready;
    return p;
  endfunction

  // Monitor: model step, output compare and protocol checks at every core edge
  initial begin : monitor
    pins_t p;
    bit ctrl_edge;
    wait (started);
    forever begin
      @(posedge clk_core);
      p = sample_pins();
      ctrl_edge = p.ctrl_edge;
      hs_pf = seen_pf_valid && p.pf_ready;
      hs_aw = ctrl_edge && p.awvalid && seen_awready;
      hs_w = ctrl_edge && p.wvalid && seen_wready;
      hs_b = ctrl_edge && seen_bvalid && p.bready;
      hs_ar = ctrl_edge && p.arvalid && seen_arready;
      hs_r = ctrl_edge && seen_rvalid && p.rready;
      edge_count++;
      last_ctrl_edge = ctrl_edge;
      #(check_delay);
      core_was_known = model.core_known;
      axi_was_known = model.axi_known;
      model.step(p);
      if (trace_on && model.decision1.valid)
        $display("trace cycle %0d decision line 0x%010h sig 0x%03h pc 0x%04h conf %0d delta 0x%02h weights %0d %0d %0d %0d %0d sum %0d kind %0d",
                 edge_count, model.decision1.line, model.decision1.signature, model.decision1.pc,
                 model.decision1.confidence, model.decision1.delta_code, model.decision1.weight[0],
                 model.decision1.weight[1], model.decision1.weight[2], model.decision1.weight[3],
                 model.decision1.weight[4], model.decision1.sum, model.decision1.decision);
      check_outputs();
      check_protocol(p);
      seen_pf_valid = pf_valid;
      seen_pf_addr = pf_addr;
      seen_pf_low = pf_low;
      seen_pf_core = pf_core;
      seen_awready = s_axi_awready;
      seen_wready = s_axi_wready;
      seen_bvalid = s_axi_bvalid;
      seen_bresp = s_axi_bresp;
      seen_arready = s_axi_arready;
      seen_rvalid = s_axi_rvalid;
      seen_rresp = s_axi_rresp;
      seen_rdata = s_axi_rdata;
      if (fail_edge >= 0 && edge_count >= fail_edge + 3) finish_fail("first failure above");
    end
  end

  function automatic void check_outputs();
    if (!compare_on) return;
    if (model.core_known) begin
      compare("pf_valid", model.out.valid, pf_valid);
      if (model.out.valid) begin
        compare("pf_addr", model.out.addr, pf_addr);
        compare("pf_low", model.out.low, pf_low);
        compare("pf_core", model.out.core, pf_core);
      end
    end
    if (model.axi_known) begin
      compare("s_axi_awready", model.awready, s_axi_awready);
      compare("s_axi_wready", model.awready, s_axi_wready);
      compare("s_axi_bvalid", model.bvalid, s_axi_bvalid);
      compare("s_axi_bresp", model.bresp, s_axi_bresp);
      compare("s_axi_arready", model.arready, s_axi_arready);
      compare("s_axi_rvalid", model.rvalid, s_axi_rvalid);
      compare("s_axi_rresp", model.rresp, s_axi_rresp);
      if (!model.rdata_matches(s_axi_rdata)) begin
        mismatches++;
        fail($sformatf("mismatch s_axi_rdata expected 0x%0h..0x%0h got 0x%0h (read of 0x%03h)",
                       model.rdata_low, model.rdata_high, s_axi_rdata, model.read_done_addr));
      end else begin
        model.settle_rdata(s_axi_rdata);
      end
    end
  endfunction

  // Protocol checks: outputs held until taken, each prefetch and response once
  function automatic void check_protocol(pins_t p);
    bit core_running = model.core_rst_n;
    bit both_resets = (!core_running || !p.rst_core_n) && !p.rst_ctrl_n && p.ctrl_edge;

    // Prefetch held until taken, each queued line delivered once
    if (core_was_known && core_running && seen_pf_valid && !p.pf_ready) begin
      if (!pf_valid || pf_addr != seen_pf_addr || pf_low != seen_pf_low || pf_core != seen_pf_core)
        fail("pf_valid or its data changed before pf_ready took it");
    end
    if (!core_running) begin
      live_prefetch.delete();
    end else if (core_was_known) begin
      if (hs_pf) begin
        deliveries++;
        hs_pf_edge = edge_count;
        hs_pf_addr = seen_pf_addr;
        if (!live_prefetch.exists(seen_pf_addr) || live_prefetch[seen_pf_addr] == 0)
          fail($sformatf("line 0x%010h delivered with no queued insert left", seen_pf_addr));
        else
          live_prefetch[seen_pf_addr]--;
        if (last_delivery.exists(seen_pf_addr) && edge_count - last_delivery[seen_pf_addr] < 3)
          fail($sformatf("line 0x%010h delivered twice within two cycles", seen_pf_addr));
        last_delivery[seen_pf_addr] = edge_count;
        cache_fill(seen_pf_addr);
      end
      if (model.inserted) begin
        if (live_prefetch.exists(model.inserted_line) && live_prefetch[model.inserted_line] > 0)
          fail($sformatf("model queued line 0x%010h twice", model.inserted_line));
        if (!live_prefetch.exists(model.inserted_line)) live_prefetch[model.inserted_line] = 0;
        live_prefetch[model.inserted_line]++;
      end
    end

    // AXI: ready pair, responses held, one response per transfer
    if (axi_was_known) begin
      if (s_axi_awready !== s_axi_wready) fail("awready and wready differ");
      if (hs_aw != hs_w) fail("write address and data taken at different edges");
      if (p.ctrl_edge && seen_bvalid && !hs_b && !both_resets &&
          (!s_axi_bvalid || s_axi_bresp != seen_bresp))
        fail("bvalid or bresp changed before bready took it");
      if (p.ctrl_edge && seen_rvalid && !hs_r && !both_resets &&
          (!s_axi_rvalid || s_axi_rresp != seen_rresp || s_axi_rdata != seen_rdata))
        fail("rvalid, rresp or rdata changed before rready took it");
      if (hs_b) begin
        hs_bresp = seen_bresp;
        if (writes_owed == 0) fail("write response without a write");
        else writes_owed--;
      end
      if (hs_r) begin
        hs_rresp = seen_rresp;
        hs_rdata = seen_rdata;
        if (reads_owed == 0) fail("read response without a read");
        else reads_owed--;
      end
      if (hs_aw) begin
        writes_owed++;
        if (writes_owed > 1) fail("second write taken before the first was answered");
      end
      if (hs_ar) begin
        reads_owed++;
        hs_ar_edge = edge_count;
        if (reads_owed > 1) fail("second read taken before the first was answered");
      end
      if (both_resets) begin
        writes_owed = 0;
        reads_owed = 0;
      end
    end
  endfunction

  // Bench cache of the slice
  function automatic void cache_insert(bit [39:0] line, int state);
    if (!cache_state.exists(line)) cache_order.push_back(line);
    cache_state[line] = state;
  endfunction

  function automatic void cache_fill(bit [39:0] line);
    if (!cache_state.exists(line)) cache_insert(line, CACHE_PREFETCHED);
  endfunction

  function automatic void cache_demand(bit [39:0] line, output bit hit, output bit prefetched);
    hit = cache_state.exists(line);
    prefetched = hit && cache_state[line] == CACHE_PREFETCHED;
    cache_insert(line, CACHE_USED);
  endfunction

  function automatic bit cache_victim(output bit [39:0] line, output bit used);
    int pick;
    if (cache_order.size() == 0) return 0;
    pick = random_below(cache_order.size() < 16 ? cache_order.size() : 16);
    line = cache_order[pick];
    cache_order.delete(pick);
    used = cache_state[line] != CACHE_PREFETCHED;
    cache_state.delete(line);
    return 1;
  endfunction

  // Streams
  function automatic void add_stream(bit [33:0] page_base, int page_step, int stride, int first,
                                     int lowest, int highest, bit [15:0] pc, bit [5:0] core);
    stream_t s;
    s.page_base = page_base;
    s.page_step = page_step;
    s.generation = 0;
    s.page = page_base;
    s.offset = first;
    s.stride = stride;
    s.first = first;
    s.lowest = lowest;
    s.highest = highest;
    s.pc = pc;
    s.core = core;
    streams.push_back(s);
  endfunction

  function automatic bit [39:0] stream_access(int index);
    stream_t s = streams[index];
    bit [39:0] line = {s.page, 6'(s.offset)};
    s.offset += s.stride;
    if (s.offset < s.lowest || s.offset > s.highest) begin
      s.generation++;
      s.page = s.page_base + 34'(s.generation * s.page_step);
      s.offset = s.first;
    end
    streams[index] = s;
    return line;
  endfunction

  function automatic void queue_access(longint at_cycle, bit [39:0] addr, bit [15:0] pc,
                                       bit [5:0] core, bit auto_hit, bit hit, bit prefetched);
    directed_access_t a;
    a.at_cycle = at_cycle;
    a.addr = addr;
    a.pc = pc;
    a.core = core;
    a.auto_hit = auto_hit;
    a.hit = hit;
    a.prefetched = prefetched;
    directed_accesses.push_back(a);
  endfunction

  function automatic void queue_eviction(longint at_cycle, bit [39:0] addr, bit used);
    directed_eviction_t e;
    e.at_cycle = at_cycle;
    e.addr = addr;
    e.used = used;
    directed_evictions.push_back(e);
  endfunction

  // Input driver, one step after every edge
  initial begin : driver
    directed_access_t directed;
    directed_eviction_t notice;
    longint cycle;
    int index;
    bit hit;
    bit prefetched;
    bit [39:0] line;
    bit used;
    wait (started);
    forever begin
      tick();
      cycle = edge_count + 1;
      clk_ctrl_en = !clk_ctrl_en;

      // Access
      acc_valid = 0;
      while (directed_accesses.size() > 0 && directed_accesses[0].at_cycle < cycle)
        void'(directed_accesses.pop_front());
      if (directed_accesses.size() > 0 && directed_accesses[0].at_cycle == cycle) begin
        directed = directed_accesses.pop_front();
        next_access_cycle = cycle + access_gap;
        acc_valid = 1;
        acc_addr = directed.addr;
        acc_pc = directed.pc;
        acc_core = directed.core;
        if (directed.auto_hit) begin
          cache_demand(directed.addr, hit, prefetched);
          acc_hit = hit;
          acc_prefetched = prefetched;
        end else begin
          acc_hit = directed.hit;
          acc_prefetched = directed.prefetched;
        end
      end else if (streams_on && streams.size() > 0 &&
                   (cycle >= next_access_cycle || chance(overrun_percent))) begin
        index = stream_next;
        stream_next = (stream_next + 1) % streams.size();
        line = stream_access(index);
        cache_demand(line, hit, prefetched);
        acc_valid = 1;
        acc_addr = line;
        acc_pc = streams[index].pc;
        acc_core = streams[index].core;
        acc_hit = hit;
        acc_prefetched = prefetched;
        next_access_cycle = cycle + access_gap + random_below(gap_jitter + 1);
      end else begin
        acc_addr = {random_next(), random_next()};
        acc_pc = 16'(random_next());
        acc_hit = random_next() % 2;
        acc_prefetched = random_next() % 2;
      end

      // Eviction notice
      ev_valid = 0;
      while (directed_evictions.size() > 0 && directed_evictions[0].at_cycle < cycle)
        void'(directed_evictions.pop_front());
      if (directed_evictions.size() > 0 && directed_evictions[0].at_cycle == cycle) begin
        notice = directed_evictions.pop_front();
        ev_valid = 1;
        ev_addr = notice.addr;
        ev_used = notice.used;
      end else if (evict_period > 0 && cycle >= next_evict_cycle) begin
        if (cache_order.size() > cache_capacity / 2 && cache_victim(line, used)) begin
          ev_valid = 1;
          ev_addr = line;
          ev_used = used;
        end
        next_evict_cycle = cycle + evict_period - 1 + random_below(3);
      end else begin
        ev_addr = {random_next(), random_next()};
        ev_used = random_next() % 2;
      end

      // Ready inputs
      if (pf_ready_alternate) pf_ready = !pf_ready;
      else pf_ready = chance(pf_ready_percent);
      if (last_ctrl_edge) begin
        s_axi_bready = chance(bready_percent);
        s_axi_rready = chance(rready_percent);
      end
    end
  end

  // AXI master
  task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] resp);
    int wait_count = 0;
    int split = (axi_delay_max > 0) ? random_below(3) : 0;
    ctrl_tick();
    repeat (random_below(axi_delay_max + 1)) ctrl_tick();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awprot = 3'(random_next());
    s_axi_awvalid = split != 2;
    s_axi_wvalid = split != 1;
    if (split != 0) begin
      ctrl_tick();
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
    end
    do begin
      ctrl_tick();
      wait_count++;
      if (wait_count > 400) finish_fail($sformatf("write to 0x%03h never taken", addr));
    end while (!hs_aw);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_awaddr = 12'(random_next());
    s_axi_wdata = random_next();
    do begin
      if (hs_b) break;
      ctrl_tick();
      wait_count++;
      if (wait_count > 800) finish_fail($sformatf("write to 0x%03h never answered", addr));
    end while (!hs_b);
    resp = hs_bresp;
  endtask

  task automatic axi_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp);
    int wait_count = 0;
    ctrl_tick();
    repeat (random_below(axi_delay_max + 1)) ctrl_tick();
    s_axi_araddr = addr;
    s_axi_arprot = 3'(random_next());
    s_axi_arvalid = 1;
    do begin
      ctrl_tick();
      wait_count++;
      if (wait_count > 400) finish_fail($sformatf("read of 0x%03h never taken", addr));
    end while (!hs_ar);
    s_axi_arvalid = 0;
    s_axi_araddr = 12'(random_next());
    do begin
      ctrl_tick();
      wait_count++;
      if (wait_count > 800) finish_fail($sformatf("read of 0x%03h never answered", addr));
    end while (!hs_r);
    data = hs_rdata;
    resp = hs_rresp;
  endtask

  task automatic write_register(bit [11:0] addr, bit [31:0] data);
    bit [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp != RESP_OKAY) fail($sformatf("write to 0x%03h answered 0x%0h", addr, resp));
  endtask

  task automatic read_register(bit [11:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("read of 0x%03h answered 0x%0h", addr, resp));
  endtask

  task automatic read_counter(counter_e name, output bit [31:0] value);
    read_register(ADDR_COUNTERS + 12'(4 * int'(name)), value);
  endtask

  task automatic print_counters();
    bit [31:0] value;
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      read_counter(counter_e'(i), value);
      $display("%s %0d", counter_name(i), value);
    end
  endtask

  task automatic expect_counter_above(counter_e name, int unsigned floor);
    bit [31:0] value;
    read_counter(name, value);
    $display("%s %0d", name.name(), value);
    if (value <= floor) fail($sformatf("%s is %0d, the test needs more than %0d", name.name(), value, floor));
  endtask

  function automatic void expect_stat(string name);
    $display("model %s %0d", name, model.stat_of(name));
    if (model.stat_of(name) == 0) fail($sformatf("the run never reached the case %s", name));
  endfunction

  // Run frame
  function automatic void print_stats();
    if (!$test$plusargs("stats")) return;
    foreach (model.stat[name]) $display("model %s %0d", name, model.stat[name]);
  endfunction

  task automatic finish_fail(string reason);
    print_stats();
    $display("CHECK cycle %0d: %s", edge_count, reason);
    $display("mismatches %0d, failed checks %0d", mismatches, failures);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic reset_both(int cycles);
    rst_core_n = 0;
    rst_ctrl_n = 0;
    run_cycles(cycles);
    rst_ctrl_n = 1;
    rst_core_n = 1;
  endtask

  task automatic start_run();
    bit [31:0] value;
    $display("reset");
    reset_both(8);
    read_register(ADDR_STATUS, value);
    if (value[1] != 1) fail("STATUS does not show the post-reset clear");
    read_register(ADDR_PARAMS, value);
    $display("QUEUE_DEPTH %0d", value[7:0]);
    if (value[7:0] < 40 || value[7:0] > 96) fail("QUEUE_DEPTH outside 40 to 96");
    model.queue_depth = value[7:0];
    model.depth_confirmed = 1;
    wait_clear();
  endtask

  task automatic wait_clear();
    bit [31:0] value;
    do read_register(ADDR_STATUS, value); while (value[1:0] != 0);
    tick();
  endtask

  task automatic quiet(int cycles);
    streams_on = 0;
    evict_period = 0;
    pf_ready_alternate = 0;
    pf_ready_percent = 100;
    bready_percent = 100;
    rready_percent = 100;
    axi_delay_max = 0;
    run_cycles(cycles);
  endtask

  task automatic finish_run();
    int lost = 0;
    background_stop();
    $display("drain");
    quiet(300);
    foreach (live_prefetch[line]) if (live_prefetch[line] != 0) lost++;
    if (lost > 0) fail($sformatf("%0d queued lines never delivered", lost));
    print_counters();
    if (writes_owed != 0 || reads_owed != 0) fail("AXI transfers left unanswered");
    $display("prefetches delivered %0d, cycles %0d", deliveries, edge_count);
    run_cycles(4);
    if (failures > 0) finish_fail("failed checks above");
    print_stats();
    $display("BENCH PASS");
    $finish;
  endtask

  // Workload streams: strides +1, +2 and -1 in fresh pages, away from page ends
  function automatic void workload_streams();
    int count = 6;
    int mix = 1;
    bit [33:0] bases[6] = '{34'h0_1234_0100, 34'h2_0040_0200, 34'h0_7700_0300,
                           34'h1_0bad_0400, 34'h3_3000_0500, 34'h0_0055_0600};
    int steps[6] = '{7, 11, 13, 17, 19, 23};
    int stride;
    void'($value$plusargs("streams=%d", count));
    void'($value$plusargs("mix=%d", mix));
    streams.delete();
    stream_next = 0;
    for (int i = 0; i < count; i++) begin
      stride = (mix == 0) ? 1 : ((i % 3 == 0) ? 1 : ((i % 3 == 1) ? 2 : -1));
      if (stride > 0)
        add_stream(bases[i], steps[i], stride, 8, 0, 63 - 2 * stride, 16'h1A2B + 16'(i * 16'h2222), 6'(i));
      else
        add_stream(bases[i], steps[i], stride, 55, 2, 63, 16'h1A2B + 16'(i * 16'h2222), 6'(i));
    end
  endfunction

  function automatic void traffic_defaults();
    streams_on = 0;
    access_gap = 2;
    gap_jitter = 0;
    overrun_percent = 0;
    evict_period = 0;
    pf_ready_percent = 100;
    pf_ready_alternate = 0;
    bready_percent = 100;
    rready_percent = 100;
    axi_delay_max = 0;
    cache_capacity = 256;
  endfunction

  // Test: sustained workload and throughput figures
  task automatic test_workload();
    bit [31:0] accesses_start, accesses_end, candidates_start, candidates_end;
    longint edge_start, edge_end;
    real accesses_per_cycle, evaluations_per_access;
    start_run();
    workload_streams();
    evict_period = 4;
    pf_ready_percent = 95;
    next_access_cycle = edge_count + 2;
    access_gap = 4;
    streams_on = 1;
    $display("warm-up at half rate");
    run_cycles(1600);
    access_gap = 2;
    $display("full rate");
    run_cycles(400);
    read_counter(ACCESSES, accesses_start);
    edge_start = hs_ar_edge;
    read_counter(CANDIDATES, candidates_start);
    $display("FIGURE window_start_ns %0.1f", real'(edge_start) * period_ns);
    $display("measured window");
    run_cycles(3000);
    read_counter(ACCESSES, accesses_end);
    edge_end = hs_ar_edge;
    read_counter(CANDIDATES, candidates_end);
    $display("FIGURE window_end_ns %0.1f", real'(edge_end) * period_ns);
    accesses_per_cycle = real'(accesses_end - accesses_start) / real'(edge_end - edge_start);
    evaluations_per_access = real'(candidates_end - candidates_start) /
                             real'(accesses_end - accesses_start);
    $display("accesses %0d, candidates %0d, cycles %0d", accesses_end - accesses_start,
             candidates_end - candidates_start, edge_end - edge_start);
    $display("FIGURE accesses_per_cycle %0.4f", accesses_per_cycle);
    $display("FIGURE evaluations_per_access %0.4f", evaluations_per_access);
    streams_on = 0;
    quiet(100);
    begin
      bit [31:0] value;
      counter_e drops[6] = '{PATTERN_DROPS, HISTORY_DROPS, TRAIN_DROPS, EVICT_DROPS,
                             QUEUE_FULL_DROPS, DUPLICATES};
      foreach (drops[i]) begin
        read_counter(drops[i], value);
        $display("%s %0d", drops[i].name(), value);
      end
    end
    if (accesses_per_cycle < 0.5) fail("accesses_per_cycle under 0.5");
    if (evaluations_per_access < 2.0) fail("evaluations_per_access under 2.0");
    finish_run();
  endtask

  // Background AXI traffic
  task automatic background_transfer();
    bit [31:0] data;
    bit [1:0] resp;
    int pick = random_below(100);
    bit [11:0] addr;
    if (background_mode == 0 || pick < 50) begin
      addr = (pick % 3 == 0) ? ADDR_STATUS : ADDR_COUNTERS + 12'(4 * random_below(COUNTER_COUNT));
      if (background_mode == 2 && pick % 7 == 0) addr = 12'(random_next());
      axi_read(addr, data, resp);
    end else if (background_mode == 1 || pick < 90) begin
      case (random_below(4))
        0: axi_write(ADDR_ISSUE_THRESH, 32'(random_below(9) - 4), 4'hF, resp);
        1: axi_write(ADDR_LOW_THRESH, 32'(-8 - random_below(17)), 4'hF, resp);
        2: axi_write(ADDR_TRAIN_THRESH, 32'(8 + random_below(40)), 4'hF, resp);
        default: axi_write(ADDR_LA_THRESH, 32'(10 + random_below(30)), 4'hF, resp);
      endcase
    end else begin
      case (random_below(6))
        0: axi_write(ADDR_CTRL, (random_below(4) == 0) ? 32'(random_below(8)) : 32'h7, 4'hF, resp);
        1: axi_write(ADDR_COUNTER_CLEAR, 1, 4'(random_next()), resp);
        2: axi_write(12'(random_next()), random_next(), 4'(random_next()), resp);
        3: axi_write(ADDR_ISSUE_THRESH, random_next(), 4'(random_next()), resp);
        4: axi_write(ADDR_LOW_THRESH, random_next(), 4'hF, resp);
        default: axi_read(12'(random_next()), data, resp);
      endcase
    end
  endtask

  initial begin : background
    wait (started);
    forever begin
      wait (background_on);
      background_busy = 1;
      while (background_on) begin
        background_transfer();
        repeat (random_below(4)) ctrl_tick();
      end
      background_busy = 0;
    end
  end

  task automatic background_start(int mode);
    background_mode = mode;
    background_on = 1;
  endtask

  task automatic background_stop();
    background_on = 0;
    wait (!background_busy);
    tick();
  endtask

  // Directed inputs, on the pins two cycles from now
  task automatic send_access(bit [39:0] addr, bit [15:0] pc, bit [5:0] core, int kind, int gap);
    if (trace_on) $display("send_access cycle %0d addr 0x%010h", edge_count + 2, addr);
    queue_access(edge_count + 2, addr, pc, core, kind == 0, kind == 1 || kind == 2, kind == 1);
    run_cycles(gap);
  endtask

  task automatic send_eviction(bit [39:0] addr, bit used, int gap);
    queue_eviction(edge_count + 2, addr, used);
    run_cycles(gap);
  endtask

  localparam int AUTO = 0;
  localparam int HIT_PREFETCHED = 1;
  localparam int HIT = 2;
  localparam int MISS = 3;

  task automatic send_run(bit [33:0] page, int first, int stride, int count, bit [15:0] pc,
                          bit [5:0] core, int kind, int gap);
    for (int i = 0; i < count; i++)
      send_access({page, 6'(first + i * stride)}, pc, core, kind, gap);
  endtask

  task automatic window_ratio(string name, int cycles, output real ratio);
    bit [31:0] accesses_start, accesses_end, candidates_start, candidates_end;
    read_counter(ACCESSES, accesses_start);
    read_counter(CANDIDATES, candidates_start);
    run_cycles(cycles);
    read_counter(ACCESSES, accesses_end);
    read_counter(CANDIDATES, candidates_end);
    ratio = real'(candidates_end - candidates_start) / real'(accesses_end - accesses_start);
    $display("%s: %0d accesses, %0d candidates, %0.4f evaluations per access", name,
             accesses_end - accesses_start, candidates_end - candidates_start, ratio);
  endtask

  task automatic measure_latency(bit [33:0] page, bit [15:0] pc, output int latency);
    longint access_edge;
    int wait_count = 0;
    pf_ready_percent = 100;
    evict_period = 0;
    streams_on = 0;
    send_run(page, 8, 1, 12, pc, 6'd9, MISS, 6);
    run_cycles(120);
    if (model.out.valid || model.staged.valid || model.issue_queue.size() != 0)
      fail("queue not empty before the latency access");
    access_edge = edge_count + 2;
    send_access({page, 6'd20}, pc, 6'd9, MISS, 1);
    while (!(hs_pf && hs_pf_edge > access_edge)) begin
      tick();
      wait_count++;
      if (wait_count > 40) begin
        fail("no prefetch within 40 cycles of the latency access");
        break;
      end
    end
    latency = int'(hs_pf_edge - access_edge);
    $display("latency %0d cycles from the access at the pins to the first prefetch taken (line 0x%010h)",
             latency, hs_pf_addr);
    if (hs_pf_addr != {page, 6'd21}) fail("the first prefetch is not the next line");
    if (latency > 12) fail($sformatf("latency %0d cycles, above 12", latency));
    run_cycles(60);
  endtask

  // Test: core reset alone in mid-traffic
  task automatic test_reset_core();
    longint first_edge;
    bit [31:0] value;
    start_run();
    workload_streams();
    evict_period = 4;
    pf_ready_percent = 80;
    bready_percent = 70;
    rready_percent = 70;
    axi_delay_max = 2;
    gap_jitter = 1;
    next_access_cycle = edge_count + 2;
    streams_on = 1;
    background_start(1);
    run_cycles(700 + random_below(20));

    // The core side leaves reset one edge after the pin, at F0
    $display("core reset");
    rst_core_n = 0;
    first_edge = edge_count + 12 + random_below(4);
    queue_access(first_edge - 1, {34'h0_0dd0_0040, 6'd11}, 16'hAAAA, 6'd33, 1, 0, 0);
    queue_eviction(first_edge - 1, {34'h0_1234_0100, 6'd19}, 0);
    queue_access(first_edge, {34'h0_0dd0_0040, 6'd12}, 16'hAAAA, 6'd33, 1, 0, 0);
    queue_eviction(first_edge, {34'h0_1234_0100, 6'd20}, 0);
    queue_access(first_edge + 2, {34'h0_0dd0_0040, 6'd13}, 16'hAAAA, 6'd33, 1, 0, 0);
    queue_access(first_edge + 256, {34'h0_0dd0_0040, 6'd14}, 16'hAAAA, 6'd33, 1, 0, 0);
    queue_eviction(first_edge + 256, {34'h0_1234_0100, 6'd21}, 0);
    queue_access(first_edge + 257, {34'h0_0dd0_0040, 6'd15}, 16'hAAAA, 6'd33, 1, 0, 0);
    queue_eviction(first_edge + 257, {34'h0_1234_0100, 6'd22}, 0);
    while (edge_count < first_edge - 2) tick();
    rst_core_n = 1;
    $display("core reset ends at the pin in cycle %0d, F0 at cycle %0d", first_edge - 1, first_edge);
    while (edge_count < first_edge) tick();
    if (model.counter[CLEAR_DROPS] != 2) fail("the first access and notice after the reset are not clear drops");
    run_cycles(300);
    if (model.stat_of("signature_miss") == 0) fail("no access after the reset");
    run_cycles(500);
    background_stop();
    expect_counter_above(CLEAR_DROPS, 2);
    read_register(ADDR_STATUS, value);
    if (value != 0) fail("STATUS not clear after the post-reset clear");
    finish_run();
  endtask

  // Test: ctrl reset alone in mid-traffic, then both resets
  task automatic test_reset_ctrl();
    bit [31:0] value;
    bit [1:0] resp;
    int guard;
    start_run();
    write_register(ADDR_CTRL, 5);
    write_register(ADDR_ISSUE_THRESH, 3);
    write_register(ADDR_LOW_THRESH, 32'hFB);
    write_register(ADDR_TRAIN_THRESH, 40);
    write_register(ADDR_LA_THRESH, 10);
    workload_streams();
    evict_period = 4;
    pf_ready_percent = 90;
    next_access_cycle = edge_count + 2;
    streams_on = 1;
    run_cycles(600);

    // Write and read taken at the first reset edge
    $display("ctrl reset with a write and a read at its first edge");
    bready_percent = 0;
    rready_percent = 0;
    ctrl_tick();
    s_axi_awaddr = ADDR_COUNTER_CLEAR;
    s_axi_wdata = 1;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_araddr = ADDR_COUNTERS;
    s_axi_arvalid = 1;
    guard = 0;
    do begin
      ctrl_tick();
      guard++;
      if (guard > 10) finish_fail("readies never raised");
    end while (!(s_axi_awready && s_axi_arready));
    rst_ctrl_n = 0;
    ctrl_tick();
    if (!hs_aw || !hs_ar) fail("write and read not taken at the first reset edge");
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    ctrl_tick();
    if (s_axi_awready || s_axi_arready) fail("a ready is high during the ctrl reset");

    // A new write raised during the reset, kept high until it is taken
    s_axi_awaddr = ADDR_LA_THRESH;
    s_axi_wdata = 40;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    repeat (5) ctrl_tick();
    rst_ctrl_n = 1;
    $display("ctrl reset ends");
    ctrl_tick();
    if (!s_axi_bvalid || s_axi_bresp != RESP_SLVERR) fail("write response lost or not SLVERR");
    if (!s_axi_rvalid || s_axi_rresp != RESP_SLVERR || s_axi_rdata != 0)
      fail("read response lost or not SLVERR with data 0");
    bready_percent = 100;
    rready_percent = 100;
    ctrl_tick();
    ctrl_tick();
    guard = 0;
    while (!hs_aw) begin
      ctrl_tick();
      guard++;
      if (guard > 10) finish_fail("write after the ctrl reset never taken");
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    ctrl_tick();
    ctrl_tick();
    read_register(ADDR_LA_THRESH, value);
    if (value != 40) fail("write after the ctrl reset not performed");
    read_register(ADDR_CTRL, value);
    if (value != 7) fail("CTRL not back at its default");
    read_counter(ACCESSES, value);
    if (value < 200) fail("counters cleared by a write at the reset edge");
    run_cycles(200);

    // A response taken during a ctrl reset
    $display("ctrl reset with a response taken during it");
    bready_percent = 0;
    fork
      axi_write(ADDR_ISSUE_THRESH, 5, 4'hF, resp);
      begin
        repeat (4) ctrl_tick();
        rst_ctrl_n = 0;
        repeat (2) ctrl_tick();
        bready_percent = 100;
        repeat (3) ctrl_tick();
        rst_ctrl_n = 1;
      end
    join
    run_cycles(100);

    // Both resets together drop an owed response
    $display("both resets with a response owed");
    streams_on = 0;
    run_cycles(40);
    bready_percent = 0;
    ctrl_tick();
    s_axi_awaddr = ADDR_TRAIN_THRESH;
    s_axi_wdata = 30;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    do ctrl_tick(); while (!hs_aw);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    ctrl_tick();
    rst_ctrl_n = 0;
    rst_core_n = 0;
    repeat (3) ctrl_tick();
    if (s_axi_bvalid) fail("owed response kept through both resets");
    rst_ctrl_n = 1;
    rst_core_n = 1;
    bready_percent = 100;
    wait_clear();
    next_access_cycle = edge_count + 2;
    streams_on = 1;
    run_cycles(300);

    both_resets_at_one_edge();
    finish_run();
  endtask

  // Both resets meeting at one ctrl edge, with a read and a write response owed
  task automatic send_counted_accesses(int count);
    longint first = edge_count + 4;
    for (int i = 0; i < count; i++)
      queue_access(first + 4 * i, {34'h0_0bee_0000 + 34'(i), 6'd7}, 16'h5A5A, 6'd2, 1, 0, 0);
    run_cycles(4 * count + 40);
  endtask

  task automatic owe_responses(bit [31:0] la_thresh);
    int guard = 0;
    bready_percent = 0;
    rready_percent = 0;
    ctrl_tick();
    ctrl_tick();
    s_axi_araddr = ADDR_COUNTERS + 12'(4 * int'(ACCESSES));
    s_axi_arvalid = 1;
    s_axi_awaddr = ADDR_LA_THRESH;
    s_axi_wdata = la_thresh;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    do begin
      ctrl_tick();
      if (hs_aw) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
      end
      if (hs_ar) s_axi_arvalid = 0;
      guard++;
      if (guard > 10) finish_fail("read and write before the resets never taken");
    end while (s_axi_awvalid || s_axi_arvalid);
    ctrl_tick();
    if (!s_axi_bvalid || !s_axi_rvalid) fail("responses not owed before the resets");
  endtask

  // From the ctrl edge that samples both pins low until new transfers, no response is owed
  task automatic expect_none_owed(string which, int cycles);
    for (int i = 0; i < cycles; i++) begin
      if (s_axi_bvalid || s_axi_rvalid)
        fail($sformatf("%s: bvalid %0d rvalid %0d after both resets", which, s_axi_bvalid, s_axi_rvalid));
      tick();
    end
  endtask

  task automatic answer_and_clear();
    bit [31:0] value;
    bready_percent = 100;
    rready_percent = 100;
    wait_clear();
    read_counter(ACCESSES, value);
    if (value != 0) fail($sformatf("ACCESSES reads %0d after both resets", value));
  endtask

  // The ctrl pin falls after ctrl edge C0 and the core pin a cycle later, so
  // that ctrl edge C1 samples both low; returns just after C1
  task automatic pins_low_at_c1(string which);
    ctrl_tick();
    rst_ctrl_n = 0;
    tick();
    rst_core_n = 0;
    tick();
    if (!last_ctrl_edge) finish_fail({which, " is off the ctrl phase"});
  endtask

  task automatic both_resets_at_one_edge();
    bit [31:0] value;
    int hold;
    quiet(20);
    write_register(ADDR_COUNTER_CLEAR, 1);
    run_cycles(8);

    // Case A: the ctrl pin falls after ctrl edge C0 and the core pin a cycle
    // later; ctrl edge C1 samples both low and the ctrl pin rises after it
    send_counted_accesses(8);
    read_counter(ACCESSES, value);
    if (value != 8) fail($sformatf("ACCESSES reads %0d before the resets, not 8", value));
    owe_responses(32'h11);
    $display("both resets, ctrl pin first, one ctrl edge in the ctrl reset");
    pins_low_at_c1("case A");
    rst_ctrl_n = 1;
    hold = 2 + random_below(8);
    expect_none_owed("ctrl first", hold);
    rst_core_n = 1;
    $display("core pin high %0d cycles after the ctrl pin", hold);
    expect_none_owed("ctrl first", 300);
    answer_and_clear();

    // Case B: the core pin is low only in the cycle that ends at C1, and the
    // ctrl pin is low from after C0 through C2
    send_counted_accesses(8);
    owe_responses(32'h22);
    $display("both resets, a core reset of one cycle inside the ctrl reset");
    pins_low_at_c1("case B");
    rst_core_n = 1;
    expect_none_owed("one-cycle core reset", 2);
    if (!last_ctrl_edge) finish_fail("case B lost the ctrl phase");
    rst_ctrl_n = 1;
    expect_none_owed("one-cycle core reset", 300);
    answer_and_clear();
    read_register(ADDR_LA_THRESH, value);
    if (value != 25) fail($sformatf("LA_THRESH reads %0d after both resets, not its default 25", value));
  endtask

  // Test: back-pressure on the prefetch and response channels
  task automatic test_backpressure();
    start_run();
    workload_streams();
    evict_period = 4;
    access_gap = 4;
    next_access_cycle = edge_count + 2;
    streams_on = 1;
    run_cycles(800);
    access_gap = 2;
    $display("pf_ready low with the queue filling");
    pf_ready_percent = 0;
    run_cycles(500);
    if (model.stat_of("queue_full") == 0) fail("the queue never filled");
    $display("random back-pressure");
    pf_ready_percent = 50;
    bready_percent = 50;
    rready_percent = 50;
    axi_delay_max = 3;
    background_start(1);
    run_cycles(1000);
    $display("pf_ready alternating");
    pf_ready_alternate = 1;
    run_cycles(300);
    pf_ready_alternate = 0;
    background_stop();
    expect_counter_above(QUEUE_FULL_DROPS, 0);
    finish_run();
  endtask

  // Test: page boundaries and negative deltas
  task automatic test_boundary();
    streams.delete();
    stream_next = 0;
    start_run();
    add_stream(34'h0_4400_0011, 5, 1, 50, 0, 63, 16'h1111, 6'd1);
    add_stream(34'h0_4400_0122, 7, 3, 40, 0, 63, 16'h2222, 6'd2);
    add_stream(34'h0_4400_0233, 9, -1, 14, 0, 63, 16'h3333, 6'd3);
    add_stream(34'h0_4400_0344, 11, -2, 21, 0, 63, 16'h4444, 6'd4);
    add_stream(34'h0_4400_0455, 13, 5, 33, 0, 63, 16'h5555, 6'd5);
    add_stream(34'h0_4400_0566, 15, -4, 30, 0, 63, 16'h6666, 6'd6);
    evict_period = 5;
    access_gap = 3;
    gap_jitter = 3;
    next_access_cycle = edge_count + 2;
    streams_on = 1;
    run_cycles(2000);
    streams_on = 0;
    $display("page ends and large deltas");
    send_run(34'h0_5500_0777, 58, 1, 6, 16'h7777, 6'd7, AUTO, 6);
    send_run(34'h0_5500_0888, 5, -1, 6, 16'h8888, 6'd8, AUTO, 6);
    for (int i = 0; i < 6; i++) send_access({34'h0_5500_0999, (i % 2) ? 6'd63 : 6'd0}, 16'h9999, 6'd9, AUTO, 5);
    send_run(34'h0_5500_0aaa, 60, 1, 4, 16'h7777, 6'd7, AUTO, 8);
    send_run(34'h0_5500_0bbb, 3, -1, 4, 16'h8888, 6'd8, AUTO, 8);
    run_cycles(100);

    // Signature 7 (bank 1) learns +1 once and +5 three times, then a walk reads it back
    $display("second delta slot of a bank 1 entry");
    send_access({34'h0_5600_0001, 6'd10}, 16'h3131, 6'd1, MISS, 8);
    send_access({34'h0_5600_0001, 6'd17}, 16'h3131, 6'd1, MISS, 8);
    send_access({34'h0_5600_0001, 6'd18}, 16'h3131, 6'd1, MISS, 8);
    for (int i = 0; i < 3; i++) begin
      send_access({34'h0_5600_0002 + 34'(i), 6'd10}, 16'h3131, 6'd1, MISS, 8);
      send_access({34'h0_5600_0002 + 34'(i), 6'd17}, 16'h3131, 6'd1, MISS, 8);
      send_access({34'h0_5600_0002 + 34'(i), 6'd22}, 16'h3131, 6'd1, MISS, 8);
    end
    send_run(34'h0_5600_0020, 30, -2, 6, 16'h3131, 6'd1, MISS, 6);
    send_access({34'h0_5600_0010, 6'd10}, 16'h3131, 6'd1, MISS, 8);
    send_access({34'h0_5600_0010, 6'd17}, 16'h3131, 6'd1, MISS, 30);
    expect_stat("walk_end_boundary");
    expect_counter_above(CANDIDATES, 100);
    finish_run();
  endtask

  // Test: pattern counters halving, weights saturating
  task automatic test_saturation();
    bit [33:0] page_a = 34'h0_6600_0100;
    bit [33:0] page_b = 34'h0_6600_0209;
    bit [33:0] page_c = 34'h0_6600_030a;
    bit [33:0] page_d = 34'h0_6600_040b;
    bit [39:0] line = {page_b, 6'd30};
    start_run();
    write_register(ADDR_TRAIN_THRESH, 127);
    $display("pattern training");
    send_run(page_a, 2, 1, 40, 16'hFBDF, 6'd1, MISS, 4);
    run_cycles(40);
    expect_stat("pattern_halving");
    $display("useful hits to one line");
    send_run(page_b, 6, 1, 24, 16'hFBDF, 6'd2, MISS, 4);
    run_cycles(40);
    write_register(ADDR_CTRL, 6);
    for (int i = 0; i < 24; i++) send_access(line, 16'hFBDF, 6'd2, HIT_PREFETCHED, 8);
    write_register(ADDR_CTRL, 7);
    send_run(page_c, 6, 1, 24, 16'hFBDF, 6'd3, HIT, 4);
    run_cycles(40);
    expect_stat("weight_clamp_high");
    expect_stat("sum_maximum");
    $display("unused evictions of the line");
    write_register(ADDR_CTRL, 6);
    for (int i = 0; i < 44; i++) send_eviction(line, 0, 7);
    write_register(ADDR_CTRL, 7);
    send_run(page_d, 6, 1, 24, 16'hFBDF, 6'd4, HIT, 4);
    run_cycles(40);
    expect_stat("weight_clamp_low");
    expect_stat("sum_minimum");
    expect_counter_above(REJECTED, 0);
    finish_run();
  endtask

  // Test: extreme thresholds and control bits, written under traffic
  task automatic test_thresholds();
    bit [31:0] count_before, count_after;
    start_run();
    workload_streams();
    evict_period = 4;
    pf_ready_percent = 90;
    gap_jitter = 1;
    next_access_cycle = edge_count + 2;
    streams_on = 1;
    run_cycles(500);
    $display("ISSUE_THRESH -128");
    write_register(ADDR_ISSUE_THRESH, 32'h80);
    run_cycles(150);
    $display("ISSUE_THRESH 127, LOW_THRESH -128");
    read_counter(ISSUED_LOW, count_before);
    write_register(ADDR_ISSUE_THRESH, 127);
    write_register(ADDR_LOW_THRESH, 32'h80);
    run_cycles(150);
    read_counter(ISSUED_LOW, count_after);
    if (count_after <= count_before) fail("no low-priority decision with ISSUE_THRESH 127");
    $display("LOW_THRESH 127");
    read_counter(REJECTED, count_before);
    write_register(ADDR_LOW_THRESH, 127);
    run_cycles(150);
    read_counter(REJECTED, count_after);
    if (count_after <= count_before) fail("no rejection with both thresholds at 127");
    write_register(ADDR_ISSUE_THRESH, 0);
    write_register(ADDR_LOW_THRESH, 32'hF0);
    $display("TRAIN_THRESH 0 and 127");
    write_register(ADDR_TRAIN_THRESH, 0);
    run_cycles(150);
    write_register(ADDR_TRAIN_THRESH, 127);
    run_cycles(150);
    $display("LA_THRESH 127, 0 and 25");
    read_counter(CANDIDATES, count_before);
    write_register(ADDR_LA_THRESH, 127);
    run_cycles(60);
    read_counter(CANDIDATES, count_before);
    run_cycles(100);
    read_counter(CANDIDATES, count_after);
    if (count_after != count_before) fail("candidates with LA_THRESH 127");
    write_register(ADDR_LA_THRESH, 0);
    run_cycles(150);
    write_register(ADDR_LA_THRESH, 25);
    $display("CTRL bits off and on");
    write_register(ADDR_CTRL, 6);
    run_cycles(60);
    read_counter(CANDIDATES, count_before);
    run_cycles(100);
    read_counter(CANDIDATES, count_after);
    if (count_after != count_before) fail("candidates with ENABLE 0");
    write_register(ADDR_CTRL, 7);
    run_cycles(100);
    write_register(ADDR_ISSUE_THRESH, 40);
    write_register(ADDR_CTRL, 5);
    run_cycles(150);
    write_register(ADDR_CTRL, 3);
    read_counter(TRAIN_EVENTS, count_before);
    run_cycles(150);
    read_counter(TRAIN_EVENTS, count_after);
    if (count_after != count_before) fail("training events with TRAIN 0");
    write_register(ADDR_CTRL, 0);
    run_cycles(100);
    write_register(ADDR_CTRL, 7);
    write_register(ADDR_ISSUE_THRESH, 0);
    run_cycles(200);
    finish_run();
  endtask

  // Test: AXI corners
  task automatic test_axi();
    bit [31:0] value, old_value;
    bit [1:0] resp;
    bit [11:0] unmapped[6] = '{12'h020, 12'h0FC, 12'h144, 12'h200, 12'hFFC, 12'h7F0};
    bit [11:0] read_only[4] = '{ADDR_STATUS, ADDR_PARAMS, ADDR_COUNTERS, 12'h140};
    start_run();
    streams.delete();
    add_stream(34'h0_7800_0123, 3, 1, 4, 0, 61, 16'h4321, 6'd4);
    access_gap = 6;
    evict_period = 8;
    next_access_cycle = edge_count + 2;
    streams_on = 1;
    $display("every register");
    for (int i = 0; i < 8; i++) read_register(12'(4 * i), value);
    for (int i = 0; i < COUNTER_COUNT; i++) read_register(ADDR_COUNTERS + 12'(4 * i), value);
    $display("unmapped addresses");
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], value, resp);
      if (resp != RESP_SLVERR || value != 0) fail($sformatf("read of 0x%03h not SLVERR with 0", unmapped[i]));
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, resp);
      if (resp != RESP_SLVERR) fail($sformatf("write to 0x%03h not SLVERR", unmapped[i]));
    end
    $display("read-only registers");
    foreach (read_only[i]) begin
      axi_write(read_only[i], 32'h0000_0003, 4'hF, resp);
      if (resp != RESP_SLVERR) fail($sformatf("write to 0x%03h not SLVERR", read_only[i]));
    end
    $display("partial strobes and low address bits");
    write_register(ADDR_ISSUE_THRESH, 32'h0000_0011);
    axi_write(ADDR_ISSUE_THRESH, 32'h0000_0022, 4'h0, resp);
    read_register(ADDR_ISSUE_THRESH, value);
    if (value != 32'h11) fail("write with no strobe changed ISSUE_THRESH");
    axi_write(ADDR_ISSUE_THRESH, 32'h3344_5566, 4'hE, resp);
    read_register(ADDR_ISSUE_THRESH, value);
    if (value != 32'h11) fail("write without byte 0 changed ISSUE_THRESH");
    axi_write(ADDR_ISSUE_THRESH, 32'hFFFF_FF07, 4'h1, resp);
    read_register(ADDR_ISSUE_THRESH, value);
    if (value != 32'h07) fail("byte 0 write of ISSUE_THRESH");
    axi_write(ADDR_LOW_THRESH | 12'h3, 32'h0000_00E8, 4'hF, resp);
    read_register(ADDR_LOW_THRESH | 12'h2, value);
    if (value != 32'hE8) fail("address bits 1:0 not ignored");
    write_register(ADDR_TRAIN_THRESH, 32'hFFFF_FFFF);
    read_register(ADDR_TRAIN_THRESH, value);
    if (value != 32'h7F) fail("TRAIN_THRESH holds bits it does not have");
    write_register(ADDR_CTRL, 32'hFFFF_FFF7);
    read_register(ADDR_CTRL, value);
    if (value != 32'h7) fail("CTRL holds bits it does not have");
    $display("a read and a write of one register at once");
    read_register(ADDR_LA_THRESH, old_value);
    fork
      axi_write(ADDR_LA_THRESH, 77, 4'hF, resp);
      axi_read(ADDR_LA_THRESH, value, resp);
    join
    if (value != old_value) fail("read at the write's edge did not return the old value");
    read_register(ADDR_LA_THRESH, value);
    if (value != 77) fail("LA_THRESH write");
    write_register(ADDR_LA_THRESH, 25);
    $display("back-to-back transfers");
    for (int i = 0; i < 8; i++) begin
      write_register(ADDR_TRAIN_THRESH, 32'(i * 9));
      read_register(ADDR_TRAIN_THRESH, value);
      if (value != 32'(i * 9)) fail("back-to-back write and read");
    end
    fork
      for (int i = 0; i < 6; i++) write_register(ADDR_ISSUE_THRESH, 32'(i));
      for (int i = 0; i < 6; i++) read_register(ADDR_COUNTERS + 12'(4 * i), value);
    join
    $display("random delays and back-pressure");
    axi_delay_max = 3;
    bready_percent = 40;
    rready_percent = 40;
    for (int i = 0; i < 12; i++) begin
      fork
        write_register(ADDR_LA_THRESH, 32'(20 + i));
        read_register(ADDR_COUNTERS + 12'(4 * random_below(COUNTER_COUNT)), value);
      join
    end
    axi_delay_max = 0;
    bready_percent = 100;
    rready_percent = 100;
    write_register(ADDR_LA_THRESH, 25);
    $display("COUNTER_CLEAR");
    streams_on = 0;
    evict_period = 0;
    run_cycles(60);
    read_counter(ACCESSES, old_value);
    axi_write(ADDR_COUNTER_CLEAR, 0, 4'hF, resp);
    axi_write(ADDR_COUNTER_CLEAR, 1, 4'hE, resp);
    read_counter(ACCESSES, value);
    if (value != old_value || value == 0) fail("counters cleared without a 1 in byte 0");
    write_register(ADDR_COUNTER_CLEAR, 1);
    read_counter(ACCESSES, value);
    if (value != 0) fail("ACCESSES not cleared");
    read_register(ADDR_COUNTER_CLEAR, value);
    if (value != 0) fail("COUNTER_CLEAR does not read 0");
    next_access_cycle = edge_count + 2;
    streams_on = 1;
    run_cycles(100);
    write_register(ADDR_COUNTER_CLEAR, 1);
    run_cycles(100);
    finish_run();
  endtask

  // Test: latency from an access to its first prefetch
  task automatic test_latency();
    int latency;
    int worst = 0;
    start_run();
    measure_latency(34'h0_8800_0101, 16'h0101, latency);
    if (latency > worst) worst = latency;
    measure_latency(34'h1_8800_0202, 16'h0202, latency);
    if (latency > worst) worst = latency;
    measure_latency(34'h2_8800_0303, 16'h0303, latency);
    if (latency > worst) worst = latency;
    $display("worst latency %0d cycles", worst);
    finish_run();
  endtask

  // Steady state signatures of a repeating delta pattern
  function automatic void pattern_cycle(int delta[3], output bit [11:0] signature[3]);
    bit [11:0] current = 0;
    for (int i = 0; i < 30; i++) current = next_signature(current, 7'(delta[i % 3]));
    for (int i = 0; i < 3; i++) begin
      current = next_signature(current, 7'(delta[i]));
      signature[i] = current;
    end
  endfunction

  // Test: cases of the design reviews
  task automatic test_review();
    bit [31:0] before_low, before_reject, after_low, after_reject, value;
    int latency;
    int delta[3];
    bit [11:0] signature[3];
    bit found = 0;
    real ratio;
    start_run();

    $display("R1 ready handshakes");
    workload_streams();
    evict_period = 4;
    next_access_cycle = edge_count + 2;
    streams_on = 1;
    pf_ready_alternate = 1;
    bready_percent = 50;
    rready_percent = 50;
    background_start(0);
    run_cycles(300);
    pf_ready_alternate = 0;
    pf_ready_percent = 100;
    run_cycles(150);
    background_stop();
    bready_percent = 100;
    rready_percent = 100;
    streams_on = 0;
    evict_period = 0;
    run_cycles(60);

    $display("R2 three signatures in one pattern bank");
    for (int a = -3; a <= 3 && !found; a++)
      for (int b = -3; b <= 3 && !found; b++) begin
        delta = '{a, b, -a - b};
        if (a == 0 || b == 0 || a + b == 0 || a == b) continue;
        pattern_cycle(delta, signature);
        if (pattern_bank(pattern_index(signature[0])) == pattern_bank(pattern_index(signature[1])) &&
            pattern_bank(pattern_index(signature[1])) == pattern_bank(pattern_index(signature[2])) &&
            signature[0] != signature[1] && signature[1] != signature[2] && signature[0] != signature[2])
          found = 1;
      end
    if (!found) fail("no delta pattern with three signatures in one bank");
    $display("deltas %0d %0d %0d, signatures 0x%03h 0x%03h 0x%03h", delta[0], delta[1], delta[2],
             signature[0], signature[1], signature[2]);
    streams.delete();
    stream_next = 0;
    for (int i = 0; i < 3; i++)
      add_stream(34'h0_9900_0100 + 34'(i * 'h40), 0, 0, 30, 0, 63, 16'h2468, 6'd2);
    for (int i = 0; i < 3; i++) streams[i].stride = 0;
    begin
      int offset = 30;
      access_gap = 2;
      for (int i = 0; i < 150; i++) begin
        send_access({34'h0_9900_0100, 6'(offset)}, 16'h2468, 6'd2, MISS, (i < 90) ? 4 : 2);
        offset += delta[i % 3];
      end
      fork
        window_ratio("R2 window", 120, ratio);
        for (int i = 150; i < 240; i++) begin
          send_access({34'h0_9900_0100, 6'(offset)}, 16'h2468, 6'd2, MISS, 2);
          offset += delta[i % 3];
        end
      join
      if (ratio < 2.0) fail("R2: fewer than two evaluations per access");
    end
    run_cycles(60);

    $display("R3 two trainings of one weight word in consecutive slots");
    write_register(ADDR_TRAIN_THRESH, 127);
    send_run(34'h0_9a00_0011, 8, 1, 16, 16'h1357, 6'd3, MISS, 4);
    send_run(34'h0_9a00_0122, 8, 1, 16, 16'h1357, 6'd3, MISS, 4);
    run_cycles(40);
    write_register(ADDR_CTRL, 6);
    begin
      int merges = model.stat_of("weight_merge");
      for (int i = 0; i < 4; i++) begin
        send_access({34'h0_9a00_0011, 6'd20}, 16'h1357, 6'd3, HIT_PREFETCHED, 2);
        send_access({34'h0_9a00_0122, 6'd20}, 16'h1357, 6'd3, HIT_PREFETCHED, 14);
      end
      if (model.stat_of("weight_merge") == merges) fail("R3: no merge of two trainings of one word");
    end
    write_register(ADDR_CTRL, 7);
    write_register(ADDR_TRAIN_THRESH, 24);

    $display("R3 steady stream whose decisions change through training");
    write_register(ADDR_LA_THRESH, 100);
    read_counter(ISSUED_LOW, before_low);
    read_counter(REJECTED, before_reject);
    for (int i = 0; i < 50; i++) begin
      send_access({34'h0_9b00_0033, 6'(4 + i)}, 16'h9753, 6'd4, HIT, 2);
      if (i > 3) send_eviction({34'h0_9b00_0033, 6'(4 + i - 2)}, 0, 4);
      else run_cycles(4);
    end
    run_cycles(40);
    read_counter(ISSUED_LOW, after_low);
    read_counter(REJECTED, after_reject);
    $display("low decisions %0d, rejections %0d", after_low - before_low, after_reject - before_reject);
    if (after_low == before_low || after_reject == before_reject)
      fail("R3: the stream's decisions did not change through training");
    write_register(ADDR_LA_THRESH, 25);

    $display("R4 useful and unused prefetches trained, eviction burst");
    begin
      int useful = model.stat_of("useful_hit");
      int unused = model.stat_of("unused_hit");
      send_run(34'h0_9c00_0044, 8, 1, 20, 16'h5151, 6'd5, AUTO, 4);
      run_cycles(60);
      for (int i = 0; i < 6; i++) send_eviction({34'h0_9c00_0044, 6'(28 + i)}, 0, 2);
      run_cycles(40);
      if (model.stat_of("useful_hit") == useful) fail("R4: no useful prefetch trained");
      if (model.stat_of("unused_hit") == unused) fail("R4: no unused prefetch trained");
    end
    for (int i = 0; i < 24; i++) begin
      if (i % 2 == 0) queue_access(edge_count + 2, {34'h0_9c00_0044, 6'd10}, 16'h5151, 6'd5, 0, 1, 1);
      send_eviction({34'h0_9c00_0044 + 34'(i), 6'(2 * (i % 8))}, 0, 1);
    end
    run_cycles(40);
    expect_counter_above(EVICT_DROPS, 0);

    $display("access and eviction training events in one cycle");
    run_cycles(40);
    for (int i = 0; i < 3; i++) begin
      queue_eviction(edge_count + 2, {34'h0_9c00_0044, 6'(29 + i)}, 0);
      queue_access(edge_count + 3, {34'h0_9b00_0033, 6'(50 + i)}, 16'h9753, 6'd4, 0, 0, 0);
      run_cycles(20);
    end
    expect_stat("train_two_events");

    $display("R5 stride stream with pf_ready high, then low");
    pf_ready_percent = 100;
    streams.delete();
    stream_next = 0;
    add_stream(34'h0_9d00_0055, 3, 1, 4, 0, 61, 16'h6161, 6'd6);
    next_access_cycle = edge_count + 2;
    streams_on = 1;
    run_cycles(200);
    pf_ready_percent = 0;
    run_cycles(150);
    pf_ready_percent = 100;
    run_cycles(100);
    streams_on = 0;
    run_cycles(80);

    $display("R9 latency");
    measure_latency(34'h0_9e00_0066, 16'h7171, latency);

    $display("training request against candidates of its bank in every cycle");
    write_register(ADDR_TRAIN_THRESH, 127);
    send_run(34'h0_9f00_0077, 50, -1, 14, 16'h8181, 6'd7, MISS, 4);
    run_cycles(40);
    begin
      int waits = model.stat_of("weight_wait_candidate");
      streams.delete();
      stream_next = 0;
      add_stream(34'h0_9f00_0188, 3, 1, 4, 0, 61, 16'h8181, 6'd8);
      next_access_cycle = edge_count + 2;
      streams_on = 1;
      run_cycles(200);
      for (int i = 0; i < 4; i++) send_access({34'h0_9f00_0077, 6'(44 - i)}, 16'h8181, 6'd7, HIT_PREFETCHED, 40);
      streams_on = 0;
      run_cycles(60);
      if (model.stat_of("weight_wait_candidate") == waits) fail("no training request waited for candidates");
    end
    write_register(ADDR_TRAIN_THRESH, 24);

    $display("a walk that loops between two offsets");
    write_register(ADDR_LA_THRESH, 0);
    for (int i = 0; i < 24; i++) send_access({34'h0_a000_0099, (i % 2) ? 6'd11 : 6'd10}, 16'h9191, 6'd9, MISS, 6);
    run_cycles(100);
    begin
      bit [31:0] first, second;
      int beyond = model.stat_of("walk_step_beyond_two");
      send_access({34'h0_a000_0099, 6'd10}, 16'h9191, 6'd9, MISS, 1);
      run_cycles(300);
      read_counter(CANDIDATES, first);
      run_cycles(200);
      read_counter(CANDIDATES, second);
      $display("steps beyond the second in the looping walk %0d", model.stat_of("walk_step_beyond_two") - beyond);
      if (first != second) fail("the looping walk did not end");
      if (model.stat_of("walk_step_beyond_two") - beyond < 100) fail("the looping walk ended early");
    end
    write_register(ADDR_LA_THRESH, 25);

    $display("an AXI write taken at the first ctrl-reset edge");
    bready_percent = 0;
    ctrl_tick();
    s_axi_awaddr = ADDR_ISSUE_THRESH;
    s_axi_wdata = 9;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    do ctrl_tick(); while (!s_axi_awready);
    rst_ctrl_n = 0;
    ctrl_tick();
    if (!hs_aw) fail("write not taken at the first reset edge");
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    repeat (3) ctrl_tick();
    rst_ctrl_n = 1;
    bready_percent = 100;
    ctrl_tick();
    ctrl_tick();
    if (hs_bresp != RESP_SLVERR) fail("write at the reset edge not answered SLVERR");
    read_register(ADDR_ISSUE_THRESH, value);
    if (value != 0) fail("write at the reset edge performed");
    finish_run();
  endtask

  // Test: random mixed traffic
  task automatic test_random();
    start_run();
    streams.delete();
    stream_next = 0;
    for (int i = 0; i < 3 + random_below(5); i++) begin
      int stride = random_below(7) - 3;
      if (stride == 0) stride = 4;
      add_stream(34'(random_next()) << 2 | 34'(i), 1 + random_below(40), stride,
                 random_below(64), 0, 63, 16'(random_next()), 6'(random_next()));
    end
    gap_jitter = 3;
    overrun_percent = 4;
    evict_period = 2 + random_below(5);
    axi_delay_max = 2;
    next_access_cycle = edge_count + 2;
    streams_on = 1;
    background_start(2);
    for (int phase = 0; phase < 12; phase++) begin
      pf_ready_percent = 30 + random_below(71);
      bready_percent = 30 + random_below(71);
      rready_percent = 30 + random_below(71);
      access_gap = 2 + random_below(2);
      if (phase == 4) begin
        $display("core reset");
        rst_core_n = 0;
        run_cycles(3 + random_below(10));
        rst_core_n = 1;
      end
      if (phase == 7) begin
        $display("ctrl reset");
        ctrl_tick();
        rst_ctrl_n = 0;
        repeat (1 + random_below(4)) ctrl_tick();
        rst_ctrl_n = 1;
      end
      if (phase == 9) begin
        $display("eviction burst");
        for (int i = 0; i < 10; i++) queue_eviction(edge_count + 2 + i, {34'(random_next()), 6'(i)}, random_below(4) == 0);
      end
      run_cycles(250);
    end
    background_stop();
    finish_run();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_ctrl": test_reset_ctrl();
      "backpressure": test_backpressure();
      "boundary": test_boundary();
      "saturation": test_saturation();
      "thresholds": test_thresholds();
      "axi": test_axi();
      "latency": test_latency();
      "review": test_review();
      "random": test_random();
      default: finish_fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Watchdog
  initial begin : watchdog
    wait (started);
    #(period_ns * 30000.0);
    finish_fail("watchdog: the run did not end");
  end

  initial begin : main
    started = 0;
    trace_on = $test$plusargs("trace");
    compare_on = !$test$plusargs("protocol_only");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    check_delay = period_ns * 0.1;
    drive_delay = period_ns * 0.25;
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    model = new(64);
    edge_count = 0;
    last_ctrl_edge = 0;
    mismatches = 0;
    failures = 0;
    core_was_known = 0;
    axi_was_known = 0;
    fail_edge = -1;
    writes_owed = 0;
    reads_owed = 0;
    deliveries = 0;
    hs_aw = 0;
    hs_w = 0;
    hs_b = 0;
    hs_ar = 0;
    hs_r = 0;
    hs_pf = 0;
    hs_ar_edge = 0;
    hs_pf_edge = 0;
    seen_pf_valid = 0;
    seen_pf_addr = 0;
    seen_pf_low = 0;
    seen_pf_core = 0;
    seen_bresp = 0;
    seen_rresp = 0;
    seen_rdata = 0;
    hs_bresp = 0;
    hs_rresp = 0;
    hs_rdata = 0;
    hs_pf_addr = 0;
    seen_awready = 0;
    seen_wready = 0;
    seen_bvalid = 0;
    seen_arready = 0;
    seen_rvalid = 0;
    traffic_defaults();
    background_on = 0;
    background_busy = 0;
    background_mode = 0;
    next_access_cycle = 0;
    next_evict_cycle = 0;
    stream_next = 0;
    clk_ctrl_en = 0;
    rst_core_n = 0;
    rst_ctrl_n = 0;
    scan_en = 0;
    scan_in = 0;
    acc_valid = 0;
    acc_addr = 0;
    acc_pc = 0;
    acc_core = 0;
    acc_hit = 0;
    acc_prefetched = 0;
    pf_ready = 1;
    ev_valid = 0;
    ev_addr = 0;
    ev_used = 0;
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_awprot = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 1;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_arprot = 0;
    s_axi_rready = 1;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    started = 1;
    run_test();
  end

endmodule
