// LSU top-level testbench

// agents, so that the bench builds from this file and the model alone
`include "tb/lsu_tb_core.sv"
`include "tb/lsu_tb_dtlb.sv"
`include "tb/lsu_tb_l2.sv"
`include "tb/lsu_tb_ring.sv"

module lsu_tb;
  import lsu_pkg::*;
  import lsu_ref_model::*;

  localparam logic [51:0] VPN_BASE = 52'h0_0123_4500;
  localparam int PAGES = 72;
  localparam longint CYCLE_LIMIT = 60000;

  // clocks, resets, test
  logic                 clk;
  logic                 ring_clk;
  logic                 scan_clk;
  logic                 rst_n;
  logic                 ring_rst_n;
  logic                 scan_mode;
  logic                 scan_enable;
  logic [15:0]          scan_in;
  logic [15:0]          scan_out;

  // scheduler and store data
  logic                 ld0_valid;
  logic [63:0]          ld0_base;
  logic [11:0]          ld0_offset;
  logic [2:0]           ld0_size;
  logic                 ld0_signed;
  logic [63:0]          ld0_cap_base;
  logic [64:0]          ld0_cap_top;
  logic [3:0]           ld0_cap_perms;
  logic                 ld0_cap_tag;
  logic                 ld0_cap_sealed;
  logic [LQ_PTR_W-1:0]  ld0_lq_index;
  logic [SQ_PTR_W-1:0]  ld0_sq_index;
  logic                 ld0_ready;
  logic                 ld1_valid;
  logic [63:0]          ld1_base;
  logic [11:0]          ld1_offset;
  logic [2:0]           ld1_size;
  logic                 ld1_signed;
  logic [63:0]          ld1_cap_base;
  logic [64:0]          ld1_cap_top;
  logic [3:0]           ld1_cap_perms;
  logic                 ld1_cap_tag;
  logic                 ld1_cap_sealed;
  logic [LQ_PTR_W-1:0]  ld1_lq_index;
  logic [SQ_PTR_W-1:0]  ld1_sq_index;
  logic                 ld1_ready;
  logic                 st_valid;
  logic [63:0]          st_base;
  logic [11:0]          st_offset;
  logic [2:0]           st_size;
  logic [63:0]          st_cap_base;
  logic [64:0]          st_cap_top;
  logic [3:0]           st_cap_perms;
  logic                 st_cap_tag;
  logic                 st_cap_sealed;
  logic [SQ_PTR_W-1:0]  st_sq_index;
  logic [LQ_PTR_W-1:0]  st_lq_index;
  logic                 st_ready;
  logic                 sd_valid;
  logic [SQ_PTR_W-1:0]  sd_sq_index;
  logic [127:0]         sd_data;
  logic                 sd_tag;
  logic                 sd_ready;

  // results
  logic                 ldres0_valid;
  logic [LQ_PTR_W-1:0]  ldres0_lq_index;
  logic [127:0]         ldres0_data;
  logic                 ldres0_tag;
  logic [3:0]           ldres0_fault;
  logic                 ldres1_valid;
  logic [LQ_PTR_W-1:0]  ldres1_lq_index;
  logic [127:0]         ldres1_data;
  logic                 ldres1_tag;
  logic [3:0]           ldres1_fault;
  logic                 stres_valid;
  logic [SQ_PTR_W-1:0]  stres_sq_index;
  logic [3:0]           stres_fault;

  // DTLB
  logic                 dtlb_req0_valid;
  logic [VPN_W-1:0]     dtlb_req0_vpn;
  logic                 dtlb_req0_store;
  logic                 dtlb_req1_valid;
  logic [VPN_W-1:0]     dtlb_req1_vpn;
  logic                 dtlb_req1_store;
  logic                 dtlb_req2_valid;
  logic [VPN_W-1:0]     dtlb_req2_vpn;
  logic                 dtlb_req2_store;
  logic                 dtlb_rsp0_hit;
  logic [PPN_W-1:0]     dtlb_rsp0_ppn;
  logic                 dtlb_rsp0_fault;
  logic                 dtlb_rsp1_hit;
  logic [PPN_W-1:0]     dtlb_rsp1_ppn;
  logic                 dtlb_rsp1_fault;
  logic                 dtlb_rsp2_hit;
  logic [PPN_W-1:0]     dtlb_rsp2_ppn;
  logic                 dtlb_rsp2_fault;
  logic                 dtlb_wake;

  // L2
  logic                 l2_req_valid;
  logic [1:0]           l2_req_kind;
  logic [LINE_W-1:0]    l2_req_addr;
  logic [1:0]           l2_req_mshr;
  logic                 l2_req_credit;
  logic                 l2_fill_valid;
  logic [1:0]           l2_fill_mshr;
  logic [1:0]           l2_fill_beat;
  logic [127:0]         l2_fill_data;
  logic                 l2_fill_tag;
  logic [1:0]           l2_fill_state;
  logic                 l2_fill_last;
  logic                 l2_fill_credit;
  logic                 l2_wb_valid;
  logic [1:0]           l2_wb_kind;
  logic [LINE_W-1:0]    l2_wb_addr;
  logic [1:0]           l2_wb_beat;
  logic [127:0]         l2_wb_data;
  logic                 l2_wb_tag;
  logic                 l2_wb_credit;
  logic                 l2_inv_valid;
  logic [1:0]           l2_inv_kind;
  logic [LINE_W-1:0]    l2_inv_addr;
  logic                 l2_inv_credit;

  // reorder buffer
  logic [1:0]           rob_lq_alloc;
  logic [1:0]           rob_sq_alloc;
  logic                 rob_lq_ready;
  logic                 rob_sq_ready;
  logic [1:0]           rob_lq_retire;
  logic [1:0]           rob_sq_retire;
  logic                 rob_flush_valid;
  logic [LQ_PTR_W-1:0]  rob_flush_lq_index;
  logic [SQ_PTR_W-1:0]  rob_flush_sq_index;
  logic                 rob_violation_valid;
  logic [LQ_PTR_W-1:0]  rob_violation_lq_index;
  logic                 rob_sq_empty;

  // register ring
  logic                 ring_in_valid;
  logic                 ring_in_write;
  logic                 ring_in_ack;
  logic [7:0]           ring_in_addr;
  logic [31:0]          ring_in_data;
  logic                 ring_out_valid;
  logic                 ring_out_write;
  logic                 ring_out_ack;
  logic [7:0]           ring_out_addr;
  logic [31:0]          ring_out_data;
  logic [3:0]           ring_node_id;

  // bench state
  bit     core_active;
  bit     init_done;
  bit     reset_acted;
  int     low_edges;
  longint release_edge;
  longint first_error;
  real    period_ns;
  string  test_name;
  string  test_names[$];
  longint test_start;
  int     seed;
  bit     counters_exact;
  longint expected_blocked;
  longint expected_false;
  logic [31:0] last_counts [4];
  int     retire_limit = 4000;

  lsu dut (.*);

  lsu_tb_core core (
    .clk(clk),
    .active(core_active),
    .init_done(init_done),
    .*
  );

  lsu_tb_dtlb dtlb (
    .clk(clk),
    .active(core_active),
    .req0_valid(dtlb_req0_valid),
    .req0_vpn(dtlb_req0_vpn),
    .req0_store(dtlb_req0_store),
    .req1_valid(dtlb_req1_valid),
    .req1_vpn(dtlb_req1_vpn),
    .req1_store(dtlb_req1_store),
    .req2_valid(dtlb_req2_valid),
    .req2_vpn(dtlb_req2_vpn),
    .req2_store(dtlb_req2_store),
    .rsp0_hit(dtlb_rsp0_hit),
    .rsp0_ppn(dtlb_rsp0_ppn),
    .rsp0_fault(dtlb_rsp0_fault),
    .rsp1_hit(dtlb_rsp1_hit),
    .rsp1_ppn(dtlb_rsp1_ppn),
    .rsp1_fault(dtlb_rsp1_fault),
    .rsp2_hit(dtlb_rsp2_hit),
    .rsp2_ppn(dtlb_rsp2_ppn),
    .rsp2_fault(dtlb_rsp2_fault),
    .wake(dtlb_wake)
  );

  lsu_tb_l2 l2 (
    .clk(clk),
    .active(core_active),
    .init_done(init_done),
    .req_valid(l2_req_valid),
    .req_kind(l2_req_kind),
    .req_addr(l2_req_addr),
    .req_mshr(l2_req_mshr),
    .req_credit(l2_req_credit),
    .fill_valid(l2_fill_valid),
    .fill_mshr(l2_fill_mshr),
    .fill_beat(l2_fill_beat),
    .fill_data(l2_fill_data),
    .fill_tag(l2_fill_tag),
    .fill_state(l2_fill_state),
    .fill_last(l2_fill_last),
    .fill_credit(l2_fill_credit),
    .wb_valid(l2_wb_valid),
    .wb_kind(l2_wb_kind),
    .wb_addr(l2_wb_addr),
    .wb_beat(l2_wb_beat),
    .wb_data(l2_wb_data),
    .wb_tag(l2_wb_tag),
    .wb_credit(l2_wb_credit),
    .inv_valid(l2_inv_valid),
    .inv_kind(l2_inv_kind),
    .inv_addr(l2_inv_addr),
    .inv_credit(l2_inv_credit)
  );

  lsu_tb_ring ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .node_id(ring_node_id),
    .in_valid(ring_in_valid),
    .in_write(ring_in_write),
    .in_ack(ring_in_ack),
    .in_addr(ring_in_addr),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_write(ring_out_write),
    .out_ack(ring_out_ack),
    .out_addr(ring_out_addr),
    .out_data(ring_out_data)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.2195;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #1.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    scan_clk = 0;
    scan_mode = 0;
    scan_enable = 0;
    scan_in = '0;
  end

  // In the scan-mode test scan_clk copies ring_clk, so the ring master keeps its timing.
  bit scan_clock_on = 0;

  always @(ring_clk)
    if (scan_clock_on)
      scan_clk = ring_clk;

  // print the verdict and stop
  function automatic void verdict();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  // name the valid and credit outputs at 1
  function automatic string high_outputs();
    string names[$];
    string text;
    if (ldres0_valid)
      names.push_back("ldres0_valid");
    if (ldres1_valid)
      names.push_back("ldres1_valid");
    if (stres_valid)
      names.push_back($sformatf("stres_valid (entry %0d)", stres_sq_index));
    if (dtlb_req0_valid)
      names.push_back("dtlb_req0_valid");
    if (dtlb_req1_valid)
      names.push_back("dtlb_req1_valid");
    if (dtlb_req2_valid)
      names.push_back("dtlb_req2_valid");
    if (l2_req_valid)
      names.push_back("l2_req_valid");
    if (l2_wb_valid)
      names.push_back("l2_wb_valid");
    if (rob_violation_valid)
      names.push_back("rob_violation_valid");
    if (l2_fill_credit)
      names.push_back("l2_fill_credit");
    if (l2_inv_credit)
      names.push_back("l2_inv_credit");
    text = "";
    foreach (names[i])
      text = i == 0 ? names[i] : {text, ", ", names[i]};
    return text;
  endfunction

  // check the ports during reset and the tag clear
  function automatic void check_reset_outputs();
    longint since;
    bit any_valid;
    bit any_ready;
    bit any_credit;
    any_valid = ldres0_valid | ldres1_valid | stres_valid | dtlb_req0_valid | dtlb_req1_valid | dtlb_req2_valid
                | l2_req_valid | l2_wb_valid | rob_violation_valid;
    any_ready = ld0_ready | ld1_ready | st_ready | sd_ready | rob_lq_ready | rob_sq_ready;
    any_credit = l2_fill_credit | l2_inv_credit;
    since = cycle - release_edge;
    if (reset_acted && !init_done) begin
      if ((any_valid || any_credit) && !core_active)
        fail($sformatf("%s at 1 during reset", high_outputs()));
      if ((any_valid || any_credit) && core_active)
        fail($sformatf("%s at 1 in the tag clear, %0d cycles after the reset ended", high_outputs(), since));
      if (!rob_sq_empty)
        fail("rob_sq_empty is 0 during reset or the tag clear");
      if (any_ready && (!core_active || since < 64))
        fail($sformatf("a ready output is 1 %0d cycles after the reset ended", since));
    end
    if (core_active && !init_done && reset_acted) begin
      if (ld0_ready && ld1_ready && st_ready && sd_ready && rob_lq_ready && rob_sq_ready) begin
        init_done = 1;
        reset_acted = 0;
        note($sformatf("ready %0d cycles after the reset ended", since));
        if (since > 70)
          fail($sformatf("readies rose %0d cycles after the reset ended", since));
      end else if (since > 70) begin
        fail("readies still low 70 cycles after the reset ended");
        release_edge = cycle;
      end
    end
  endfunction

  // step every agent at the rising edge, in this order
  always @(posedge clk) begin
    cycle++;

    // Scan mode holds the synchronized resets inactive, so rst_n acts only outside it.
    // The agents keep their traffic going until the third edge with rst_n low, where the LSU's
    // synchronized reset acts, because its ports take transfers until then. On leaving scan mode
    // the reset acts an edge earlier, while no traffic runs.
    if (!rst_n && !scan_mode) begin
      low_edges++;
      if (low_edges >= 3) begin
        if (core_active) begin
          core.core_reset();
          l2.reset_state();
          dtlb.reset_state();
          rebase();
          sq_full_cycles = 0;
          order_clears = 0;
          expected_blocked = 0;
          expected_false = 0;
        end
        core_active = 0;
        init_done = 0;
      end
      if (low_edges >= 4)
        reset_acted = 1;
    end else begin
      if (!core_active) begin
        core_active = 1;
        release_edge = cycle;
      end
      low_edges = 0;
    end
    if (cycle > 3)
      check_reset_outputs();
    dtlb.sample();
    l2.sample();
    core.sample();
    core.check_acknowledgements();
    l2.plan();

    if (core.window.size() == 0)
      core.last_retire = cycle;
    if (cycle - core.last_retire > retire_limit) begin
      fail($sformatf("no retirement for %0d cycles", retire_limit));
      core.last_retire = cycle;
    end
    if (cycle - test_start > CYCLE_LIMIT)
      fail("watchdog: the test exceeded its cycle limit");
    if (errors > 0 && first_error == 0)
      first_error = cycle;
    if (errors >= 5 || (errors > 0 && cycle > first_error + 40))
      verdict();
  end

  // helpers for the tests

  function automatic logic [63:0] va_at(int page, int offset);
    return {VPN_BASE + 52'(page), 12'(offset)};
  endfunction

  function automatic logic [LINE_W-1:0] line_of(logic [63:0] va);
    logic [47:0] pa;
    pa = translate(va);
    return pa[47:6];
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic int load(logic [63:0] va, logic [2:0] size, bit sign = 0, int port = -1, longint issue_at = 0);
    operation_t op;
    op = new_load(va, size, sign);
    op.port = port;
    op.issue_at = issue_at;
    return core.push(op);
  endfunction

  function automatic int store(logic [63:0] va, logic [2:0] size, logic [127:0] data, longint issue_at = 0);
    operation_t op;
    op = new_store(va, size, data);
    op.issue_at = issue_at;
    return core.push(op);
  endfunction

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_done(string what, int limit = 20000);
    int waited;
    waited = 0;
    while (!core.finished() && errors == 0) begin
      step();
      waited++;
      if (waited > limit) begin
        fail({what, ": the program did not retire"});
        return;
      end
    end
  endtask

  task automatic wait_quiet(string what, int limit = 20000);
    int waited;
    wait_done(what, limit);
    waited = 0;
    while (!(rob_sq_empty && l2.idle()) && errors == 0) begin
      step();
      waited++;
      if (waited > limit) begin
        fail({what, ": the store queue or the L2 never went idle"});
        return;
      end
    end
    step(4);
  endtask

  task automatic wait_completed(int op, int limit = 2000);
    int waited;
    waited = 0;
    while (!core.status[op].completed && errors == 0) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("operation %0d did not complete", op));
        return;
      end
    end
  endtask

  // bring lines into the cache
  task automatic warm(logic [63:0] addresses[$]);
    foreach (addresses[i])
      void'(load(addresses[i], SIZE_8));
    wait_done("warm-up");
  endtask

  // snapshot the counters and compare them with the bench's counts
  task automatic check_counters(string when);
    logic [31:0] counts [4];
    ring.read_counters(counts);
    last_counts = counts;
    note($sformatf("%s: counters SQ_FULL %0d BLOCKED_FWD %0d FALSE_PARTIAL %0d ORDER_CLEARS %0d", when,
                   counts[0], counts[1], counts[2], counts[3]));
    if (counts[0] != 32'(sq_full_cycles))
      fail($sformatf("SQ_FULL_CYCLES reads %0d, expected %0d", counts[0], sq_full_cycles));
    if (counts[3] != 32'(order_clears))
      fail($sformatf("ORDER_CLEARS reads %0d, expected %0d", counts[3], order_clears));
    if (counters_exact) begin
      if (counts[1] != 32'(expected_blocked))
        fail($sformatf("BLOCKED_FWD reads %0d, expected %0d", counts[1], expected_blocked));
      if (counts[2] != 32'(expected_false))
        fail($sformatf("FALSE_PARTIAL reads %0d, expected %0d", counts[2], expected_false));
    end
  endtask

  // drain, take every line back, then compare memory and credits
  task automatic finish_checks();
    int waited;
    wait_quiet("end of test");
    l2.claim_all();
    waited = 0;
    while (!l2.idle() && waited < 20000 && errors == 0) begin
      step();
      waited++;
    end
    step(20);
    if (!l2.idle())
      fail("the final invalidations were not acknowledged");
    foreach (l2.directory[line])
      if (l2.directory[line] != STATE_I)
        fail($sformatf("line %h still in the cache after the final invalidations", line));
    check_memory();
    if (l2.fill_credits != FILL_CREDITS)
      fail($sformatf("%0d of %0d fill credits returned at the end", l2.fill_credits, FILL_CREDITS));
    if (l2.inv_credits != INV_CREDITS)
      fail($sformatf("%0d of %0d invalidation credits returned at the end", l2.inv_credits, INV_CREDITS));
    check_counters("end");
    note($sformatf("%0d loads returned, %0d retired, %0d stores retired, %0d violations, %0d flushes",
                   core.loads_returned, core.loads_retired, core.stores_retired, core.violations_seen, core.flushes));
    note($sformatf("L2: %0d requests, %0d fills, %0d dirty and %0d clean evictions, %0d acknowledgements with data, %0d without",
                   l2.count_requests, l2.count_fills, l2.count_dirty, l2.count_clean, l2.count_inv_data, l2.count_inv_ack));
    note($sformatf("ring: %0d packets answered, %0d unanswered, %0d passed; DTLB: %0d lookups, %0d walks",
                   ring.answered, ring.unanswered, ring.passed, dtlb.lookups, dtlb.walks_done));
    note($sformatf("store queue: at most %0d of %0d entries held unretired stores", core.most_stores, SQ_DEPTH));
  endtask

  // workload with two conflict-free hits a cycle, forwards and a store mix

  task automatic test_workload();
    logic [63:0] lines[$];
    int first;
    longint start;
    real rate;

    note("workload: warm-up with misses, stores and drains");
    for (int page = 0; page < 2; page++)
      for (int line = 0; line < 64; line++)
        lines.push_back(va_at(page, line * 64));
    foreach (lines[i]) begin
      void'(load(lines[i] + 64'(16 * (i % 4)), SIZE_8, i % 3 == 0));
      if (i % 4 == 1)
        void'(store(lines[i] + 64'(8 * (i % 2)), SIZE_8, random_data()));
      if (i % 4 == 3)
        void'(load(lines[i - 2] + 64'(8 * ((i - 2) % 2)), SIZE_4, 1));
    end
    wait_quiet("warm-up");

    // stream hits, pipe 0 on PA[6] = 0 and pipe 1 on PA[6] = 1
    note("workload: steady stream of two hitting loads a cycle");
    first = int'(core.loads_returned);
    for (int i = 0; i < 1200; i++)
      for (int port = 0; port < 2; port++) begin
        operation_t op;
        logic [2:0] size;
        int line;
        size = 3'((i + port) % 5);
        line = (i * 7 + port * 13) % 32;
        op = new_load(va_at((i / 32) % 2, (2 * line + port) * 64 + 16 * (i % 4) + ((i * 3) % 16 / (1 << size)) * (1 << size)),
                      size, (i % 2) == 1);
        op.port = port;
        op.exact_latency = 1;
        void'(core.push(op));
      end
    while (core.loads_returned < longint'(first) + 100 && errors == 0)
      step();
    start = cycle;
    core.window_results = 0;
    core.window_open = 1;
    step(1000);
    core.window_open = 0;
    rate = real'(core.window_results) / 1000.0;
    note($sformatf("workload: %0d results in the 1,000 cycles from cycle %0d", core.window_results, start));
    wait_quiet("steady stream");

    // forward from stores held in the queue until their loads return
    note("workload: forwarding from stores held in the queue");
    for (int group = 0; group < 12; group++) begin
      int loads[$];
      longint issue;
      core.retire_hold = 1;
      issue = cycle + 24;
      for (int i = 0; i < 6; i++) begin
        logic [63:0] va;
        operation_t op;
        va = va_at(2 + group % 2, (group * 6 + i) * 64 + 16 * (i % 4));
        void'(store(va, SIZE_8, random_data()));
        op = new_load(va + 64'(4 * (i % 2)), 3'(i % 3), i % 2 == 0);
        op.issue_at = issue + longint'(i);
        op.exact_latency = 1;
        loads.push_back(core.push(op));
      end
      foreach (loads[i])
        wait_completed(loads[i]);
      core.retire_hold = 0;
      wait_quiet("forward group");
    end

    // mix loads, stores and drains
    note("workload: mixed loads, stores and drains");
    for (int i = 0; i < 600; i++) begin
      logic [63:0] va;
      va = va_at(i % 4, ((i * 37) % 64) * 64 + 16 * (i % 4) + 8 * ((i / 4) % 2));
      if (i % 3 == 0)
        void'(store(va, SIZE_8, random_data()));
      else
        void'(load(va, 3'(i % 4), i % 2 == 1));
    end
    wait_quiet("mixed traffic");

    $display("FIGURE loads_per_cycle %0.3f", rate);
    $display("FIGURE load_to_use_cycles %0d", core.max_hit_latency);
  endtask

  // forwarding rules, one case at a time

  // The store stays in the queue until the load has searched, so each case meets its rule once.
  task automatic forward_case(string name, operation_t stores[$], operation_t load_op, int blocked, int false_partial,
                              bit exact = 0, int hold = 10);
    int load_index;
    longint issue;
    core.retire_hold = 1;
    issue = cycle + 14;
    foreach (stores[i])
      void'(core.push(stores[i]));
    load_op.issue_at = issue;
    load_op.exact_latency = exact;
    load_index = core.push(load_op);
    while (!core.status[load_index].issued && errors == 0)
      step();
    step(hold);
    core.retire_hold = 0;
    wait_quiet(name);
    expected_blocked += blocked;
    expected_false += false_partial;
    if (blocked + false_partial > 0)
      check_counters(name);
  endtask

  // One store per case moves the store queue tail by one, so 32 cases forward from every entry to each pipe.
  task automatic forward_every_entry();
    operation_t stores[$];
    operation_t op;

    note("forwarding: 16-byte forwards from every store queue entry to both pipes");
    for (int i = 0; i < 2 * SQ_DEPTH; i++) begin
      logic [63:0] granule;
      granule = va_at(8 + i % 8, 64 * (i / 8) + 16 * (i % 4));
      stores.delete();
      stores.push_back(new_store(granule, SIZE_16, random_data(), i % 3 == 0));
      op = new_load(granule, SIZE_16);
      op.port = i / SQ_DEPTH;
      forward_case("every entry", stores, op, 0, 0, 1);
    end
  endtask

  // Two stores allocated in one cycle both take fresh entries, so the second one's data is awaited
  // even where the entry's last occupant had its data.
  task automatic store_pairs_with_late_data();
    operation_t op;

    note("forwarding: pairs of stores allocated together, the second with late data and a contained load");
    for (int i = 0; i < 2 * SQ_DEPTH + 1; i++) begin
      logic [63:0] granule;
      int load_index;
      int store_index;
      longint issue;
      granule = va_at(8 + i % 8, 512 + 64 * ((i / 8) % 8) + 16 * (i % 4));
      issue = cycle + 12;
      core.retire_hold = 1;
      void'(store(granule + 64'(8), SIZE_8, random_data(), issue));
      if (i != SQ_DEPTH) begin
        op = new_store(granule, SIZE_8, random_data());
        op.issue_at = issue;
        op.data_at = issue + 12;
        store_index = core.push(op);
        op = new_load(granule, SIZE_4);
        op.issue_at = issue + 1;
        load_index = core.push(op);
        wait_completed(load_index);
        if (core.status[load_index].complete_cycle < core.status[store_index].data_cycle + 1)
          fail("a load forwarded from a store whose data had not arrived");
      end
      core.retire_hold = 0;
      wait_quiet("store pairs");
    end
  endtask

  // A load blocked by a partial overlap waits until the store drains, and nothing else wakes it, so
  // no replay slot may appear while retirement is held. One load per case visits every entry.
  task automatic blocked_in_every_entry();
    operation_t op;

    note("forwarding: loads blocked by a partial overlap in every load queue entry, held 40 cycles");
    for (int i = 0; i < LQ_DEPTH + 2; i++) begin
      logic [63:0] granule;
      int load_index;
      int replays;
      longint issue;
      granule = va_at(8 + i % 8, 1024 + 64 * ((i / 8) % 8) + 16 * (i % 4));
      issue = cycle + 12;
      core.retire_hold = 1;
      void'(store(granule, SIZE_4, random_data(), issue));
      op = new_load(granule, SIZE_8);
      op.issue_at = issue + 2;
      op.port = i % 2;
      load_index = core.push(op);
      replays = 0;
      while (cycle < issue + 48 && errors == 0) begin
        step();
        if (core.status[load_index].issued && cycle > core.status[load_index].issue_cycle + 6 && (!ld0_ready || !ld1_ready))
          replays++;
      end
      if (replays > 0)
        fail($sformatf("a load blocked by an older store replayed %0d times before the store drained", replays));
      core.retire_hold = 0;
      wait_quiet("blocked loads");
      expected_blocked++;
    end
    check_counters("blocked in every entry");
  endtask

  task automatic test_forwarding();
    operation_t stores[$];
    operation_t op;
    logic [63:0] granule;
    logic [63:0] lines[$];
    int case_number;

    counters_exact = 1;
    for (int i = 0; i < 128; i++)
      lines.push_back(va_at(8 + i % 8, (i / 8) * 64));
    warm(lines);
    case_number = 0;

    note("forwarding: contained loads forward with the tag cleared");
    for (int offset = 0; offset < 8; offset++)
      for (int size = 0; size < 4; size++) begin
        if (offset % (1 << size) != 0 || offset + (1 << size) > 8)
          continue;
        granule = va_at(8 + case_number % 4, ((case_number / 4) % 8) * 64 + 16 * (case_number % 4));
        case_number++;
        stores.delete();
        stores.push_back(new_store(granule + 64'(8 * (offset % 2)), SIZE_8, random_data()));
        forward_case("contained", stores, new_load(granule + 64'(8 * (offset % 2) + offset), 3'(size), offset % 3 == 0),
                     0, 0, 1);
      end

    note("forwarding: 16-byte loads from 16-byte stores, with and without the capability permissions");
    for (int variant = 0; variant < 4; variant++) begin
      granule = va_at(9, 256 + 16 * variant);
      stores.delete();
      op = new_store(granule, SIZE_16, random_data(), 1);
      if (variant == 1)
        op.cap_perms[PERM_STORE_CAP] = 0;
      stores.push_back(op);
      op = new_load(granule, SIZE_16);
      if (variant == 2)
        op.cap_perms[PERM_LOAD_CAP] = 0;
      if (variant == 3)
        op = new_load(granule + 64'(4), SIZE_8, 1);
      forward_case("capability", stores, op, 0, 0, 1);
    end

    note("forwarding: partial overlaps are blocked until the store drains");
    granule = va_at(10, 512);
    stores.delete();
    stores.push_back(new_store(granule, SIZE_8, random_data()));
    forward_case("16-byte load over an 8-byte store", stores, new_load(granule, SIZE_16), 1, 0);
    stores.delete();
    stores.push_back(new_store(granule + 64'(16), SIZE_4, random_data()));
    forward_case("8-byte load over a 4-byte store", stores, new_load(granule + 64'(16), SIZE_8), 1, 0);
    stores.delete();
    stores.push_back(new_store(granule + 64'(35), SIZE_1, random_data()));
    forward_case("2-byte load over a 1-byte store", stores, new_load(granule + 64'(34), SIZE_2, 1), 1, 0);
    stores.delete();
    stores.push_back(new_store(granule + 64'(48), SIZE_16, random_data(), 1));
    forward_case("4-byte load inside a 16-byte store", stores,
                 new_load(granule + 64'(52), SIZE_4), 0, 0, 1);
    stores.delete();
    stores.push_back(new_store(granule + 64'(64), SIZE_4, random_data()));
    forward_case("disjoint bytes in one granule", stores, new_load(granule + 64'(68), SIZE_4), 0, 0, 1);

    note("forwarding: the youngest older store is picked");
    granule = va_at(10, 1024);
    stores.delete();
    stores.push_back(new_store(granule, SIZE_8, random_data()));
    stores.push_back(new_store(granule, SIZE_4, random_data()));
    forward_case("younger 4-byte store", stores, new_load(granule, SIZE_4), 0, 0, 1);
    stores.delete();
    stores.push_back(new_store(granule + 64'(16), SIZE_8, random_data()));
    stores.push_back(new_store(granule + 64'(16), SIZE_4, random_data()));
    forward_case("younger store covers part", stores, new_load(granule + 64'(16), SIZE_8), 1, 0);

    note("forwarding: false partial matches on another page, on both pipes");
    for (int i = 0; i < 4; i++) begin
      stores.delete();
      stores.push_back(new_store(va_at(11, 128 + 16 * i), SIZE_8, random_data()));
      op = new_load(va_at(12, 128 + 16 * i), SIZE_8);
      op.port = i % 2;
      forward_case("false partial", stores, op, 0, 1);
    end

    note("forwarding: store data arriving from 3 cycles before to 6 after the load's LS2");
    for (int delay = -3; delay <= 6; delay++) begin
      int store_index;
      int load_index;
      longint issue;
      granule = va_at(13, 64 * (delay + 3));
      core.retire_hold = 1;
      issue = cycle + 16;
      op = new_store(granule, SIZE_8, random_data());
      op.data_at = issue + 2 + longint'(delay);
      store_index = core.push(op);
      op = new_load(granule + 64'(2), SIZE_2, 1);
      op.issue_at = issue;
      load_index = core.push(op);
      wait_completed(load_index);
      core.retire_hold = 0;
      if (core.status[load_index].complete_cycle > core.status[store_index].data_cycle + 12)
        fail($sformatf("load waiting on store data returned %0d cycles after sd_",
                       core.status[load_index].complete_cycle - core.status[store_index].data_cycle));
      note($sformatf("forwarding: sd_ %0d cycles after LS2, load returned %0d cycles after its issue and %0d after sd_", delay,
                     core.status[load_index].complete_cycle - core.status[load_index].issue_cycle,
                     core.status[load_index].complete_cycle - core.status[store_index].data_cycle));
      wait_done("store data sweep");
    end

    forward_every_entry();
    store_pairs_with_late_data();
    blocked_in_every_entry();

    note("forwarding: disabled forwarding blocks a contained load");
    ring.set_control(3'b110);
    granule = va_at(14, 0);
    stores.delete();
    stores.push_back(new_store(granule, SIZE_8, random_data()));
    forward_case("forwarding disabled", stores, new_load(granule, SIZE_4), 1, 0);
    ring.set_control(3'b111);

    // The load must not search again before the address arrives, so no pipe may see a replay slot.
    note("forwarding: with speculative loads disabled a load waits for an older store address");
    ring.set_control(3'b101);
    for (int port = 0; port < 2; port++) begin
      int store_index;
      int load_index;
      int replays;
      longint issue;
      issue = cycle + 16;
      op = new_store(va_at(14, 512 + 64 * port), SIZE_8, random_data());
      op.issue_at = issue + 30;
      store_index = core.push(op);
      op = new_load(va_at(14, 1024 + 64 * port), SIZE_8);
      op.issue_at = issue;
      op.port = port;
      load_index = core.push(op);
      replays = 0;
      while (!core.status[load_index].completed && errors == 0) begin
        step();
        if (core.status[load_index].issued && !core.status[store_index].issued && (!ld0_ready || !ld1_ready))
          replays++;
      end
      wait_done("speculative loads disabled");
      if (replays > 0)
        fail($sformatf("a load waiting for an older store address replayed %0d times before the address arrived", replays));
      if (core.status[load_index].complete_cycle < core.status[store_index].issue_cycle + 4)
        fail("a load returned before the address of an older store arrived, with speculative loads disabled");
    end
    ring.set_control(3'b111);

    note("forwarding: a load whose translation faults gets no forwarded data");
    map_page(VPN_BASE + 52'(PAGES), default_ppn(VPN_BASE + 52'(PAGES)), 0, 1, 0);
    stores.delete();
    stores.push_back(new_store(va_at(15, 256), SIZE_8, random_data()));
    forward_case("translation fault", stores, new_load(va_at(PAGES, 256), SIZE_8), 0, 0, 1);

    note("forwarding: a younger store never forwards to an older load");
    begin
      int load_index;
      longint issue;
      issue = cycle + 14;
      op = new_load(va_at(15, 512), SIZE_8);
      op.issue_at = issue + 8;
      load_index = core.push(op);
      op = new_store(va_at(15, 512), SIZE_8, random_data());
      op.issue_at = issue;
      void'(core.push(op));
      wait_done("younger store");
    end
    wait_quiet("forwarding");
  endtask

  // store addresses against younger loads

  // Wait for an operation that nothing else will wake, and name the lost wake-up if it hangs.
  task automatic expect_completion(int op, int limit, string waiting_for);
    int waited;
    waited = 0;
    while (!core.status[op].completed && errors == 0) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s %0d issued in cycle %0d, waiting for %s: expected a result within %0d cycles, saw none",
                       core.program_ops[op].is_store ? "store" : "load", op, core.status[op].issue_cycle, waiting_for, limit));
        return;
      end
    end
  endtask

  // Retirement is held, so only the sd_ write can wake the load, from its issue cycle on.
  task automatic lost_data_wakeup();
    bit placed [int];

    note("store_load_race: lost_data_wakeup, sd_ writes the store a load waits on 0 to 12 cycles after the load's issue");
    for (int port = 0; port < 2; port++)
      for (int offset = 0; offset <= 12; offset++) begin
        logic [63:0] granule;
        longint issue;
        operation_t op;
        int store_index;
        int load_index;
        int round;
        round = 13 * port + offset;
        granule = va_at(16 + round % 4, 64 * ((round / 4) % 16) + 16 * (round % 4));
        core.retire_hold = 1;
        issue = cycle + 16;
        if (round % 3 == 2) begin
          op = new_store(granule, SIZE_16, random_data(), 1);
          store_index = core.push(op);
          op = new_load(granule, SIZE_16);
        end else begin
          op = new_store(granule, SIZE_8, random_data());
          store_index = core.push(op);
          op = new_load(granule + 64'(2 * (round % 3)), SIZE_4, 1);
        end
        core.program_ops[store_index].issue_at = issue - 6;
        core.program_ops[store_index].data_at = issue + longint'(offset);
        op.issue_at = issue;
        op.port = port;
        load_index = core.push(op);
        expect_completion(load_index, 300, $sformatf("the data of store %0d, written by sd_ %0d cycles after the load's issue",
                                                      store_index, offset));
        if (core.status[load_index].issued && core.status[store_index].data_sent)
          placed[int'(core.status[store_index].data_cycle - core.status[load_index].issue_cycle)] = 1;
        core.retire_hold = 0;
        wait_done("lost data wake-up");
      end
    for (int offset = 0; offset <= 12; offset++)
      if (!placed.exists(offset))
        fail($sformatf("lost_data_wakeup placed no sd_ write %0d cycles after a load's issue", offset));
  endtask

  // The store retires at a swept cycle and nothing else runs, so its drain is the load's only wake-up.
  task automatic lost_drain_wakeup();
    int earliest;
    int latest;

    note("store_load_race: lost_drain_wakeup, a load blocked by a partial overlap or a false partial match, with the drain swept over its pipe");
    earliest = 1000;
    latest = -1000;
    for (int variant = 0; variant < 2; variant++)
      for (int retire = -6; retire <= 14; retire++) begin
        logic [63:0] store_va;
        logic [63:0] load_va;
        longint issue;
        longint drained;
        operation_t op;
        int store_index;
        int load_index;
        int round;
        round = retire + 6;
        store_va = va_at(16 + 2 * variant, 64 * (round % 16) + 16 * (round % 4) + 4 * (round % 2));
        load_va = variant == 0 ? store_va : va_at(19, int'(store_va[11:0]));
        load_va[2:0] = 3'd0;
        wait_quiet("drain sweep");
        issue = cycle + 24;
        op = new_store(store_va, SIZE_4, random_data());
        op.issue_at = issue - 14;
        op.data_delay = -1;
        op.retire_at = issue + longint'(retire);
        store_index = core.push(op);
        op = new_load(load_va, SIZE_8, round % 2 == 1);
        op.issue_at = issue;
        op.port = round % 2;
        load_index = core.push(op);
        drained = -1;
        while (!core.status[load_index].completed && errors == 0 && cycle < issue + 300) begin
          step();
          if (drained < 0 && core.status[store_index].retired && rob_sq_empty)
            drained = cycle;
        end
        if (!core.status[load_index].completed)
          fail($sformatf("load %0d issued in cycle %0d, blocked by store %0d that drained in cycle %0d: expected a result, saw none after 300 cycles",
                         load_index, core.status[load_index].issue_cycle, store_index, drained));
        else if (drained >= 0) begin
          int distance;
          distance = int'(drained - core.status[load_index].issue_cycle);
          earliest = distance < earliest ? distance : earliest;
          latest = distance > latest ? distance : latest;
        end
        wait_done("lost drain wake-up");
      end
    note($sformatf("store_load_race: rob_sq_empty rose from %0d to %0d cycles after the blocked load's issue", earliest, latest));
    if (earliest > 2 || latest < 10)
      fail($sformatf("lost_drain_wakeup swept the drain only from %0d to %0d cycles after the load's issue, expected 2 to 10 at least",
                     earliest, latest));
  endtask

  task automatic test_store_load_race();
    logic [63:0] lines[$];
    int iteration;
    int flagged;
    int store_offsets[4] = '{0, 0, 8, 4};
    int load_offsets[4] = '{2, 0, 12, 2};
    logic [2:0] store_sizes[4] = '{SIZE_8, SIZE_4, SIZE_8, SIZE_2};
    logic [2:0] load_sizes[4] = '{SIZE_4, SIZE_8, SIZE_4, SIZE_4};

    for (int i = 0; i < 64; i++)
      lines.push_back(va_at(16 + i % 4, (i / 4) * 64));
    warm(lines);

    // The last two variants place the store inside its granule, so its end byte needs a carry.
    note("store_load_race: store-to-load issue distance from -6 to +6 cycles on both pipes");
    iteration = 0;
    flagged = 0;
    for (int port = 0; port < 2; port++)
      for (int distance = -6; distance <= 6; distance++)
        for (int variant = 0; variant < 4; variant++) begin
          logic [63:0] granule;
          longint issue;
          operation_t op;
          int load_index;
          granule = va_at(16 + iteration % 4, ((iteration / 4) % 16) * 64 + 16 * ((iteration / 64) % 4));
          iteration++;
          issue = cycle + 16;
          op = new_store(granule + 64'(store_offsets[variant]), store_sizes[variant], random_data());
          op.issue_at = issue;
          op.data_at = issue;
          void'(core.push(op));
          op = new_load(granule + 64'(load_offsets[variant]), load_sizes[variant], 1);
          op.port = port;
          op.issue_at = issue + longint'(distance);
          load_index = core.push(op);
          op = new_load(va_at(17 + iteration % 2, 1024 + 16 * (iteration % 32)), SIZE_8);
          op.port = 1 - port;
          op.issue_at = issue + longint'(distance);
          void'(core.push(op));
          wait_done("issue distance sweep");
          if (core.status[load_index].violations > 0)
            flagged++;
        end
    note($sformatf("store_load_race: %0d of %0d loads were flagged and issued again", flagged, iteration));

    note("store_load_race: the reorder buffer retires as early as stres_ allows");
    for (int variant = 0; variant < 4; variant++) begin
      logic [63:0] granule;
      longint issue;
      operation_t op;
      int store_index;
      int load_index;
      int other_index;
      granule = va_at(19, 512 + 64 * variant);
      issue = cycle + 16;
      op = new_store(granule, SIZE_8, random_data());
      op.issue_at = issue + 24;
      op.data_delay = -1;
      store_index = core.push(op);
      if (variant == 1)
        void'(load(va_at(19, 1024 + 64 * variant), SIZE_8, 0, -1, issue));
      op = new_load(granule + 64'(variant == 3 ? 4 : 0), variant == 3 ? SIZE_4 : SIZE_8);
      op.issue_at = issue + 1;
      load_index = core.push(op);
      other_index = -1;
      if (variant == 2) begin
        op = new_load(granule, SIZE_2);
        op.issue_at = issue;
        other_index = core.push(op);
      end
      wait_done("late store address");
      if (core.status[load_index].violations == 0)
        fail($sformatf("a returned load overlapping a late store address was not flagged (variant %0d)", variant));
      else if (core.status[load_index].first_violation != core.status[store_index].complete_cycle)
        fail($sformatf("rob_violation in cycle %0d, but the store's stres_ in cycle %0d",
                       core.status[load_index].first_violation, core.status[store_index].complete_cycle));
    end

    // The oldest load retires around the report, so the report must name the next one.
    note("store_load_race: a flagged load second in the queue while the oldest load retires");
    for (int distance = -3; distance <= 3; distance++) begin
      logic [63:0] granule;
      longint issue;
      operation_t op;
      int store_index;
      int load_index;
      granule = va_at(19, 64 * (distance + 3) + 16);
      issue = cycle + 16;
      op = new_load(va_at(18, 64 * (distance + 3) + 32), SIZE_8);
      op.issue_at = issue;
      op.retire_at = issue + 25 + longint'(distance);
      void'(core.push(op));
      op = new_store(granule, SIZE_8, random_data());
      op.issue_at = issue + 20;
      op.data_delay = -1;
      store_index = core.push(op);
      op = new_load(granule, SIZE_4);
      op.issue_at = issue + 1;
      load_index = core.push(op);
      wait_done("flag behind the head");
      if (core.status[load_index].violations == 0)
        fail("a returned load overlapping a late store address was not flagged behind a retiring load");
    end

    note("store_load_race: a late store address to the same offset on another page flags nothing");
    begin
      longint issue;
      operation_t op;
      issue = cycle + 16;
      op = new_store(va_at(18, 1536), SIZE_8, random_data());
      op.issue_at = issue + 20;
      void'(core.push(op));
      void'(load(va_at(19, 1536), SIZE_8, 0, 0, issue));
      wait_done("other page");
    end
    lost_data_wakeup();
    lost_drain_wakeup();
    wait_quiet("store_load_race");
  endtask

  // misses, refills and evictions

  task automatic test_miss_refill();
    logic [63:0] lines[$];

    note("miss_refill: loads and drains to the victim while fill beats arrive 0 to 3 cycles apart");
    l2.fill_latency = 6;
    for (int gap = 0; gap < 4; gap++) begin
      logic [63:0] victims[$];
      longint issue;
      int offset;
      offset = 64 * (8 + 2 * gap);
      l2.beat_gap_min = gap;
      l2.beat_gap_max = gap;
      victims.delete();
      for (int way = 0; way < 4; way++)
        victims.push_back(va_at(20 + 2 * way, offset));
      warm(victims);
      void'(store(victims[1] + 64'(16), SIZE_8, random_data()));
      void'(store(victims[3] + 64'(32), SIZE_16, random_data()));
      wait_quiet("dirty victims");
      issue = cycle + 16;
      void'(load(va_at(28, offset), SIZE_8, 0, 0, issue));
      void'(load(va_at(30, offset + 16), SIZE_4, 1, 1, issue + 10));
      for (int k = 0; k < 48; k++) begin
        logic [63:0] va;
        va = victims[k % 4] + 64'(16 * ((k / 4) % 4) + 8 * (k % 2));
        if (k % 6 == 5)
          void'(store(va, SIZE_8, random_data(), issue + longint'(k / 2)));
        else
          void'(load(va, 3'(k % 4), k % 2 == 1, k % 2, issue + longint'(k / 2)));
      end
      wait_quiet("victim traffic");
    end
    l2.beat_gap_min = 0;
    l2.beat_gap_max = 2;

    note("miss_refill: two loads to one missing line make one request");
    for (int i = 0; i < 4; i++) begin
      longint issue;
      issue = cycle + 12;
      void'(load(va_at(21, 64 * i), SIZE_8, 0, 0, issue));
      void'(load(va_at(21, 64 * i + 16), SIZE_8, 0, 1, issue + longint'(i % 2)));
      wait_done("same-line misses");
    end

    note("miss_refill: request credits held, so at most four requests");
    l2.hold_req_credit = 1;
    for (int i = 0; i < 8; i++)
      void'(load(va_at(23, 64 * i), SIZE_8));
    step(150);
    if (l2.count_requests == 0)
      fail("no request sent with request credits available");
    l2.hold_req_credit = 0;
    wait_done("held request credits");

    // The fifth miss waits for an MSHR, and nothing frees one before the first fill, so no pipe may see
    // a replay slot until then.
    note("miss_refill: a fifth miss waits for a free MSHR without replaying");
    l2.fill_latency = 80;
    for (int round = 0; round < 2; round++) begin
      longint issue;
      int replays;
      issue = cycle + 12;
      for (int i = 0; i < 5; i++)
        void'(load(va_at(34 + 2 * round, 1024 + 64 * i), SIZE_8, 0, i % 2, issue + longint'(i / 2)));
      replays = 0;
      while (cycle < issue + 70 && errors == 0) begin
        step();
        if (!ld0_ready || !ld1_ready)
          replays++;
      end
      if (replays > 0)
        fail($sformatf("a load waiting for a free MSHR replayed %0d times before any MSHR was freed", replays));
      wait_done("fifth miss");
    end
    l2.fill_latency = 8;

    note("miss_refill: writeback credits held while dirty lines are evicted");
    lines.delete();
    for (int way = 0; way < 4; way++)
      lines.push_back(va_at(25 + 2 * way, 1024));
    warm(lines);
    foreach (lines[i])
      void'(store(lines[i], SIZE_8, random_data()));
    wait_quiet("dirty set");
    l2.hold_wb_credit = 1;
    for (int i = 0; i < 6; i++)
      void'(load(va_at(33 + 2 * i, 1024), SIZE_8));
    step(200);
    l2.hold_wb_credit = 0;
    wait_quiet("held writeback credits");

    note("miss_refill: lines granted S need ownership for a store, lines granted M need none");
    l2.gets_grant = STATE_S;
    void'(load(va_at(22, 0), SIZE_8));
    void'(load(va_at(22, 64), SIZE_8));
    wait_done("shared lines");
    void'(store(va_at(22, 0), SIZE_8, random_data()));
    void'(load(va_at(22, 0), SIZE_8));
    l2.gets_grant = STATE_M;
    void'(load(va_at(22, 128), SIZE_8));
    wait_quiet("granted states");
    void'(store(va_at(22, 128), SIZE_4, random_data()));
    void'(load(va_at(22, 64), SIZE_8));
    wait_quiet("granted states");
    l2.gets_grant = STATE_E;

    note("miss_refill: a slow L2 fills the load queue");
    l2.fill_latency = 250;
    for (int i = 0; i < 40; i++)
      void'(load(va_at(24 + i % 8, 64 * (i / 8) + 2048), SIZE_8));
    step(300);
    l2.fill_latency = 8;
    wait_done("full load queue", 30000);

    note("miss_refill: held retirement fills the store queue");
    core.retire_hold = 1;
    for (int i = 0; i < 2 * SQ_DEPTH; i++)
      void'(store(va_at(26, 16 * i), SIZE_8, random_data()));
    begin
      int full_cycles;
      full_cycles = 0;
      for (int i = 0; i < 120; i++) begin
        step();
        if (!rob_sq_ready)
          full_cycles++;
      end
      if (full_cycles == 0 || core.most_stores < SQ_DEPTH - 1)
        fail($sformatf("retirement held with %0d stores queued, but rob_sq_ready was low in %0d cycles and at most %0d entries were in use, expected %0d",
                       2 * SQ_DEPTH, full_cycles, core.most_stores, SQ_DEPTH - 1));
      note($sformatf("miss_refill: the store queue held %0d stores and rob_sq_ready was low for %0d cycles",
                     core.most_stores, full_cycles));
    end
    core.retire_hold = 0;
    wait_quiet("full store queue");

    // The older store drains into the line that the younger load's miss brings, and asks for no line itself.
    note("miss_refill: a drain that needs a line whose load miss is in flight, in each cycle of the fill");
    for (int distance = 0; distance < 24; distance++) begin
      logic [63:0] va;
      longint issue;
      operation_t op;
      va = va_at(44 + distance % 2, 64 * distance);
      issue = cycle + 12;
      op = new_store(va, SIZE_8, random_data());
      op.issue_at = issue + longint'(distance);
      op.data_delay = -1;
      void'(core.push(op));
      void'(load(va + 64'(32), SIZE_8, 0, distance % 2, issue));

      // keep both pipes missing on a line of the other tag bank, so the drain's ownership request waits
      for (int i = 0; i < 8 + distance; i++)
        void'(load(va_at(46 + distance % 2, 64 * distance + 64 + 16 * (i % 4)), SIZE_8, 0, i % 2, issue + 2 + longint'(i / 2)));
      wait_quiet("drain behind a miss");
      void'(load(va, SIZE_8));
      wait_done("drain behind a miss");
    end

    dirty_victim_window(0);
    miss_behind_eviction();
  endtask

  // The drain holds its row from its tag check to its row write, so the invalidation of its line
  // lands in each cycle of that window while loads keep the drain's banks busy.
  task automatic drain_hold_vs_invalidation();
    logic [63:0] lines[$];

    note("invalidation: drain_hold_vs_invalidation, an invalidation and a same-set miss in each cycle of a drain window");
    l2.gets_grant = STATE_E;
    lines.delete();
    for (int m = 0; m < 16; m++)
      lines.push_back(va_at(46 + m % 4, 2048 + 64 * ((m / 4) % 2) + 128 * (m / 8)));
    warm(lines);
    for (int k = 0; k < 12; k++) begin
      logic [63:0] target;
      longint issue;
      operation_t op;
      target = va_at(44, 2048 + 64 * (k % 2) + 256 * (k / 2));
      lines.delete();
      lines.push_back(target);
      warm(lines);
      issue = cycle + 16;
      op = new_store(target, SIZE_8, random_data());
      op.issue_at = issue - 6;
      void'(core.push(op));
      for (int i = 0; i < 24; i++)
        void'(load(va_at(46 + i % 4, 2048 + 64 * (k % 2) + 128 * ((i / 4) % 2)) + 64'(8 * (i % 2)), SIZE_8, 0,
                   i % 2, issue + longint'(i / 2)));
      void'(load(va_at(40, 2048 + 64 * (k % 2) + 256 * (k / 2)), SIZE_8, 0, -1, issue + longint'(k)));
      l2.external_store(translate(target + 64'(32)), 8, random_data(), 0, issue + longint'(k));
      wait_quiet("drain window");
      void'(load(target, SIZE_8));
      void'(load(target + 64'(32), SIZE_8));
      wait_done("drain window read-back");
    end
  endtask

  // The L2 model holds the invalidation until the credit of the fill's last beat, then sends it at once.
  task automatic l2_inv_after_fill_credit();
    note("invalidation: l2_inv_after_fill_credit, an invalidation in the first cycle allowed after a fill, against the load or drain it wakes");
    for (int k = 0; k < 8; k++) begin
      logic [63:0] va;
      va = va_at(41, 64 * k);
      if (k % 2 == 0) begin
        void'(load(va, SIZE_8, 0, k % 4 / 2));
        void'(load(va + 64'(8), SIZE_4, 1));
      end else begin
        void'(store(va, SIZE_8, random_data()));
        void'(load(va, SIZE_8));
      end
      while (!l2.busy_line(line_of(va)) && errors == 0)
        step();
      l2.external_store(translate(va + 64'(48)), 8, random_data());
      wait_quiet("invalidation after a fill");
      void'(load(va, SIZE_8));
      void'(load(va + 64'(48), SIZE_8));
      wait_done("read-back after a fill");
    end
  endtask

  // A load that misses and is then flushed leaves a line that nobody hits after its install.
  task automatic installed_line_without_waiter();
    note("invalidation: installed lines that no load waits for, invalidated right after their fills");
    for (int k = 0; k < 6; k++) begin
      logic [63:0] va;
      int index;
      va = va_at(42, 64 * k);
      index = load(va, SIZE_8);
      core.program_ops[index].wrong_path = 1;
      core.program_ops[index].flush_delay = 11;
      void'(load(va_at(43, 64 * k), SIZE_8));
      for (int waited = 0; !l2.busy_line(line_of(va)) && errors == 0; waited++) begin
        if (waited > 100)
          fail("the flushed load sent no request");
        step();
      end
      l2.external_claim(line_of(va));
      wait_quiet("unclaimed install");
    end
    for (int k = 0; k < 6; k++)
      void'(load(va_at(42, 64 * k), SIZE_8));
    wait_done("read-back of the unclaimed installs");
  endtask

  // Four misses evict a full set of dirty lines while the L2 downgrades or invalidates one of them.
  task automatic eviction_meets_invalidation(string what, int first_page, int from, int to, int credit_delay);
    l2.wb_credit_delay = credit_delay;
    for (int distance = from; distance <= to; distance++) begin
      logic [63:0] old_lines[$];
      logic [LINE_W-1:0] target;
      longint issue;
      int offset;
      offset = 64 * (distance - from);
      old_lines.delete();
      for (int way = 0; way < 4; way++)
        old_lines.push_back(va_at(first_page + 2 * way, offset));
      warm(old_lines);
      foreach (old_lines[i])
        void'(store(old_lines[i] + 64'(16 * (i % 2)), SIZE_8, random_data()));
      wait_quiet(what);
      issue = cycle + 12;
      for (int way = 0; way < 4; way++)
        void'(load(va_at(first_page + 8 + 2 * way, offset), SIZE_8, 0, way % 2, issue + longint'(way / 2)));
      target = line_of(old_lines[(distance - from) % 4]);
      if ((distance - from) % 3 == 2)
        l2.external_claim(target, issue + longint'(distance));
      else
        l2.external_read(target, issue + longint'(distance));
      wait_quiet(what);
    end
    l2.wb_credit_delay = 1;
  endtask

  // An acknowledgement with data queued behind slow writeback credits must still leave before the
  // clean eviction of the downgraded line.
  task automatic l2_downgrade_then_evict_order();
    note("invalidation: l2_downgrade_then_evict_order, a downgrade of an M line just before its eviction");
    eviction_meets_invalidation("downgrade then eviction", 48, -8, 4, 10);
  endtask

  // An acknowledgement never leaves while the writeback buffer holds unsent beats.
  task automatic l2_downgrade_meets_eviction();
    note("invalidation: l2_downgrade_meets_eviction, a downgrade or invalidation in each cycle of the evictions");
    eviction_meets_invalidation("downgrade during eviction", 49, 0, 20, 4);
  endtask

  // Four dirty lines fill a set and a miss claims one of them. A load of each old line, or an
  // invalidation of one of them, lands in each cycle from the miss's issue on, because the round
  // robin's choice is not visible at the ports.
  task automatic dirty_victim_window(bit invalidate);
    string run;
    string access;
    int first_page;
    int evictions;
    int rounds;

    run = "miss_refill";
    access = "loads of every";
    rounds = 24;
    if (invalidate) begin
      run = "invalidation";
      access = "an invalidation of a";
      rounds = 80;
    end
    note($sformatf("%s: dirty_victim_window, %s dirty victim 0 to %0d cycles after the miss that claims it", run, access,
                   invalidate ? 19 : 23));
    first_page = 100;
    for (int page = 0; page < 10; page++)
      map_page(VPN_BASE + 52'(first_page + page), default_ppn(VPN_BASE + 52'(first_page + page)));
    l2.wb_credit_delay = 3;
    evictions = 0;
    for (int round = 0; round < rounds; round++) begin
      logic [63:0] old_lines[$];
      logic [63:0] fresh;
      longint issue;
      int delay;
      int group;
      int offset;
      bit resident;
      int dirty_before;
      delay = invalidate ? round / 4 : round;
      group = round / 40;
      offset = 64 * (round % 40);
      old_lines.delete();
      for (int way = 0; way < 4; way++)
        old_lines.push_back(va_at(first_page + group + 2 * way, offset));
      fresh = va_at(first_page + group + 8, offset);

      // make the four lines of the set resident and dirty
      resident = 0;
      for (int attempt = 0; attempt < 4 && !resident && errors == 0; attempt++) begin
        foreach (old_lines[way])
          void'(store(old_lines[way] + 64'(16 * (way % 3)), SIZE_8, random_data()));
        wait_quiet("dirty victims");
        resident = 1;
        foreach (old_lines[way])
          if (!l2.holds(line_of(old_lines[way])))
            resident = 0;
      end
      if (!resident)
        fail($sformatf("dirty_victim_window could not make the four lines of set %h resident", line_of(fresh) % 128));

      // Pipe 0 takes the miss, and the two pipes share the loads of the old lines.
      dirty_before = l2.count_dirty;
      issue = cycle + 12;
      void'(load(fresh, SIZE_8, 0, 0, issue));
      if (invalidate)
        l2.external_claim(line_of(old_lines[round % 4]), issue + longint'(delay));
      else
        foreach (old_lines[way])
          void'(load(old_lines[way] + 64'(16 * (way % 3)), SIZE_8, way == 2, (way + 1) % 2,
                     issue + longint'(delay + (way + 1) / 2)));
      wait_quiet("dirty victim window");
      evictions += l2.count_dirty - dirty_before;
    end
    note($sformatf("%s: dirty_victim_window sent %0d dirty evictions in %0d rounds", run, evictions, rounds));
    l2.wb_credit_delay = 1;
  endtask

  // The L2 applies each writeback beat only with its credit, here 7 cycles late. The old lines are
  // loaded again 4 to 11 cycles after the miss that claims one of them, so the victim's new request
  // comes as close behind its eviction as the pipeline allows and must still wait for every credit.
  // The last rounds hold the credits, so that an early request is seen whatever the pipeline's latency.
  task automatic miss_behind_eviction();
    int first_page;
    int dirty_before;
    int clean_before;

    note("miss_refill: miss_behind_eviction, a dirty or clean victim loaded again right behind its eviction");
    first_page = 100;
    for (int page = 0; page < 10; page += 2)
      map_page(VPN_BASE + 52'(first_page + page), default_ppn(VPN_BASE + 52'(first_page + page)));
    l2.wb_credit_delay = 7;
    dirty_before = l2.count_dirty;
    clean_before = l2.count_clean;
    for (int round = 0; round < 20 && errors == 0; round++) begin
      logic [63:0] old_lines[$];
      longint issue;
      bit hold;
      int delay;
      int offset;
      hold = round >= 16;
      delay = hold ? 12 : 4 + round / 2;
      offset = 64 * (40 + round);
      old_lines.delete();
      for (int way = 0; way < 4; way++)
        old_lines.push_back(va_at(first_page + 2 * way, offset));

      // fill the set, dirty in even rounds
      warm(old_lines);
      if (round % 2 == 0)
        foreach (old_lines[way])
          void'(store(old_lines[way] + 64'(16 * way), SIZE_8, random_data()));
      wait_quiet("victim set");

      // miss in pipe 0, then load every old line again
      issue = cycle + 12;
      void'(load(va_at(first_page + 8, offset), SIZE_8, 0, 0, issue));
      foreach (old_lines[way])
        void'(load(old_lines[way] + 64'(8), SIZE_8, 0, (way + 1) % 2, issue + longint'(delay + (way + 1) / 2)));

      // hold the credits well past the victim's miss
      if (hold) begin
        l2.hold_wb_credit = 1;
        while (cycle < issue + 60 && errors == 0)
          step();
        l2.hold_wb_credit = 0;
      end
      wait_quiet("miss behind eviction");
    end
    note($sformatf("miss_refill: miss_behind_eviction sent %0d dirty and %0d clean evictions", l2.count_dirty - dirty_before,
                   l2.count_clean - clean_before));
    if (l2.count_dirty == dirty_before || l2.count_clean == clean_before)
      fail("miss_behind_eviction needs both a dirty and a clean eviction");
    l2.wb_credit_delay = 1;
  endtask

  // Another core writes line X right behind the last beat of every fill of X, so each round's
  // store or load makes progress only if the installed line holds the invalidation back.
  task automatic refill_progress();
    logic [63:0] line_va;
    logic [LINE_W-1:0] line;

    line_va = va_at(30, 1024);
    line = line_of(line_va);
    l2.chase_on = 1;
    l2.chase_line = line;
    note("invalidation: refill_progress, another core takes line X right behind the last beat of every GetM, with a store to X at the head");
    for (int round = 0; round < 24 && errors == 0; round++) begin
      logic [63:0] va;
      logic [127:0] value;
      logic [47:0] pa;
      logic [127:0] granule;
      int index;
      int with_data;
      int without_data;
      int chases;
      int waited;
      va = line_va + 64'(16 * (round % 3) + 8 * (round % 2));
      pa = translate(va);
      value = random_data();
      with_data = l2.count_inv_data;
      without_data = l2.count_inv_ack;
      chases = l2.chases;
      index = store(va, SIZE_8, value);
      waited = 0;
      while (!(core.status[index].retired && rob_sq_empty && l2.idle()) && errors == 0) begin
        step();
        waited++;
        if (waited > 1500) begin
          fail($sformatf("refill_progress round %0d: expected store %0d to line %h to drain, saw it still queued after 1,500 cycles and %0d GetM fills",
                         round, index, line, l2.chases - chases));
          break;
        end
      end
      if (errors > 0)
        break;
      granule = l2_read_granule(pa[47:4]);
      if (l2.chases != chases + 1 || l2.count_inv_data != with_data + 1 || l2.count_inv_ack != without_data)
        fail($sformatf("refill_progress round %0d: expected one GetM and one acknowledgement with data, saw %0d GetM, %0d acknowledgements with data and %0d without",
                       round, l2.chases - chases, l2.count_inv_data - with_data, l2.count_inv_ack - without_data));
      if (granule[8 * int'(pa[3:0]) +: 64] != value[63:0])
        fail($sformatf("refill_progress round %0d: expected the acknowledgement to carry the store's %h, saw %h in the L2",
                       round, value[63:0], granule[8 * int'(pa[3:0]) +: 64]));
    end
    note($sformatf("invalidation: refill_progress, %0d GetM fills were each followed by another core's write", l2.chases));

    // Every GetS fill is chased too, so a load that lets its first fill go before its access never returns.
    note("invalidation: refill_progress, the same with a load waiting on a GetS of line X");
    l2.chase_gets = 1;
    for (int round = 0; round < 16 && errors == 0; round++) begin
      int index;
      int chases;
      chases = l2.chases;
      if (l2.holds(line))
        fail($sformatf("refill_progress round %0d: line %h is still in the cache before its GetS", round, line));
      index = load(line_va + 64'(16 * (round % 4)), SIZE_8, round % 3 == 0, round % 2);
      expect_completion(index, 1000, $sformatf("the GetS fill of line %h, which another core takes right behind its last beat", line));
      if (core.status[index].completed && l2.chases != chases + 1)
        fail($sformatf("refill_progress round %0d: expected load %0d to return from its first fill, saw %0d fills before its result",
                       round, index, l2.chases - chases));
      wait_quiet("refill progress of a load");
    end
    l2.chase_gets = 0;
    l2.chase_on = 0;
  endtask

  // replacement order

  localparam int REPLACEMENT_PAGE = 128;
  localparam int REPLACEMENT_LEADS = 3;
  localparam int REPLACEMENT_ROUNDS = 5;
  localparam int REPLACEMENT_LINES = 4 + REPLACEMENT_LEADS + REPLACEMENT_ROUNDS;

  int replacement_way_line [128][4];
  int replacement_pointer [128];
  int replacement_next [128];
  int replacement_first [4];

  // Line k of a set lies on a page whose PPN[0] is the set's PA[12], at the set's PA[11:6].
  function automatic logic [63:0] replacement_va(int set, int k);
    logic [63:0] va;
    logic [47:0] pa;
    va = va_at(REPLACEMENT_PAGE + 2 * k, 64 * (set % 64) + 8 * (k % 8));
    pa = translate(va);
    if (pa[12] != 1'(set / 64))
      va = va_at(REPLACEMENT_PAGE + 2 * k + 1, 64 * (set % 64) + 8 * (k % 8));
    return va;
  endfunction

  function automatic bit replacement_held(int set, int k);
    return l2.holds(line_of(replacement_va(set, k)));
  endfunction

  // Miss once in each chosen set, in an order that changes every round, and compare the line that left
  // each set with the way that its round robin names. Each miss waits for the last one of its set to
  // return, so no MSHR holds a way of the set when it claims.
  task automatic replacement_round(string what, int round, bit chosen [128]);
    int order [$];
    int stride;
    int evicted;

    if (errors > 0)
      return;
    stride = 2 * ((round * 19) % 64) + 1;
    for (int i = 0; i < 128; i++) begin
      int set;
      set = (i * stride + round * 45) % 128;
      if (chosen[set])
        order.push_back(set);
    end
    foreach (order[i])
      void'(load(replacement_va(order[i], replacement_next[order[i]]), SIZE_8, i % 3 == 0, i % 2));
    wait_quiet(what);
    if (errors > 0)
      return;

    evicted = 0;
    foreach (order[i]) begin
      int set;
      int fresh;
      int victim;
      int gone;
      set = order[i];
      fresh = replacement_next[set];
      replacement_next[set]++;
      if (!replacement_held(set, fresh))
        fail($sformatf("%s: line %0d of set %0d is not in the cache after its miss", what, fresh, set));

      // find the one way whose line left
      victim = -1;
      gone = 0;
      for (int way = 0; way < 4; way++) begin
        if (replacement_way_line[set][way] >= 0 && !replacement_held(set, replacement_way_line[set][way])) begin
          victim = way;
          gone++;
        end
      end
      if (fresh < 4) begin
        if (gone != 0)
          fail($sformatf("%s: set %0d evicted a line while way %0d was free", what, set, fresh));
        replacement_way_line[set][fresh] = fresh;
        continue;
      end
      if (gone != 1) begin
        fail($sformatf("%s: %0d lines left full set %0d for one miss", what, gone, set));
        continue;
      end
      if (replacement_pointer[set] < 0)
        replacement_first[victim]++;
      else if (victim != replacement_pointer[set])
        fail($sformatf("%s: set %0d evicted line %0d from way %0d, but its round robin names way %0d (line %0d)", what,
                       set, replacement_way_line[set][victim], victim, replacement_pointer[set],
                       replacement_way_line[set][replacement_pointer[set]]));
      replacement_way_line[set][victim] = fresh;
      replacement_pointer[set] = (victim + 1) % 4;
      evicted++;
    end
    note($sformatf("%s: %0d misses, %0d evictions checked", what, order.size(), evicted));
  endtask

  // A full set evicts the next way of its round robin. Where the round robin starts after the tag clear
  // is not fixed, so the first eviction of each set sets it and every later one is checked. The sets
  // start evicting in three staggered rounds, so a set whose round robin also moves on other sets' row
  // operations leaves its own rotation.
  task automatic test_replacement();
    bit chosen [128];

    for (int page = 0; page < 2 * REPLACEMENT_LINES; page++)
      map_page(VPN_BASE + 52'(REPLACEMENT_PAGE + page), default_ppn(VPN_BASE + 52'(REPLACEMENT_PAGE + page)));
    for (int set = 0; set < 128; set++) begin
      replacement_pointer[set] = -1;
      replacement_next[set] = 0;
      for (int way = 0; way < 4; way++)
        replacement_way_line[set][way] = -1;
      chosen[set] = 1;
    end
    foreach (replacement_first[way])
      replacement_first[way] = 0;

    note("replacement: fill the four ways of all 128 sets, which evicts nothing");
    for (int k = 0; k < 4; k++)
      replacement_round($sformatf("replacement fill %0d", k), k, chosen);

    // stagger the sets by their first evictions
    note("replacement: first evictions, staggered so that sets differ by up to three turns");
    for (int lead = 0; lead < REPLACEMENT_LEADS; lead++) begin
      for (int set = 0; set < 128; set++)
        chosen[set] = set % 4 > lead;
      replacement_round($sformatf("replacement lead %0d", lead), 4 + lead, chosen);
    end

    note("replacement: every set evicts in each round, in a new order of sets");
    for (int set = 0; set < 128; set++)
      chosen[set] = 1;
    for (int round = 0; round < REPLACEMENT_ROUNDS; round++)
      replacement_round($sformatf("replacement round %0d", round), 4 + REPLACEMENT_LEADS + round, chosen);
    note($sformatf("replacement: the round robin of a set started at way 0 in %0d sets, 1 in %0d, 2 in %0d, 3 in %0d",
                   replacement_first[0], replacement_first[1], replacement_first[2], replacement_first[3]));
  endtask

  // invalidations and ordering clears

  task automatic test_invalidation();
    logic [63:0] lines[$];

    note("invalidation: message passing with the invalidation landing in each stage of the younger load");
    for (int k = 0; k <= 8; k++) begin
      logic [63:0] data_va;
      logic [63:0] flag_va;
      longint issue;
      int flag_load;
      operation_t op;
      data_va = va_at(32, 64 * k);
      flag_va = va_at(33, 64 * k);
      lines.delete();
      lines.push_back(data_va);
      lines.push_back(flag_va);
      warm(lines);
      issue = cycle + 16;
      op = new_load(flag_va, SIZE_8);
      op.issue_at = issue + 80;
      flag_load = core.push(op);
      op = new_load(data_va, SIZE_8);
      op.port = k % 2;
      op.issue_at = issue;
      void'(core.push(op));
      l2.external_store(translate(data_va), 8, random_data(), 0, issue + longint'(k));
      l2.external_store(translate(flag_va), 8, random_data(), 0, issue + longint'(k) + 1);
      wait_done("message passing");
    end

    note("invalidation: the victim claim flags a returned load when the L2 filters the later invalidation");
    for (int k = 0; k < 3; k++) begin
      logic [63:0] data_va;
      logic [63:0] flag_va;
      longint issue;
      int flag_load;
      int data_load;
      operation_t op;
      data_va = va_at(34, 1024 + 64 * k);
      flag_va = va_at(35, 1024 + 64 * k);
      lines.delete();
      lines.push_back(data_va);
      lines.push_back(flag_va);
      warm(lines);
      issue = cycle + 16;
      op = new_load(flag_va, SIZE_8);
      op.issue_at = 64'h7FFF_FFFF;
      flag_load = core.push(op);
      data_load = load(data_va, SIZE_8, 0, -1, issue);

      // A flagged data load runs again and fetches the line back, so the rounds stop there.
      for (int round = 0; round < 2 && core.status[data_load].violations == 0; round++) begin
        for (int way = 0; way < 4; way++)
          void'(load(va_at(36 + 2 * way + 8 * round, 1024 + 64 * k), SIZE_8, 0, -1, issue + 4));
        step(150);
      end
      note($sformatf("invalidation: victim claim round %0d, data load flagged %0d times", k,
                     core.status[data_load].violations));
      l2.external_store(translate(data_va), 8, random_data());
      l2.external_store(translate(flag_va), 8, random_data());
      while (!l2.idle() && errors == 0)
        step();
      core.program_ops[flag_load].issue_at = cycle + 2;
      wait_done("filtered invalidation");
    end

    drain_hold_vs_invalidation();
    l2_inv_after_fill_credit();
    installed_line_without_waiter();
    l2_downgrade_then_evict_order();
    l2_downgrade_meets_eviction();
    dirty_victim_window(1);
    refill_progress();

    note("invalidation: downgrades of clean and dirty lines");
    for (int i = 0; i < 4; i++) begin
      logic [63:0] va;
      va = va_at(45, 64 * i);
      lines.delete();
      lines.push_back(va);
      warm(lines);
      if (i % 2 == 1) begin
        void'(store(va, SIZE_8, random_data()));
        wait_quiet("dirty line");
      end
      l2.external_read(line_of(va));
      step(40);
      void'(load(va, SIZE_8));
      void'(store(va + 64'(8), SIZE_8, random_data()));
      wait_quiet("downgrade");
    end
  endtask

  // invalidation credits and miss progress under invalidations

  // Loads and stores to the pool as fast as the queues take them. A wrong-path load is flushed after
  // its miss has an MSHR, so the line comes in with no load coming back to it.
  task automatic missing_traffic(logic [63:0] pool[$], int count, int wrong_path_percent, int store_percent);
    for (int i = 0; i < count; i++) begin
      int choice;
      choice = int'($urandom() % 100);
      if (choice < wrong_path_percent) begin
        int index;
        index = random_access(pool, 0, cycle);
        core.program_ops[index].wrong_path = 1;
        core.program_ops[index].flush_delay = 12 + int'($urandom() % 6);
      end else
        void'(random_access(pool, choice < wrong_path_percent + store_percent, cycle));
      if (i % 64 == 63)
        step(16);
    end
  endtask

  // Another core writes granule 3 of a pool line in 2% of the cycles until the program has retired.
  task automatic other_core_writes(logic [63:0] pool[$], string what, int report_every);
    longint next_report;
    next_report = cycle + longint'(report_every);
    while (!core.finished() && errors == 0) begin
      step();
      if ($urandom() % 100 < 2)
        l2.external_store(translate(pool[$urandom() % pool.size()]) + 48'd48, 8, random_data());
      if (cycle >= next_report) begin
        note($sformatf("%s: %0d loads and %0d stores retired, %0d invalidations measured, worst credit %0d cycles after its transfer",
                       what, core.loads_retired, core.stores_retired, l2.latency_count, l2.latency_worst));
        next_report = cycle + longint'(report_every);
      end
    end
  endtask

  // A credit delay of 0 returns each request and writeback credit in the cycle after it is spent.
  function automatic void set_invalidation_knobs(bit on, int downgrade_percent, bit storm);
    l2.fill_latency = on ? 6 : 8;
    l2.beat_gap_min = 0;
    l2.beat_gap_max = 0;
    l2.req_credit_delay = on ? 0 : 1;
    l2.wb_credit_delay = on ? 0 : 1;
    l2.chase_fills = on;
    l2.chase_downgrade_percent = downgrade_percent;
    l2.storm = storm;
    l2.inv_bound_strict = on;
  endfunction

  // Every chase kind must have met both request kinds, or the run proves less than it claims.
  function automatic void check_chase_cover(string what);
    string names [2] = '{"GetS", "GetM"};
    note($sformatf("%s: chased GetS fills with %0d invalidates and %0d downgrades, GetM fills with %0d and %0d, %0d chases waited for a credit",
                   what, l2.chase_count[0][0], l2.chase_count[0][1], l2.chase_count[1][0], l2.chase_count[1][1],
                   l2.chases_delayed));
    for (int request = 0; request < 2; request++)
      for (int kind = 0; kind < 2; kind++)
        if (l2.chase_count[request][kind] == 0)
          fail($sformatf("%s sent no %s right behind a %s fill", what, l2.kind_name(2'(kind)), names[request]));
  endfunction

  localparam int BOUND_PAGE = 200;

  // One window of the bound. Two wrong-path loads miss on lines A and B of tag bank 1 and are flushed,
  // so no load comes back to either line, and the L2 invalidates each right behind its fill. Their
  // protection runs out about 60 cycles after the loads issue. Around that time in bank 0 two misses
  // claim dirty victims of a full set and install their fills, while a store drains and releases the
  // loads that it blocked. Those replay one per cycle and make seven loads of one granule on pipe 1
  // lose their tag reads, so the cache tracks them and holds new row operations of bank 0 back. The
  // store's drain and the misses move over the window from round to round.
  task automatic bound_window(int round, int drain_at, int miss_at, logic [1:0] second_kind);
    logic [63:0] set_lines[$];
    logic [63:0] warm_lines[$];
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] blocked;
    logic [63:0] tracked;
    longint start;
    operation_t op;
    int offset;
    int page;
    int index;

    // pick fresh lines for this round
    offset = 128 * (round % 16);
    page = BOUND_PAGE + 16 * ((round / 16) % 4);
    for (int k = 0; k < 6; k++)
      set_lines.push_back(va_at(page + 2 * k, offset));
    first = va_at(page + 1, offset + 64);
    second = va_at(page + 3, offset + 64);
    blocked = va_at(page + 5, offset + 2048);
    tracked = va_at(page + 7, offset + 2048);
    l2.chase_lines[line_of(first)] = INV_INVALIDATE;
    l2.chase_lines[line_of(second)] = second_kind;

    // fill one set of bank 0 with dirty lines
    for (int k = 0; k < 4; k++)
      warm_lines.push_back(set_lines[k]);
    warm_lines.push_back(blocked);
    warm_lines.push_back(tracked);
    warm(warm_lines);
    for (int k = 0; k < 4; k++)
      void'(store(set_lines[k] + 64'(16 * (k % 3)), SIZE_8, random_data()));
    wait_quiet("dirty set");

    // 16-byte loads wait for the 8-byte store to drain, which its late data holds back
    start = cycle + 40;
    op = new_store(blocked, SIZE_8, random_data());
    op.issue_at = start - 30;
    op.data_at = start + longint'(drain_at);
    void'(core.push(op));
    for (int k = 0; k < 20; k++)
      void'(load(blocked, SIZE_16, 0, k % 2, start - 20 + longint'(k / 2)));

    // lose tag reads on pipe 1 while the released loads replay
    for (int k = 0; k < 7; k++)
      void'(load(tracked + 64'(16), SIZE_8, 0, 1, start + longint'(drain_at + 2 + 3 * k)));

    // miss twice on the dirty set
    void'(load(set_lines[4], SIZE_8, 0, 0, start + longint'(miss_at)));
    void'(load(set_lines[5], SIZE_8, 0, 1, start + longint'(miss_at)));

    // Allocate the wrong-path pair last, so that its flush removes nothing else.
    while (cycle < start - 3 && errors == 0)
      step();
    for (int k = 0; k < 2; k++) begin
      index = load(k == 0 ? first : second, SIZE_8, 0, 0, start + longint'(k));
      core.program_ops[index].wrong_path = 1;
      core.program_ops[index].flush_delay = 16;
    end
    wait_quiet("invalidation_bound window");
    l2.chase_lines.delete();
  endtask

  // Ten pages with two lines each put five lines on each of four sets, so loads keep missing. Every fill
  // is invalidated or downgraded right behind the credit of its last beat, a few loads are flushed after
  // their misses, and another core writes the lines in 2% of the cycles.
  task automatic chased_mix(int rounds);
    logic [63:0] pool[$];
    for (int page = 0; page < 10; page++)
      for (int line = 0; line < 2; line++)
        pool.push_back(va_at(page, 64 * line));
    for (int round = 0; round < rounds && errors == 0; round++) begin
      fork
        missing_traffic(pool, 500, 5, 15);
        other_core_writes(pool, "invalidation_bound", 3000);
      join
      wait_quiet("invalidation_bound");
      note($sformatf("invalidation_bound: mix round %0d of %0d done, %0d invalidations measured, worst credit %0d cycles after the transfer in cycle %0d",
                     round + 1, rounds, l2.latency_count, l2.latency_worst, l2.latency_worst_cycle));
    end
  endtask

  // Every invalidation credit must come within 64 cycles of its transfer, while the L2 takes each request
  // 6 cycles after it arrives, sends the beats of a fill back to back and returns every request and
  // writeback credit in the next cycle.
  task automatic test_invalidation_bound();
    int round;

    for (int page = 0; page < 64; page++)
      map_page(VPN_BASE + 52'(BOUND_PAGE + page), default_ppn(VPN_BASE + 52'(BOUND_PAGE + page)));
    set_invalidation_knobs(1, 30, 0);
    l2.clear_statistics();

    note("invalidation_bound: two invalidations behind fills whose loads were flushed, against claims, installs and a tracked load in bank 0");
    round = 0;
    for (int drain_at = 50; drain_at <= 62 && errors == 0; drain_at += 2) begin
      for (int miss_at = 32; miss_at < 40 && errors == 0; miss_at++) begin
        bound_window(round, drain_at, miss_at, round % 2 == 0 ? INV_INVALIDATE : INV_DOWNGRADE);
        round++;
      end
      note($sformatf("invalidation_bound: %0d windows done, store data %0d cycles after the pair, worst credit %0d cycles after the transfer",
                     round, drain_at, l2.latency_worst));
    end
    if (errors == 0 && l2.latency_held < round)
      fail($sformatf("invalidation_bound: only %0d chased invalidations in %0d windows waited 32 cycles or more for a protected line",
                     l2.latency_held, round));

    note("invalidation_bound: every fill chased by an invalidate or downgrade, five lines on each of four sets, another core's writes");
    chased_mix(2);
    note($sformatf("invalidation_bound: %0d invalidations measured, %0d chases waited 32 cycles or more, worst credit of an invalidate %0d and of a downgrade %0d cycles after the transfer",
                   l2.latency_count, l2.latency_held, l2.latency_kind_worst[0], l2.latency_kind_worst[1]));
    if (errors == 0)
      check_chase_cover("invalidation_bound");
    set_invalidation_knobs(0, 0, 0);
  endtask

  function automatic int percent(longint part, longint whole);
    return whole > 0 ? int'(100 * part / whole) : 0;
  endfunction

  // name the oldest operation of a batch that has not finished, or the drain that has not happened
  function automatic void report_stuck(string what, longint start, int limit);
    foreach (core.window[i]) begin
      int op;
      op = core.window[i];
      if (!core.status[op].completed) begin
        fail($sformatf("%s: expected every miss to complete within %0d cycles of the batch's start in cycle %0d, but %s %0d (va %h) allocated in cycle %0d %s",
                       what, limit, start, core.program_ops[op].is_store ? "store" : "load", op, core.status[op].va,
                       core.status[op].alloc_cycle,
                       core.status[op].issued ? $sformatf("and issued in cycle %0d has no result", core.status[op].issue_cycle)
                                              : "was never issued"));
        return;
      end
    end
    if (core.window.size() > 0)
      fail($sformatf("%s: every operation of the batch from cycle %0d returned, but %0d did not retire within %0d cycles",
                     what, start, core.window.size(), limit));
    else
      fail($sformatf("%s: every operation of the batch from cycle %0d retired, but the store queue did not drain within %0d cycles",
                     what, start, limit));
  endfunction

  // The L2 keeps both invalidation credits in use whenever it can and chases every fill, so every line
  // that comes in is taken away again. Each batch of loads and stores must still return every load and
  // drain every store within STORM_BATCH_LIMIT cycles. A batch takes about 2,000 to 5,500 cycles,
  // because each store waits for its own GetM, so the limit leaves room and still catches a hang.
  localparam int STORM_BATCHES = 8;
  localparam int STORM_BATCH_OPERATIONS = 48;
  localparam int STORM_BATCH_LIMIT = 12000;

  task automatic test_invalidation_storm();
    logic [63:0] pool[$];
    int fills;
    longint returned;
    longint slowest;

    for (int page = 20; page < 30; page++)
      for (int line = 0; line < 3; line++)
        pool.push_back(va_at(page, 256 + 64 * line));
    set_invalidation_knobs(1, 50, 1);
    l2.clear_statistics();
    fills = l2.count_fills;
    returned = core.loads_returned;
    slowest = 0;
    note($sformatf("invalidation_storm: both invalidation credits kept in use and every fill chased, %0d batches of %0d loads and stores to 30 lines, each to finish within %0d cycles",
                   STORM_BATCHES, STORM_BATCH_OPERATIONS, STORM_BATCH_LIMIT));
    for (int batch = 0; batch < STORM_BATCHES && errors == 0; batch++) begin
      longint start;
      start = cycle;
      missing_traffic(pool, STORM_BATCH_OPERATIONS, 0, 25);
      while (!(core.finished() && rob_sq_empty) && errors == 0) begin
        step();
        if (cycle - start > STORM_BATCH_LIMIT) begin
          report_stuck("invalidation_storm", start, STORM_BATCH_LIMIT);
          break;
        end
      end
      if (cycle - start > slowest)
        slowest = cycle - start;
      if (batch % 2 == 1)
        note($sformatf("invalidation_storm: %0d batches done, %0d fills, %0d invalidations from the storm, some invalidation outstanding in %0d%% of the cycles and two in %0d%%, worst credit %0d cycles after its transfer",
                       batch + 1, l2.count_fills - fills, l2.storm_sent, percent(l2.storm_busy_cycles, l2.storm_cycles),
                       percent(l2.storm_full_cycles, l2.storm_cycles), l2.latency_worst));
    end
    set_invalidation_knobs(0, 0, 0);
    wait_quiet("invalidation_storm");
    note($sformatf("invalidation_storm: %0d misses completed (%0d GetM), %0d loads returned, slowest batch %0d cycles, %0d invalidations from the storm",
                   l2.count_fills - fills, l2.count_getm, core.loads_returned - returned, slowest, l2.storm_sent));
    if (errors == 0)
      check_chase_cover("invalidation_storm");
  endtask

  // The L2 sends a new invalidation in the first cycle after each credit, of a line that came in long
  // enough ago to be unprotected, so the next invalidation is ready whenever one ends, and four misses to
  // new lines install their fills meanwhile. After every invalidation a waiting install or claim takes the next
  // turn, so each install waits for at most one invalidation and the installs ahead of it, about 12
  // cycles apiece. A load then returns within some 150 cycles of entering: four claims of about 5 cycles,
  // FLOOD_FILL_LATENCY, four such turns behind the fills, and the replay after its install.
  localparam int FLOOD_PAGE = 300;
  localparam int FLOOD_WARM_PAGES = 6;
  localparam int FLOOD_ROUNDS = 20;
  localparam int FLOOD_ROUND_MISSES = 4;
  localparam int FLOOD_SETTLE = 100;
  localparam int FLOOD_FILL_LATENCY = 48;
  localparam int FLOOD_MISS_LIMIT = 200;
  localparam int FLOOD_BUSY_PERCENT = 80;
  localparam int FLOOD_FULL_PERCENT = 60;

  // one round of misses under the flood
  task automatic flood_round(int round, ref int returned, ref longint worst, ref int worst_op, ref longint window_busy,
                             ref longint window_full, ref longint window_cycles, ref int lowest_share);
    int flight[$];
    longint entered [int];
    longint busy_start;
    longint full_start;
    longint cycles_start;
    int share;

    // miss on both tag banks while the flood runs
    busy_start = l2.storm_busy_cycles;
    full_start = l2.storm_full_cycles;
    cycles_start = l2.storm_cycles;
    for (int k = 0; k < FLOOD_ROUND_MISSES; k++) begin
      int op;
      int index;
      index = FLOOD_ROUND_MISSES * round + k;
      op = load(va_at(FLOOD_PAGE + FLOOD_WARM_PAGES + index % 2, 64 * (index / 2)), SIZE_8);
      flight.push_back(op);
      entered[op] = cycle;
    end

    // wait for every load and time out slow ones
    while (flight.size() > 0 && errors == 0) begin
      step();
      for (int i = flight.size() - 1; i >= 0; i--) begin
        int op;
        longint latency;
        op = flight[i];
        if (core.status[op].completed) begin
          latency = core.status[op].complete_cycle - entered[op];
          if (latency > worst) begin
            worst = latency;
            worst_op = op;
          end
          if (latency > FLOOD_MISS_LIMIT)
            fail($sformatf("invalidation_flood: load %0d (va %h) returned %0d cycles after it entered, expected at most %0d",
                           op, core.status[op].va, latency, FLOOD_MISS_LIMIT));
          flight.delete(i);
          returned++;
        end else if (cycle - entered[op] > FLOOD_MISS_LIMIT) begin
          fail($sformatf("invalidation_flood: round %0d, load %0d (va %h) entered in cycle %0d and %s, with an invalidation outstanding in %0d%% of the cycles since the flood resumed",
                         round, op, core.status[op].va, entered[op],
                         core.status[op].issued ? $sformatf("issued in cycle %0d has no result after %0d cycles", core.status[op].issue_cycle, FLOOD_MISS_LIMIT)
                                                : $sformatf("was not issued within %0d cycles", FLOOD_MISS_LIMIT),
                         percent(l2.storm_busy_cycles - busy_start, l2.storm_cycles - cycles_start)));
          flight.delete(i);
        end
      end
    end

    // The bound means little unless the flood really ran while the fills came in.
    share = percent(l2.storm_busy_cycles - busy_start, l2.storm_cycles - cycles_start);
    if (errors == 0 && share < FLOOD_BUSY_PERCENT)
      fail($sformatf("invalidation_flood: round %0d, an invalidation outstanding in only %0d%% of the cycles from the flood's resumption until the last load returned, expected at least %0d%%, so the test proves less than it claims",
                     round, share, FLOOD_BUSY_PERCENT));
    if (share < lowest_share)
      lowest_share = share;
    window_busy += l2.storm_busy_cycles - busy_start;
    window_full += l2.storm_full_cycles - full_start;
    window_cycles += l2.storm_cycles - cycles_start;
  endtask

  task automatic test_invalidation_flood();
    longint worst;
    int worst_op;
    longint window_busy;
    longint window_full;
    longint window_cycles;
    int lowest_share;
    int returned;
    int fills;

    // map pages of its own
    for (int page = 0; page < FLOOD_WARM_PAGES + 2; page++)
      map_page(VPN_BASE + 52'(FLOOD_PAGE + page), default_ppn(VPN_BASE + 52'(FLOOD_PAGE + page)));

    // fill three ways of every set, in E and S
    note($sformatf("invalidation_flood: warm-up, %0d lines over every set of both tag banks", 64 * FLOOD_WARM_PAGES));
    fills = l2.count_fills;
    for (int page = 0; page < FLOOD_WARM_PAGES; page++) begin
      logic [63:0] lines[$];
      for (int line = 0; line < 64; line++)
        lines.push_back(va_at(FLOOD_PAGE + page, 64 * line));
      l2.gets_grant = (page / 2) % 2 == 0 ? STATE_E : STATE_S;
      warm(lines);
    end
    l2.gets_grant = STATE_E;
    note($sformatf("invalidation_flood: %0d fills in the warm-up", l2.count_fills - fills));

    // flood with both kinds, strict credit bound
    set_invalidation_knobs(1, 0, 1);
    l2.chase_fills = 0;
    l2.storm_credits = INV_CREDITS;
    l2.fill_latency = FLOOD_FILL_LATENCY;
    l2.storm_settle = FLOOD_SETTLE;
    l2.clear_statistics();
    l2.storm = 1;
    note($sformatf("invalidation_flood: %0d rounds of %0d misses whose fills arrive into the flood, each load to return within %0d cycles",
                   FLOOD_ROUNDS, FLOOD_ROUND_MISSES, FLOOD_MISS_LIMIT));

    worst = 0;
    worst_op = -1;
    returned = 0;
    window_busy = 0;
    window_full = 0;
    window_cycles = 0;
    lowest_share = 100;
    for (int round = 0; round < FLOOD_ROUNDS && errors == 0; round++) begin
      flood_round(round, returned, worst, worst_op, window_busy, window_full, window_cycles, lowest_share);
      if (round % 5 == 4)
        note($sformatf("invalidation_flood: %0d of %0d rounds done, worst load %0d cycles, an invalidation outstanding in %0d%% of the flood's cycles, %0d invalidations sent, worst credit %0d cycles after its transfer",
                       round + 1, FLOOD_ROUNDS, worst, percent(window_busy, window_cycles), l2.storm_sent, l2.latency_worst));
    end

    // stop the flood and let the last acknowledgements settle
    l2.storm = 0;
    wait_quiet("invalidation_flood");
    note($sformatf("invalidation_flood: %0d of %0d misses returned, worst load %0d cycles (load %0d), an invalidation outstanding in %0d%% of %0d flood cycles and in at least %0d%% of any round's, two in %0d%%",
                   returned, FLOOD_ROUNDS * FLOOD_ROUND_MISSES, worst, worst_op, percent(window_busy, window_cycles), window_cycles,
                   lowest_share, percent(window_full, window_cycles)));
    note($sformatf("invalidation_flood: %0d invalidates and %0d downgrades from the flood, %0d credits measured, worst %0d cycles after its transfer",
                   l2.storm_kind_sent[0], l2.storm_kind_sent[1], l2.latency_count, l2.latency_worst));

    // require both kinds and both credits mostly in use
    if (errors == 0 && (l2.storm_kind_sent[0] == 0 || l2.storm_kind_sent[1] == 0))
      fail("invalidation_flood: the flood did not send both invalidation kinds");
    if (errors == 0 && percent(window_full, window_cycles) < FLOOD_FULL_PERCENT)
      fail($sformatf("invalidation_flood: two invalidations outstanding in only %0d%% of the flood's cycles, expected at least %0d%%, so the test proves less than it claims",
                     percent(window_full, window_cycles), FLOOD_FULL_PERCENT));
    set_invalidation_knobs(0, 0, 0);
    l2.storm_credits = INV_CREDITS;
    l2.storm_settle = 0;
  endtask

  // invalidation credits behind late writeback credits

  // The L2 applies every l2_wb beat before it returns the beat's credit, so each credit comes
  // CREDIT_DELAY_WB cycles after its beat, and none is held back. Each window fills four sets with dirty
  // lines and writes three other lines to M. Four loads then miss on the full sets, and the L2 sends an
  // invalidate and a downgrade of two of the M lines, then an invalidate of the third as soon as a credit
  // frees. The claims of the misses, each with a dirty eviction, and the installs of their fills take the
  // turns between the invalidations, and every acknowledgement and eviction keeps the writeback buffer
  // until its late credits are back. The invalidations move over the claims from window to window, and
  // the fill latency decides whether installs wait among the claims.
  localparam int CREDIT_DELAY_PAGE = 600;
  localparam int CREDIT_DELAY_WB = 7;
  localparam int CREDIT_DELAY_SETS = 4;
  localparam int CREDIT_DELAY_SLOTS = 16;
  localparam int CREDIT_DELAY_OFFSETS = 14;
  localparam int CREDIT_DELAY_PAGES = 30;

  // one window, with the invalidations inv_at cycles after the first miss
  task automatic credit_delay_window(int window, int inv_at, int fill_latency);
    logic [63:0] dirty_lines[$];
    logic [63:0] missing[$];
    logic [63:0] owned[$];
    logic [63:0] warm_lines[$];
    longint start;
    bit resident;
    int slot;
    int page;
    int dirty_before;
    int data_before;

    // pick this window's lines
    slot = window % CREDIT_DELAY_SLOTS;
    page = CREDIT_DELAY_PAGE + 10 * (window / CREDIT_DELAY_SLOTS);
    for (int set = 0; set < CREDIT_DELAY_SETS; set++) begin
      for (int way = 0; way < 4; way++)
        dirty_lines.push_back(va_at(page + 2 * way, 64 * (CREDIT_DELAY_SETS * slot + set)));
      missing.push_back(va_at(page + 8, 64 * (CREDIT_DELAY_SETS * slot + set)));
    end
    for (int k = 0; k < 3; k++)
      owned.push_back(va_at(page + 1 + 2 * k, 64 * (CREDIT_DELAY_SETS * slot + k)));

    // bring every line in and write it, so that the cache holds each in M
    l2.fill_latency = 8;
    warm_lines = dirty_lines;
    foreach (owned[k])
      warm_lines.push_back(owned[k]);
    resident = 0;
    for (int attempt = 0; attempt < 4 && !resident && errors == 0; attempt++) begin
      warm(warm_lines);
      foreach (warm_lines[k])
        void'(store(warm_lines[k] + 64'(16 * (k % 4)), SIZE_8, random_data()));
      wait_quiet("invalidation_credit_delay set-up");
      resident = 1;
      foreach (warm_lines[k])
        if (!l2.holds(line_of(warm_lines[k])))
          resident = 0;
    end
    if (!resident)
      fail($sformatf("invalidation_credit_delay: window %0d could not make its %0d lines resident", window,
                     warm_lines.size()));

    // miss on the full sets and queue the three invalidations
    l2.fill_latency = fill_latency;
    dirty_before = l2.count_dirty;
    data_before = l2.count_inv_data;
    start = cycle + 12;
    foreach (missing[set])
      void'(load(missing[set], SIZE_8, 0, set % 2, start + longint'(set)));
    l2.external_claim(line_of(owned[0]), start + longint'(inv_at));
    l2.external_read(line_of(owned[1]), start + longint'(inv_at));
    l2.external_claim(line_of(owned[2]), start + longint'(inv_at));

    // After a late credit, let the acknowledgements name their lines, then name the window.
    while (!(core.finished() && rob_sq_empty && l2.idle()) && errors == 0)
      step();
    if (errors > 0) begin
      for (int k = 0; k < 30 && l2.pending.size() > 0; k++)
        step();
      note($sformatf("invalidation_credit_delay: the late credit fell in window %0d, misses from cycle %0d, invalidations from cycle %0d, fills %0d cycles after their requests, worst credit %0d cycles after its transfer",
                     window, start, start + longint'(inv_at), fill_latency, l2.latency_worst));
      return;
    end
    wait_quiet("invalidation_credit_delay window");

    // The window proves nothing unless every claim evicted a dirty line and every invalidation hit M.
    if (errors == 0 && (l2.count_dirty - dirty_before != CREDIT_DELAY_SETS || l2.count_inv_data - data_before != 3))
      fail($sformatf("invalidation_credit_delay: window %0d sent %0d dirty evictions and %0d acknowledgements with data, expected %0d and 3",
                     window, l2.count_dirty - dirty_before, l2.count_inv_data - data_before, CREDIT_DELAY_SETS));
  endtask

  task automatic test_invalidation_credit_delay();
    int fill_latencies[3] = '{96, 48, 16};
    int window;

    // map pages of its own, ten for every CREDIT_DELAY_SLOTS windows
    for (int page = 0; page < CREDIT_DELAY_PAGES; page++)
      map_page(VPN_BASE + 52'(CREDIT_DELAY_PAGE + page), default_ppn(VPN_BASE + 52'(CREDIT_DELAY_PAGE + page)));

    // late writeback credits, strict credit bound
    set_invalidation_knobs(0, 0, 0);
    l2.wb_credit_delay = CREDIT_DELAY_WB;
    l2.inv_bound_strict = 1;
    l2.clear_statistics();
    note($sformatf("invalidation_credit_delay: l2_wb credits %0d cycles after their beats, an invalidate and a downgrade of M lines with a third invalidate behind them, against %0d misses that claim dirty victims",
                   CREDIT_DELAY_WB, CREDIT_DELAY_SETS));

    // move the invalidations over the claims, for each fill latency
    window = 0;
    foreach (fill_latencies[f]) begin
      for (int k = 0; k < CREDIT_DELAY_OFFSETS && errors == 0; k++) begin
        credit_delay_window(window, 2 * k + int'($urandom() % 2), fill_latencies[f]);
        window++;
      end
      if (errors > 0)
        break;
      note($sformatf("invalidation_credit_delay: %0d windows done, the last %0d with fills %0d cycles after their requests, worst credit %0d cycles after its transfer",
                     window, CREDIT_DELAY_OFFSETS, fill_latencies[f], l2.latency_worst));
    end
    if (errors == 0)
      note($sformatf("invalidation_credit_delay: %0d windows with %0d dirty evictions, %0d invalidations measured, worst credit of an invalidate %0d and of a downgrade %0d cycles after the transfer",
                     window, CREDIT_DELAY_SETS * window, l2.latency_count, l2.latency_kind_worst[0], l2.latency_kind_worst[1]));
    set_invalidation_knobs(0, 0, 0);
  endtask

  // oldest waiters under a chased miss stream

  // The L2 takes every request in the next cycle, sends the beats back to back, returns request and
  // writeback credits at once and invalidates every line right behind the credit of its last beat, so
  // MSHRs free and fill again in quick turns and nearly every store drains through a GetM. Loads that
  // return behind an older miss are flagged by those invalidations and issued again, which keeps the
  // miss unit busy with young misses. Every load must return within PROGRESS_LIMIT cycles of its issue
  // and every retired store drain within PROGRESS_LIMIT cycles of its retirement, far above what the
  // oldest waiter needs once it is served.
  localparam int PROGRESS_PAGE = 400;
  localparam int PROGRESS_PAGES = 12;
  localparam int PROGRESS_STREAMS = 4;
  localparam int PROGRESS_OPERATIONS = 600;
  localparam int PROGRESS_STORE_PERCENT = 30;
  localparam int PROGRESS_SEED = 13;
  localparam int PROGRESS_LIMIT = 4000;
  localparam int PROGRESS_REPORT = 4000;
  localparam int PROGRESS_BUSY_PERCENT = 40;
  localparam int PROGRESS_GETM_PERCENT = 50;

  // The flagged loads churn, so a stream retires only a few hundred operations in tens of thousands of
  // cycles. Each stream therefore stops allocating after PROGRESS_WINDOW cycles, lets what it has
  // allocated finish and drops the rest of its program.
  localparam int PROGRESS_WINDOW = 16000;

  typedef struct {
    longint cycles;
    longint busy;
    longint full;
    int retired;
    int getm;
    int fills;
    int false_waits;
    longint worst_load;
    int worst_load_op;
    longint worst_drain;
    int worst_drain_op;
  } progress_t;

  // first GetM for a line in a window of cycles, or -1
  function automatic longint getm_between(longint sent [logic [LINE_W-1:0]][$], logic [LINE_W-1:0] line, longint from,
                                          longint to);
    if (!sent.exists(line))
      return -1;
    foreach (sent[line][i])
      if (sent[line][i] >= from && sent[line][i] <= to)
        return sent[line][i];
    return -1;
  endfunction

  function automatic int progress_retired(int ops[$]);
    int count;
    count = 0;
    foreach (ops[i])
      if (core.status[ops[i]].retired)
        count++;
    return count;
  endfunction

  function automatic int progress_returned(int ops[$]);
    int count;
    count = 0;
    foreach (ops[i])
      if (!core.program_ops[ops[i]].is_store && core.status[ops[i]].completed)
        count++;
    return count;
  endfunction

  task automatic progress_stream(int stream, ref progress_t total);
    int ops[$];
    int stores[$];
    longint getm_sent [logic [LINE_W-1:0]][$];
    longint issue_seen [int];
    int fills_at_issue [int];
    int fills_at_retire[$];
    longint drained_at[$];
    int retired_before;
    int next_retired;
    int next_drained;
    int fills;
    int getm;
    int false_waits;
    int loads;
    int sweep;
    longint cycles;
    longint busy;
    longint full;
    longint worst_load;
    longint worst_drain;

    // build the stream from its own seed
    void'($urandom(PROGRESS_SEED + stream));
    sweep = 64 * int'($urandom() % PROGRESS_PAGES);
    for (int i = 0; i < PROGRESS_OPERATIONS; i++) begin
      int page;
      int line;
      logic [63:0] va;
      if ($urandom() % 2 == 0) begin
        page = (sweep / 64) % PROGRESS_PAGES;
        line = sweep % 64;
        sweep++;
      end else begin
        page = int'($urandom() % PROGRESS_PAGES);
        line = int'($urandom() % 8);
      end
      va = va_at(PROGRESS_PAGE + page, 64 * line + 8 * int'($urandom() % 8));
      if ($urandom() % 100 < PROGRESS_STORE_PERCENT) begin
        ops.push_back(store(va, SIZE_8, random_data()));
        stores.push_back(ops[$]);
      end else
        ops.push_back(load(va, SIZE_8));
    end

    fills = l2.count_fills;
    getm = l2.count_getm;
    retired_before = retired_stores.size();
    next_retired = 0;
    next_drained = 0;
    cycles = 0;
    busy = 0;
    full = 0;
    while (!(core.finished() && rob_sq_empty) && errors == 0) begin
      step();

      // count invalidation credits in use
      cycles++;
      if (l2.inv_credits < INV_CREDITS)
        busy++;
      if (l2.inv_credits == 0)
        full++;

      // note each GetM as it goes out
      if (l2_req_valid && l2_req_kind == REQ_GETM)
        getm_sent[l2_req_addr].push_back(cycle);

      // close the window
      if (cycles == PROGRESS_WINDOW)
        core.dispatch_hold = 1;
      if (core.dispatch_hold && core.window.size() == 0 && rob_sq_empty) begin
        for (int op = core.next_dispatch; op < core.program_ops.size(); op++)
          core.status[op].skipped = 1;
        core.next_dispatch = core.program_ops.size();
        core.dispatch_hold = 0;
      end

      // report the stream's progress
      if (cycles % PROGRESS_REPORT == 0)
        note($sformatf("mshr_progress: stream %0d, %0d cycles in, %0d of %0d operations retired, %0d fills, an invalidation outstanding in %0d%% of the cycles",
                       stream, cycles, progress_retired(ops), ops.size(), l2.count_fills - fills, percent(busy, cycles)));

      // bound every load from its issue
      foreach (core.window[i]) begin
        int op;
        longint issued;
        op = core.window[i];
        if (core.program_ops[op].is_store || !core.status[op].issued || core.status[op].completed)
          continue;
        issued = core.status[op].issue_cycle;
        if (!issue_seen.exists(op) || issue_seen[op] != issued) begin
          issue_seen[op] = issued;
          fills_at_issue[op] = l2.count_fills;
        end
        if (cycle - issued > PROGRESS_LIMIT) begin
          fail($sformatf("mshr_progress: stream %0d, load %0d (va %h, line %h) issued in cycle %0d has not returned after %0d cycles, while %0d fills came for other misses and %0d loads of the stream returned; expected every load within %0d cycles of its issue",
                         stream, op, core.status[op].va, core.status[op].pa[47:6], issued, cycle - issued,
                         l2.count_fills - fills_at_issue[op], progress_returned(ops), PROGRESS_LIMIT));
          break;
        end
      end

      // A drain shows at the ports only when its line leaves the cache or the queue empties, which the
      // model keeps as drained_floor. Every line here is invalidated right behind its fill, so that lags
      // the drain itself by a few cycles.
      while (next_retired < stores.size() && core.status[stores[next_retired]].retired) begin
        fills_at_retire.push_back(l2.count_fills);
        next_retired++;
      end
      while (next_drained < next_retired && drained_floor > retired_before + next_drained) begin
        drained_at.push_back(cycle);
        next_drained++;
      end
      if (next_drained < next_retired && errors == 0) begin
        int op;
        longint retired;
        longint sent;
        op = stores[next_drained];
        retired = core.status[op].retire_cycle;
        if (cycle - retired > PROGRESS_LIMIT) begin
          sent = getm_between(getm_sent, core.status[op].pa[47:6], retired, cycle);
          fail($sformatf("mshr_progress: stream %0d, store %0d (va %h, line %h) retired in cycle %0d has not drained after %0d cycles, %s, and %0d fills came for other misses meanwhile; expected every retired store to drain within %0d cycles of its retirement",
                         stream, op, core.status[op].va, core.status[op].pa[47:6], retired, cycle - retired,
                         sent < 0 ? "no GetM has gone out for its line" : $sformatf("its GetM went out in cycle %0d", sent),
                         l2.count_fills - fills_at_retire[next_drained], PROGRESS_LIMIT));
        end
      end
    end
    if (errors > 0)
      return;
    while (next_drained < next_retired) begin
      drained_at.push_back(cycle);
      next_drained++;
    end

    // find the slowest load and drain
    worst_load = 0;
    worst_drain = 0;
    loads = 0;
    foreach (ops[i]) begin
      int op;
      longint latency;
      op = ops[i];
      if (core.program_ops[op].is_store || !core.status[op].retired)
        continue;
      loads++;
      latency = core.status[op].complete_cycle - core.status[op].issue_cycle;
      if (latency > worst_load)
        worst_load = latency;
      if (latency > total.worst_load) begin
        total.worst_load = latency;
        total.worst_load_op = op;
      end
    end
    for (int k = 0; k < next_retired; k++) begin
      longint latency;
      latency = drained_at[k] - core.status[stores[k]].retire_cycle;
      if (latency > worst_drain)
        worst_drain = latency;
      if (latency > total.worst_drain) begin
        total.worst_drain = latency;
        total.worst_drain_op = stores[k];
      end
    end

    // Count loads whose youngest older store on the page offset is on another page and sent its GetM
    // only after the load's last issue, so the load met a false partial match and waited for that drain.
    false_waits = 0;
    foreach (ops[i]) begin
      int load_op;
      int store_op;
      int k;
      longint sent;
      load_op = ops[i];
      if (core.program_ops[load_op].is_store || !core.status[load_op].retired)
        continue;
      store_op = -1;
      for (int j = i - 1; j >= 0 && store_op < 0; j--)
        if (core.program_ops[ops[j]].is_store && core.status[ops[j]].va[11:3] == core.status[load_op].va[11:3])
          store_op = ops[j];
      if (store_op < 0 || core.status[store_op].pa[47:12] == core.status[load_op].pa[47:12])
        continue;
      k = 0;
      while (stores[k] != store_op)
        k++;
      sent = getm_between(getm_sent, core.status[store_op].pa[47:6], core.status[store_op].retire_cycle, drained_at[k]);
      if (sent > core.status[load_op].issue_cycle)
        false_waits++;
    end

    fills = l2.count_fills - fills;
    getm = l2.count_getm - getm;
    total.cycles += cycles;
    total.busy += busy;
    total.full += full;
    total.retired += loads + next_retired;
    total.fills += fills;
    total.getm += getm;
    total.false_waits += false_waits;
    note($sformatf("mshr_progress: stream %0d done in %0d cycles, %0d loads and %0d stores retired, %0d fills (%0d GetM), an invalidation outstanding in %0d%% of the cycles and two in %0d%%, slowest load %0d cycles, slowest drain %0d cycles, %0d loads waited for a GetM drain after a false partial match",
                   stream, cycles, loads, next_retired, fills, getm, percent(busy, cycles), percent(full, cycles),
                   worst_load, worst_drain, false_waits));

    // A stream whose stores mostly hit proves nothing about the head store's GetM.
    if (percent(getm, next_retired) < PROGRESS_GETM_PERCENT)
      fail($sformatf("mshr_progress: stream %0d drained only %0d of %0d retired stores through a GetM, expected at least %0d%%, so the test proves less than it claims",
                     stream, getm, next_retired, PROGRESS_GETM_PERCENT));
  endtask

  task automatic test_mshr_progress();
    progress_t total;
    logic [31:0] counts [4];
    logic [31:0] false_before;
    int completion_limit;
    int retirement_limit;

    // map pages of its own, every lookup a hit
    for (int page = 0; page < PROGRESS_PAGES; page++)
      map_page(VPN_BASE + 52'(PROGRESS_PAGE + page), default_ppn(VPN_BASE + 52'(PROGRESS_PAGE + page)));

    // chase every fill with an invalidate, fastest L2
    set_invalidation_knobs(1, 0, 0);
    l2.fill_latency = 1;
    l2.inv_bound_strict = 0;
    l2.clear_statistics();

    // Raise the bench's own timeouts, so that this test's bound names the waiter first.
    completion_limit = core.completion_limit;
    retirement_limit = retire_limit;
    core.completion_limit = 2 * PROGRESS_LIMIT;
    retire_limit = 2 * PROGRESS_LIMIT;

    ring.read_counters(counts);
    false_before = counts[2];
    total = '{default: 0};
    total.worst_load_op = -1;
    total.worst_drain_op = -1;
    note($sformatf("mshr_progress: %0d streams of %0d loads and stores (%0d%% stores) to %0d pages, each allocated for %0d cycles, every fill invalidated behind its last beat, each load to return within %0d cycles of its issue and each retired store to drain within %0d cycles",
                   PROGRESS_STREAMS, PROGRESS_OPERATIONS, PROGRESS_STORE_PERCENT, PROGRESS_PAGES, PROGRESS_WINDOW,
                   PROGRESS_LIMIT, PROGRESS_LIMIT));
    for (int stream = 0; stream < PROGRESS_STREAMS && errors == 0; stream++) begin
      test_start = cycle;
      progress_stream(stream, total);
    end
    if (errors > 0)
      return;

    // require the input that the bound is about
    ring.read_counters(counts);
    note($sformatf("mshr_progress: %0d operations retired, %0d fills (%0d GetM), an invalidation outstanding in %0d%% of %0d cycles and two in %0d%%, %0d loads waited for a GetM drain after a false partial match, FALSE_PARTIAL counted %0d",
                   total.retired, total.fills, total.getm, percent(total.busy, total.cycles), total.cycles,
                   percent(total.full, total.cycles), total.false_waits, counts[2] - false_before));
    note($sformatf("mshr_progress: slowest load %0d cycles (load %0d), slowest drain %0d cycles (store %0d)",
                   total.worst_load, total.worst_load_op, total.worst_drain, total.worst_drain_op));
    if (percent(total.busy, total.cycles) < PROGRESS_BUSY_PERCENT)
      fail($sformatf("mshr_progress: an invalidation outstanding in only %0d%% of the cycles, expected at least %0d%%, so the test proves less than it claims",
                     percent(total.busy, total.cycles), PROGRESS_BUSY_PERCENT));
    if (total.false_waits == 0 || counts[2] == false_before)
      fail("mshr_progress: no load waited for a GetM drain after a false partial match, so the test proves less than it claims");

    core.completion_limit = completion_limit;
    retire_limit = retirement_limit;
    set_invalidation_knobs(0, 0, 0);
  endtask

  // reservation of a load that comes back as a hit

  // The owner of the reservation misses with every MSHR busy, is then held back by an older partial
  // store, and returns as a hit once the store's GetM has brought its line. It stays unretired, so only
  // the time-out of 32 cycles with a free MSHR can end its reservation and replay the younger misses.
  localparam int RESERVE_PAGE = 480;
  localparam int RESERVE_YOUNGER = 4;
  localparam int RESERVE_LIMIT = 300;
  localparam int RESERVE_RETIRE = 2000;
  localparam longint UNSCHEDULED = 64'd1_000_000_000;

  function automatic void schedule(int op, longint issue_at);
    core.program_ops[op].issue_at = issue_at;
  endfunction

  task automatic test_reservation_release();
    logic [63:0] line_va;
    logic [63:0] held[$];
    int older_store;
    int owner;
    int hit_load;
    int younger[$];
    int requests_before;
    int getm_before;
    int held_requests;
    longint younger_issue;
    longint first_return;
    longint first_request;
    longint worst;
    int requests_before_younger;
    int waited;

    for (int page = 0; page < 3; page++)
      map_page(VPN_BASE + 52'(RESERVE_PAGE + page), default_ppn(VPN_BASE + 52'(RESERVE_PAGE + page)));
    line_va = va_at(RESERVE_PAGE, 0);
    for (int k = 0; k < 4; k++)
      held.push_back(va_at(RESERVE_PAGE + 1, 64 * (k + 1)));
    l2.fill_latency = 8;
    requests_before = l2.count_requests;
    getm_before = l2.count_getm;

    // build the program, most of it unscheduled
    older_store = store(line_va, SIZE_4, random_data(), UNSCHEDULED);
    owner = load(line_va, SIZE_8, 0, -1, UNSCHEDULED);
    foreach (held[k]) begin
      l2.fill_held[line_of(held[k])] = 1;
      void'(load(held[k], SIZE_8));
    end
    hit_load = load(line_va + 64'(8), SIZE_8, 0, 0, UNSCHEDULED);
    for (int k = 0; k < RESERVE_YOUNGER; k++)
      younger.push_back(load(va_at(RESERVE_PAGE + 2, 64 * (k + 1)), SIZE_8, 0, k % 2, UNSCHEDULED));

    // fill every MSHR with a held miss
    note("reservation_release: four misses whose fills the L2 holds take every MSHR");
    waited = 0;
    while (l2.count_requests - requests_before < 4 && errors == 0 && waited < 200) begin
      step();
      waited++;
    end
    if (l2.count_requests - requests_before != 4) begin
      fail($sformatf("reservation_release: %0d requests for the four held misses, expected 4",
                     l2.count_requests - requests_before));
      return;
    end

    // miss with no MSHR free
    note("reservation_release: a load misses with no MSHR free and takes the reservation");
    schedule(owner, cycle + 2);
    core.program_ops[owner].retire_at = cycle + RESERVE_RETIRE;
    while (!core.status[owner].issued && errors == 0)
      step();
    step(12);
    held_requests = l2.requests.size();
    if (core.status[owner].completed || held_requests != 4) begin
      fail($sformatf("reservation_release: load %0d should wait for an MSHR, but it %s with %0d requests waiting in the L2",
                     owner, core.status[owner].completed ? "returned" : "waits", held_requests));
      return;
    end

    // hold the owner back behind an older partial store
    note("reservation_release: an older partial store to the line holds the waiting load back until it drains");
    schedule(older_store, cycle + 2);
    waited = 0;
    while (!core.status[older_store].retired && errors == 0 && waited < 200) begin
      step();
      waited++;
    end
    if (!core.status[older_store].retired) begin
      fail("reservation_release: the older store did not retire");
      return;
    end
    step(24);

    // Release one held fill, so that the freed MSHR goes to the store's GetM and the owner's line comes in.
    note($sformatf("reservation_release: load %0d waits, the store retired, one held fill released", owner));
    l2.fill_held.delete(line_of(held[0]));
    wait_completed(owner, 500);
    if (errors > 0)
      return;
    note($sformatf("reservation_release: load %0d returned as a hit in cycle %0d, %0d cycles after its issue, and retires no earlier than cycle %0d",
                   owner, core.status[owner].complete_cycle, core.status[owner].complete_cycle - core.status[owner].issue_cycle,
                   core.program_ops[owner].retire_at));

    // Issue an older hit on pipe 0 one cycle ahead of the younger misses, so that they meet the
    // reservation right behind an older load.
    held_requests = l2.requests.size();
    requests_before_younger = l2.count_requests;
    schedule(hit_load, cycle + 2);
    foreach (younger[k])
      schedule(younger[k], cycle + 3);
    note($sformatf("reservation_release: %0d younger misses to other lines, with %0d fills still held",
                   RESERVE_YOUNGER, held_requests));

    // bound every younger miss, and let the held fills go once one returns
    first_return = 0;
    first_request = 0;
    worst = 0;
    while (errors == 0) begin
      int returned;
      step();
      if (first_request == 0 && l2.count_requests > requests_before_younger)
        first_request = cycle;
      returned = 0;
      foreach (younger[k]) begin
        int op;
        op = younger[k];
        if (core.status[op].completed) begin
          returned++;
          if (core.status[op].complete_cycle - core.status[op].issue_cycle > worst)
            worst = core.status[op].complete_cycle - core.status[op].issue_cycle;
        end else if (core.status[op].issued && cycle - core.status[op].issue_cycle > RESERVE_LIMIT) begin
          fail($sformatf("reservation_release: load %0d (va %h) issued in cycle %0d has not returned after %0d cycles, while load %0d, returned in cycle %0d, holds back its retirement; expected every younger miss within %0d cycles",
                         op, core.status[op].va, core.status[op].issue_cycle, cycle - core.status[op].issue_cycle,
                         owner, core.status[owner].complete_cycle, RESERVE_LIMIT));
          break;
        end
      end
      if (returned > 0 && first_return == 0) begin
        first_return = cycle;
        l2.fill_held.delete();
        note($sformatf("reservation_release: first younger miss returned in cycle %0d, held fills released", cycle));
      end
      if (returned == RESERVE_YOUNGER)
        break;
    end
    l2.fill_held.delete();
    if (errors > 0)
      return;
    younger_issue = core.status[younger[0]].issue_cycle;
    foreach (younger[k])
      if (core.status[younger[k]].issue_cycle < younger_issue)
        younger_issue = core.status[younger[k]].issue_cycle;
    note($sformatf("reservation_release: %0d younger misses issued from cycle %0d returned within %0d cycles, the first request %0d cycles after their issue, load %0d still unretired",
                   RESERVE_YOUNGER, younger_issue, worst, first_request - younger_issue, owner));

    // require the input that the bound is about
    if (core.status[owner].complete_cycle >= younger_issue)
      fail($sformatf("reservation_release: load %0d returned in cycle %0d, not before the younger misses issued in cycle %0d",
                     owner, core.status[owner].complete_cycle, younger_issue));
    if (core.status[owner].retired)
      fail($sformatf("reservation_release: load %0d retired before every younger miss had returned", owner));
    if (held_requests != 3)
      fail($sformatf("reservation_release: %0d fills held when the younger misses issued, expected 3, so not exactly one MSHR was free",
                     held_requests));
    if (l2.count_requests - requests_before != 5 + RESERVE_YOUNGER || l2.count_getm - getm_before != 1)
      fail($sformatf("reservation_release: %0d requests (%0d GetM), expected %0d with one GetM, so the owner or a younger load did not get the line as intended",
                     l2.count_requests - requests_before, l2.count_getm - getm_before, 5 + RESERVE_YOUNGER));
  endtask

  // reservation against a younger miss right behind a younger hit

  // While the oldest waiting load holds the reservation, a younger miss that reaches LS5 with an MSHR
  // free must wait, also when a load younger than both passed LS5 on pipe 0 in the cycle before. Each
  // pair issues such a hit on pipe 0 one cycle ahead of its miss on pipe 1, and the pairs cover the
  // cycles from the release of one held fill past the waiting load's replay. The hits and the younger
  // misses use lines of tag bank 0 and every other load lines of bank 1, so no younger load loses its
  // tag read to a replay, an install or a claim. The MSHR frees about 18 cycles after the release and
  // the replay follows 7 cycles later, so misses issued from 8 to 26 cycles after the release cover that
  // window with margin on both sides.
  localparam int ORDER_PAGE = 520;
  localparam int ORDER_PAIRS = 10;
  localparam int ORDER_LEAD = 7;
  localparam int ORDER_SPACING = 2;
  localparam int ORDER_LIMIT = 600;

  longint first_request [logic [LINE_W-1:0]];

  // step a cycle, noting the first request for each line
  task automatic step_noting_requests();
    step();
    if (l2_req_valid && !first_request.exists(l2_req_addr))
      first_request[l2_req_addr] = cycle;
  endtask

  function automatic bit all_completed(int ops[$]);
    foreach (ops[i])
      if (!core.status[ops[i]].completed)
        return 0;
    return 1;
  endfunction

  task automatic test_reservation_order();
    logic [63:0] hit_lines[$];
    logic [LINE_W-1:0] waiting_line;
    logic [LINE_W-1:0] freed_line;
    int held[$];
    int younger[$];
    int hits[$];
    int everyone[$];
    int waiting;
    int requests_before;
    int waited;
    int in_window;
    bit released_all;
    longint request_latency;
    longint release_cycle;
    longint freeing_slot;
    longint replay_slot;
    string reached;

    for (int page = 0; page < 3; page++)
      map_page(VPN_BASE + 52'(ORDER_PAGE + page), default_ppn(VPN_BASE + 52'(ORDER_PAGE + page)));
    l2.fill_latency = 8;
    l2.beat_gap_min = 0;
    l2.beat_gap_max = 0;
    first_request.delete();

    // bring in the lines of the hits
    for (int i = 0; i < ORDER_PAIRS; i++)
      hit_lines.push_back(va_at(ORDER_PAGE + 2, 128 * i));
    note($sformatf("reservation_order: %0d lines brought in for the hits", ORDER_PAIRS));
    warm(hit_lines);

    // build the program, the waiting load and the pairs unscheduled
    requests_before = l2.count_requests;
    for (int k = 0; k < 4; k++) begin
      logic [63:0] va;
      va = va_at(ORDER_PAGE, 128 * k + 64);
      l2.fill_held[line_of(va)] = 1;
      held.push_back(load(va, SIZE_8));
    end
    waiting = load(va_at(ORDER_PAGE, 1024 + 64), SIZE_8, 0, -1, UNSCHEDULED);
    waiting_line = line_of(va_at(ORDER_PAGE, 1024 + 64));
    freed_line = core.status[held[0]].pa[47:6];
    for (int i = 0; i < ORDER_PAIRS; i++) begin
      younger.push_back(load(va_at(ORDER_PAGE + 1, 128 * i), SIZE_8, 0, 1, UNSCHEDULED));
      hits.push_back(load(hit_lines[i] + 64'(8), SIZE_8, 0, 0, UNSCHEDULED));
    end
    everyone = held;
    everyone.push_back(waiting);
    foreach (younger[i])
      everyone.push_back(younger[i]);
    foreach (hits[i])
      everyone.push_back(hits[i]);

    // fill every MSHR with a held miss
    note("reservation_order: four misses whose fills the L2 holds take every MSHR");
    waited = 0;
    while (l2.count_requests - requests_before < 4 && errors == 0 && waited < 200) begin
      step_noting_requests();
      waited++;
    end
    if (l2.count_requests - requests_before != 4) begin
      fail($sformatf("reservation_order: %0d requests for the four held misses, expected 4",
                     l2.count_requests - requests_before));
      return;
    end
    request_latency = first_request[freed_line] - core.status[held[0]].issue_cycle;

    // miss with no MSHR free
    schedule(waiting, cycle + 2);
    while (!core.status[waiting].issued && errors == 0)
      step_noting_requests();
    repeat (12)
      step_noting_requests();
    if (core.status[waiting].completed || first_request.exists(waiting_line) || l2.requests.size() != 4) begin
      fail($sformatf("reservation_order: load %0d should wait for an MSHR, but it %s with %0d requests waiting in the L2",
                     waiting, core.status[waiting].completed ? "returned" : first_request.exists(waiting_line) ? "sent a request" : "waits",
                     l2.requests.size()));
      return;
    end
    note($sformatf("reservation_order: load %0d missed in cycle %0d with every MSHR busy and holds the reservation",
                   waiting, core.status[waiting].issue_cycle));

    // release one held fill and send the pairs across the waiting load's replay
    release_cycle = cycle;
    l2.fill_held.delete(freed_line);
    foreach (younger[i]) begin
      schedule(hits[i], release_cycle + ORDER_LEAD + ORDER_SPACING * i);
      schedule(younger[i], release_cycle + ORDER_LEAD + ORDER_SPACING * i + 1);
    end
    note($sformatf("reservation_order: fill of load %0d released in cycle %0d, %0d younger misses on pipe 1 from cycle %0d, each one cycle behind a still younger hit on pipe 0",
                   held[0], release_cycle, ORDER_PAIRS, release_cycle + ORDER_LEAD + 1));

    // let the other fills go once the waiting load has asked for its line
    released_all = 0;
    waited = 0;
    while (!all_completed(everyone) && errors == 0) begin
      step_noting_requests();
      waited++;
      if (!released_all && first_request.exists(waiting_line)) begin
        released_all = 1;
        l2.fill_held.delete();
        note($sformatf("reservation_order: request of load %0d in cycle %0d, the other held fills released",
                       waiting, first_request[waiting_line]));
      end
      foreach (younger[i])
        if (!released_all && first_request.exists(core.status[younger[i]].pa[47:6])) begin
          fail($sformatf("reservation_order: load %0d, issued in cycle %0d, sent the request for line %h in cycle %0d, before the older load %0d that holds the reservation; expected the freed MSHR to go to load %0d",
                         younger[i], core.status[younger[i]].issue_cycle, core.status[younger[i]].pa[47:6],
                         first_request[core.status[younger[i]].pa[47:6]], waiting, waiting));
          break;
        end
      if (waited > ORDER_LIMIT) begin
        fail($sformatf("reservation_order: loads still waiting %0d cycles after the release", ORDER_LIMIT));
        break;
      end
    end
    l2.fill_held.delete();
    if (errors > 0)
      return;

    // Date the replay from the request latency of the first held miss, which found every MSHR free,
    // and the freeing hit from its return. A younger miss counts once it issued at least two cycles
    // behind that hit, so that the MSHR was free when it reached LS5.
    freeing_slot = core.status[held[0]].complete_cycle - 6;
    replay_slot = first_request[waiting_line] - request_latency;
    in_window = 0;
    reached = "";
    foreach (younger[i]) begin
      int miss;
      int hit;
      miss = younger[i];
      hit = hits[i];
      if (core.status[hit].issue_port == 0 && core.status[miss].issue_port == 1
          && core.status[hit].issue_cycle + 1 == core.status[miss].issue_cycle
          && core.status[hit].complete_cycle == core.status[hit].issue_cycle + 6
          && core.status[miss].issue_cycle >= freeing_slot + 2 && core.status[miss].issue_cycle < replay_slot) begin
        in_window++;
        reached = {reached, $sformatf(" %0d", core.status[miss].issue_cycle)};
      end
    end
    note($sformatf("reservation_order: load %0d returned as a hit in cycle %0d and freed its MSHR, so it reached LS5 with the loads issued in cycle %0d, and the replay of load %0d with those issued in cycle %0d",
                   held[0], core.status[held[0]].complete_cycle, freeing_slot, waiting, replay_slot));
    note($sformatf("reservation_order: %0d younger misses issued in cycles%s reached LS5 in between, each one cycle behind a younger hit on pipe 0, and none sent its request before load %0d",
                   in_window, reached, waiting));

    // require the input that the order is about
    if (in_window == 0)
      fail($sformatf("reservation_order: no younger miss reached LS5 behind a younger hit between the loads issued in cycles %0d and %0d, so the test proves less than it claims",
                     freeing_slot + 2, replay_slot - 1));
  endtask

  // bank conflicts and a spin loop on the drain's bank

  // Lines of tag bank 0 for a stream of invalidations, four to a set so that every set is full.
  function automatic void stream_lines(int first_page, int count, ref logic [63:0] lines[$]);
    lines.delete();
    for (int i = 0; i < count; i++)
      lines.push_back(va_at(first_page + i % 8, 128 * (i / 8)));
  endfunction

  task automatic invalidate_all(logic [63:0] lines[$], longint earliest);
    foreach (lines[i])
      l2.external_claim(line_of(lines[i]), earliest);
  endtask

  // Old drains go ahead of invalidations in the tag bank, so a stream of them cannot hold the head back.
  task automatic drain_under_invalidation_stream();
    logic [63:0] lines[$];
    logic [63:0] target;
    int store_index;
    longint issue;
    longint retired;
    longint longest;

    // Hits on both pipes keep the tag banks busy as well, so the drain also waits for its boost.
    note("bank_conflicts: drain_under_invalidation_stream, drains of tag bank 0 during invalidations, claims and installs");
    longest = 0;
    for (int round = 0; round < 4; round++) begin
      operation_t op;
      logic [63:0] hits[$];
      stream_lines(56, 48, lines);
      target = va_at(53, 1024 + 128 * round);
      hits.delete();
      for (int i = 0; i < 4; i++)
        hits.push_back(va_at(55, 1536 + 128 * (i / 2) + 64 * (i % 2)));
      lines.push_back(target);
      foreach (hits[i])
        lines.push_back(hits[i]);
      warm(lines);
      repeat (5)
        void'(lines.pop_back());
      issue = cycle + 12;
      invalidate_all(lines, issue);
      op = new_store(target + 64'(8 * round), SIZE_8, random_data());
      op.issue_at = issue + longint'(4 * round);
      store_index = core.push(op);
      void'(load(va_at(64 + round % 2, 256 + 128 * round), SIZE_8, 0, 0, issue + 8));
      void'(load(va_at(66 + round % 2, 256 + 128 * round), SIZE_8, 0, 1, issue + 12));
      for (int i = 0; i < 160; i++)
        void'(load(hits[2 * ((i / 2) % 2) + i % 2] + 64'(8 * ((i / 4) % 2)), SIZE_8, 0, i % 2,
                   issue + 16 + longint'(i / 2)));
      while (!core.status[store_index].retired && errors == 0)
        step();
      retired = core.status[store_index].retire_cycle;
      while (!rob_sq_empty && errors == 0) begin
        step();
        if (cycle > retired + 64) begin
          fail("a retired store to an E line did not drain within 64 cycles during a stream of invalidations");
          break;
        end
      end
      if (cycle - retired > longest)
        longest = cycle - retired;
      if (l2.idle())
        note("bank_conflicts: the invalidation stream ended before the drain");
      wait_quiet("invalidation stream");
    end
    note($sformatf("bank_conflicts: drains left within %0d cycles of their retirement", longest));
  endtask

  // first DTLB wake at or after the miss answer of an operation, or -1
  function automatic longint wake_after(int op);
    foreach (dtlb.wakes[i])
      if (dtlb.wakes[i] >= core.status[op].miss_answer)
        return dtlb.wakes[i];
    return -1;
  endfunction

  // A load that has retried three times goes ahead of new row read-modify-writes. Three lost rounds
  // of about six cycles leave most of the 100-cycle bound for data bank conflicts, while a starved load
  // would wait for the end of the 48 invalidations. The loads also miss in the DTLB first, so each
  // one that then hits must return within 50 cycles of its wake.
  task automatic replay_under_row_rmw_stream();
    logic [63:0] lines[$];
    logic [63:0] targets[$];
    int loads[$];
    longint issue;
    longint longest;

    note("bank_conflicts: replay_under_row_rmw_stream, loads of tag bank 0 during invalidations, drains, claims and installs");
    longest = 0;
    for (int round = 0; round < 4; round++) begin
      stream_lines(56, 48, lines);
      targets.delete();
      for (int i = 0; i < 8; i++)
        targets.push_back(va_at(53 + i % 2, 2048 + 128 * i + 16 * round));
      foreach (targets[i])
        lines.push_back(targets[i]);
      warm(lines);
      repeat (8)
        void'(lines.pop_back());
      issue = cycle + 12;
      invalidate_all(lines, issue);
      for (int i = 0; i < 4; i++)
        void'(store(targets[i] + 64'(8 * (round % 2)), SIZE_8, random_data(), issue + longint'(2 * i)));
      for (int i = 0; i < 4; i++)
        void'(load(va_at(64 + i, 384 + 128 * round), SIZE_8, 0, i % 2, issue + longint'(3 * i)));
      loads.delete();
      dtlb.evict(VPN_BASE + 52'(53), 16 + 8 * round);
      for (int i = 0; i < 8; i++)
        loads.push_back(load(targets[4 + i % 4] + 64'(8 * ((i / 4) % 2)), SIZE_8, 0, i % 2, issue + 4 + longint'(3 * i)));
      foreach (loads[i])
        wait_completed(loads[i], 3000);
      if (l2.idle())
        note("bank_conflicts: the invalidation stream ended before the last load returned");
      foreach (loads[i]) begin
        longint latency;
        longint woken;
        latency = core.status[loads[i]].complete_cycle - core.status[loads[i]].issue_cycle;
        if (latency > longest)
          longest = latency;
        if (latency > 100)
          fail($sformatf("load %0d of tag bank 0 returned %0d cycles after its issue during the row read-modify-write stream",
                         loads[i], latency));
        woken = wake_after(loads[i]);
        if (core.status[loads[i]].missed && (woken < 0 || core.status[loads[i]].complete_cycle > woken + 50))
          fail($sformatf("load %0d missed in the DTLB in cycle %0d and returned in cycle %0d, after the wake in cycle %0d",
                         loads[i], core.status[loads[i]].miss_answer, core.status[loads[i]].complete_cycle, woken));
      end
      wait_quiet("row read-modify-write stream");
    end
    note($sformatf("bank_conflicts: the slowest load returned %0d cycles after its issue", longest));
  endtask

  // Every load woken by dtlb_wake that then hits returns within 50 cycles of the wake, also when twelve
  // of them wake together in one tag bank during a stream of row read-modify-writes.
  task automatic woken_loads_under_stream();
    logic [63:0] lines[$];
    logic [63:0] targets[$];
    int loads[$];
    longint issue;
    longint slowest;

    note("bank_conflicts: twelve loads of tag bank 0 woken together during a stream of row read-modify-writes");
    slowest = 0;
    for (int round = 0; round < 4; round++) begin
      stream_lines(56, 48, lines);
      targets.delete();
      for (int i = 0; i < 8; i++)
        targets.push_back(va_at(53 + i % 2, 2048 + 128 * i + 16 * round + 1024));
      foreach (targets[i])
        lines.push_back(targets[i]);
      warm(lines);
      repeat (8)
        void'(lines.pop_back());
      issue = cycle + 12;
      invalidate_all(lines, issue);
      for (int i = 0; i < 4; i++)
        void'(store(targets[i] + 64'(8 * (round % 2)), SIZE_8, random_data(), issue + longint'(2 * i)));
      for (int i = 0; i < 4; i++)
        void'(load(va_at(64 + i, 640 + 128 * round), SIZE_8, 0, i % 2, issue + longint'(3 * i)));
      loads.delete();
      dtlb.evict(VPN_BASE + 52'(53), 16 + 8 * round);
      for (int i = 0; i < 24; i++)
        loads.push_back(load(targets[4 + i % 4] + 64'(8 * ((i / 4) % 2)), SIZE_8, 0, i % 2, issue + 4 + longint'(i)));
      foreach (loads[i])
        wait_completed(loads[i], 3000);
      foreach (loads[i]) begin
        longint woken;
        woken = wake_after(loads[i]);
        if (!core.status[loads[i]].missed)
          continue;
        if (woken >= 0 && core.status[loads[i]].complete_cycle - woken > slowest)
          slowest = core.status[loads[i]].complete_cycle - woken;
        if (woken < 0 || core.status[loads[i]].complete_cycle > woken + 50)
          fail($sformatf("load %0d missed in the DTLB in cycle %0d and returned in cycle %0d, after the wake in cycle %0d",
                         loads[i], core.status[loads[i]].miss_answer, core.status[loads[i]].complete_cycle, woken));
      end
      wait_quiet("woken loads under the stream");
    end
    note($sformatf("bank_conflicts: the slowest woken load returned %0d cycles after its wake", slowest));
  endtask

  // A flushed load never compares again, so a hold that its losses started in the tag bank must end by
  // itself. Sweep the flush over the load's first 20 cycles while invalidations stream through its bank.
  task automatic flushed_loads_under_stream();
    logic [63:0] lines[$];
    logic [63:0] hits[$];
    longint issue;

    note("bank_conflicts: a load of tag bank 0 flushed 4 to 23 cycles after allocation while it loses to a stream of row read-modify-writes");
    hits.delete();
    for (int i = 0; i < 2; i++)
      hits.push_back(va_at(55, 2048 + 128 * i));
    for (int delay = 4; delay < 24; delay++) begin
      int index;
      logic [63:0] target;
      stream_lines(56 + 8 * (delay % 2), 16, lines);
      target = va_at(54, 2048 + 128 * (delay / 2) + 16 * (delay % 4));
      lines.push_back(target);
      foreach (hits[i])
        lines.push_back(hits[i]);
      warm(lines);
      repeat (3)
        void'(lines.pop_back());
      issue = cycle + 8;
      invalidate_all(lines, issue);
      for (int i = 0; i < 48; i++)
        void'(load(hits[i % 2] + 64'(8 * ((i / 2) % 2)), SIZE_8, 0, 0, issue + longint'(i)));
      index = load(target, SIZE_8, 0, 1, issue + 2);
      core.program_ops[index].wrong_path = 1;
      core.program_ops[index].flush_delay = delay;
      void'(load(hits[1], SIZE_8, 0, -1, issue + 2));
      wait_quiet("flushed load under the stream");
    end
  endtask

  task automatic test_bank_conflicts();
    logic [63:0] lines[$];
    int store_index;
    longint retired;
    longint issue;

    for (int i = 0; i < 16; i++)
      lines.push_back(va_at(48 + i % 4, 64 * (i / 4) * 2));
    lines.push_back(va_at(52, 512));
    warm(lines);

    note("bank_conflicts: two loads in one tag bank in one cycle");
    for (int i = 0; i < 40; i++) begin
      issue = cycle + 10;
      void'(load(lines[i % 16] + 64'(16 * (i % 4)), SIZE_8, 0, 0, issue));
      void'(load(lines[(i + 5) % 16] + 64'(16 * ((i + 1) % 4)), 3'(i % 5), i % 2 == 1, 1, issue));
      if (i % 8 == 7)
        wait_done("tag bank conflicts");
    end
    wait_quiet("tag bank conflicts");

    note("bank_conflicts: a retired store drains under 10,000 cycles of hits on its bank");
    issue = cycle + 20;
    begin
      operation_t op;
      op = new_store(lines[0] + 64'(16), SIZE_8, random_data());
      op.issue_at = issue - 8;
      store_index = core.push(op);
    end
    for (int i = 0; i < 20000; i++)
      void'(load(lines[1 + (i / 2) % 15] + 64'(16 + 8 * (i % 2)), SIZE_8, 0, i % 2, issue + longint'(i / 2)));
    l2.external_claim(line_of(va_at(52, 512)), issue + 300);
    while (!core.status[store_index].retired && errors == 0)
      step();
    retired = core.status[store_index].retire_cycle;
    while (!rob_sq_empty && errors == 0) begin
      step();
      if (cycle > retired + 64) begin
        fail("a retired store to an E line did not drain within 64 cycles under load traffic");
        break;
      end
    end
    note($sformatf("bank_conflicts: rob_sq_empty %0d cycles after the store retired", cycle - retired));
    wait_quiet("spin loop", 30000);

    // A drain takes its banks from loads only once the head has waited 16 cycles, so until then every
    // pipe 0 hit on its tag bank goes through and no pipe sees a replay slot.
    note("bank_conflicts: hits on the drain's banks, which the drain must leave alone for 16 cycles");
    for (int round = 0; round < 4; round++) begin
      operation_t op;
      longint first_replay;
      issue = cycle + 30;
      op = new_store(lines[round] + 64'(16 + 8 * (round % 2)), SIZE_8, random_data());
      op.issue_at = issue;
      store_index = core.push(op);
      for (int i = 0; i < 60; i++)
        void'(load(lines[4 + (i + round) % 12] + 64'(16 + 8 * (i % 2)), SIZE_8, 0, 0, issue - 10 + longint'(i)));
      while (!core.status[store_index].retired && errors == 0)
        step();
      retired = core.status[store_index].retire_cycle;
      first_replay = -1;
      while (!rob_sq_empty && errors == 0) begin
        if (first_replay < 0 && (!ld0_ready || !ld1_ready))
          first_replay = cycle;
        step();
      end
      if (first_replay >= 0 && first_replay < retired + 16)
        fail($sformatf("a load lost its bank to a drain %0d cycles after the store retired", first_replay - retired));
      wait_quiet("drain against pipe 0 hits");
    end

    drain_under_invalidation_stream();
    flushed_loads_under_stream();
    replay_under_row_rmw_stream();
    woken_loads_under_stream();
  endtask

  // faults and DTLB misses

  function automatic int access_op(bit is_store, logic [63:0] va, logic [2:0] size, int variant);
    operation_t op;
    op = is_store ? new_store(va, size, random_data(), 1) : new_load(va, size, 1);
    case (variant)
      0: begin
        op.cap_tag = 0;
        op.cap_sealed = 1;
        op.cap_perms = '0;
      end
      1: begin
        op.cap_sealed = 1;
        op.cap_perms = '0;
        op.cap_base = va + 64'd1;
      end
      2: begin
        op.cap_perms[is_store ? PERM_STORE : PERM_LOAD] = 0;
        op.cap_base = va + 64'd1;
      end
      3: op.cap_base = va + 64'd1;
      4: op.cap_top = {1'b0, va} + 65'(access_bytes(size)) - 65'd1;
      5: begin
        op.cap_base = va;
        op.cap_top = {1'b0, va} + 65'(access_bytes(size));
      end
      6: op.cap_top = {1'b0, va};
      default: ;
    endcase
    return core.push(op);
  endfunction

  // A load or store that misses in the DTLB keeps its virtual page in its queue entry, so use every entry,
  // with a page and its complement so that every page bit is written as 0 and as 1.
  task automatic dtlb_miss_every_entry();
    logic [51:0] pages[2];
    logic [51:0] page;

    pages[0] = VPN_BASE + 52'(PAGES + 9);
    pages[1] = ~pages[0];
    foreach (pages[k])
      map_page(pages[k], default_ppn(pages[k]), 12);
    note("faults: loads that miss in the DTLB in every load queue entry, from both pipes");
    for (int round = 0; round < 16; round++) begin
      int first;
      longint issue;
      page = pages[round / 8];
      dtlb.evict(page, 12);
      first = int'(core.lq_tail[LQ_PTR_W-2:0]);
      issue = cycle + 8;
      for (int i = 0; i < 8; i++) begin
        operation_t op;
        op = new_load({page, 12'(256 * (i % 4) + 64 * (round % 8) + 8 * (i / 4))}, SIZE_8, i % 2);
        op.port = (first + i + round / 4) % 2;
        op.issue_at = issue + longint'(i / 2);
        void'(core.push(op));
      end
      wait_done("load DTLB misses");
    end

    // 16-byte stores whose tag is written only with permission bit 3
    note("faults: 16-byte stores that miss in the DTLB at every store queue position");
    for (int i = 0; i < 2 * SQ_DEPTH; i++) begin
      operation_t op;
      logic [63:0] va;
      page = pages[i % 2];
      va = {page, 12'(2048 + 64 * (i % 16) + 16 * (i / 16))};
      dtlb.evict(page, 12);
      op = new_store(va, SIZE_16, random_data(), 1);
      op.cap_perms[PERM_STORE_CAP] = i % 3 != 0;
      void'(core.push(op));
      void'(load(va, SIZE_16));
      wait_quiet("store DTLB misses");
    end
  endtask

  function automatic logic [63:0] random_distance();
    return {$urandom(), $urandom()} >> ($urandom() % 64);
  endfunction

  // Random addresses and bounds over the whole address space carry through every adder stage. Bounds of
  // exactly the access's bytes also turn a wrong sum into a bounds fault or a lookup of the wrong page.
  task automatic random_addresses();
    note("faults: loads and stores at random addresses, with bounds at random distances on either side");
    for (int i = 0; i < 256; i++) begin
      logic [51:0] page;
      logic [11:0] low;
      logic [63:0] va;
      logic [64:0] end_byte;
      logic [63:0] distance;
      logic [2:0] size;
      operation_t op;
      page = {20'($urandom()), $urandom()};
      if (!page_mapped(page))
        map_page(page, default_ppn(page));
      size = 3'(i % 5);
      low = 12'($urandom()) & ~12'(access_bytes(size) - 1);
      va = {page, low};
      end_byte = {1'b0, va} + 65'(access_bytes(size));
      op = i % 2 ? new_store(va, size, random_data()) : new_load(va, size, 1);
      op.offset = 12'($urandom());
      op.base = va - {{52{op.offset[11]}}, op.offset};
      op.cap_base = va;
      op.cap_top = end_byte;
      distance = random_distance();
      case ((i / 2) % 4)
        1: begin
          op.cap_base = distance > va ? 64'd0 : va - distance;
          op.cap_top = end_byte + 65'(random_distance());
          if (op.cap_top > TOP_OF_MEMORY)
            op.cap_top = TOP_OF_MEMORY;
        end
        2: op.cap_base = distance >= ~va ? '1 : va + 64'd1 + distance;
        3: op.cap_top = 65'(distance) >= end_byte ? 65'd0 : end_byte - 65'd1 - 65'(distance);
        default: ;
      endcase
      void'(core.push(op));
    end
    wait_quiet("random addresses");
  endtask

  // The first access starts the walk of a fresh page, and the store looks the page up just before
  // that walk ends. No later wake comes for the page, so a store that loses this one hangs.
  task automatic lost_dtlb_wakeup();
    int walk;
    bit related [int];

    note("faults: lost_dtlb_wakeup, stores whose DTLB miss answer comes 3 cycles before to 1 cycle after their page's dtlb_wake");
    walk = 10;
    for (int trigger = 0; trigger < 2; trigger++)
      for (int distance = -3; distance <= 1; distance++) begin
        logic [51:0] page;
        longint issue;
        longint woken;
        int second;
        page = VPN_BASE + 52'(PAGES + 30 + 5 * trigger + distance + 3);
        map_page(page, default_ppn(page), walk);
        issue = cycle + 12;
        if (trigger == 0)
          void'(load({page, 12'h000}, SIZE_8, 0, int'(distance + 3) % 2, issue));
        else
          void'(store({page, 12'h000}, SIZE_8, random_data(), issue));
        second = store({page, 12'h100}, SIZE_8, random_data(), issue + longint'(walk + distance));
        expect_completion(second, 300, $sformatf("its DTLB retry, its lookup sent %0d cycles from the end of the walk", distance));
        woken = wake_after(second);
        if (core.status[second].missed) begin
          related[int'(core.status[second].miss_answer - woken)] = 1;
          note($sformatf("faults: store %0d, miss answer in cycle %0d, wake in cycle %0d, reported in cycle %0d",
                         second, core.status[second].miss_answer, woken, core.status[second].complete_cycle));
        end
        void'(load({page, 12'h100}, SIZE_8));
        wait_quiet("lost DTLB wake-up");
      end
    if (!related.exists(0) || !related.exists(-1))
      fail("lost_dtlb_wakeup placed no store miss answer in the cycle of the wake or in the cycle before");
  endtask

  task automatic test_faults();
    logic [63:0] va;
    logic [51:0] load_fault_page;
    logic [51:0] store_fault_page;
    logic [51:0] top_page;

    load_fault_page = VPN_BASE + 52'(PAGES);
    store_fault_page = VPN_BASE + 52'(PAGES + 1);
    top_page = '1;
    map_page(load_fault_page, default_ppn(load_fault_page), 0, 1, 0);
    map_page(store_fault_page, default_ppn(store_fault_page), 0, 0, 1);
    map_page(top_page, default_ppn(top_page));
    map_page('0, default_ppn('0));

    note("faults: capability faults of loads and stores, in priority order");
    for (int is_store = 0; is_store < 2; is_store++) begin
      for (int variant = 0; variant < 8; variant++)
        void'(access_op(is_store, va_at(53, 256 + 16 * variant + 8), SIZE_8, variant));
      for (int variant = 3; variant < 7; variant++)
        void'(access_op(is_store, va_at(53, 512 + 16 * variant), SIZE_16, variant));
      wait_done("capability faults");
    end

    note("faults: misaligned and reserved sizes");
    for (int is_store = 0; is_store < 2; is_store++) begin
      for (int size = 1; size <= 4; size++)
        void'(access_op(is_store, va_at(53, 1024 + 64 * size + 17 - (1 << size)), 3'(size), 7));
      void'(access_op(is_store, va_at(53, 1024 + 15), SIZE_2, 7));
      for (int size = 5; size <= 7; size++)
        void'(access_op(is_store, va_at(53, 1280 + 64 * size), 3'(size), 7));
      void'(access_op(is_store, va_at(53, 1536 + 12), SIZE_8, 3));
      wait_done("misaligned");
    end

    note("faults: translation faults, and faults that rank above them");
    for (int is_store = 0; is_store < 2; is_store++) begin
      logic [51:0] page;
      page = is_store ? store_fault_page : load_fault_page;
      void'(access_op(is_store, {page, 12'h100}, SIZE_8, 7));
      void'(access_op(is_store, {page, 12'h20C}, SIZE_8, 7));
      void'(access_op(is_store, {page, 12'h300}, SIZE_4, 3));
      void'(access_op(is_store, {is_store ? load_fault_page : store_fault_page, 12'h400}, SIZE_8, 7));
      wait_done("translation faults");
    end

    note("faults: bounds at the top of the address space and an address that wraps");
    for (int is_store = 0; is_store < 2; is_store++) begin
      operation_t op;
      va = {top_page, 12'hFF0};
      op = is_store ? new_store(va, SIZE_16, random_data()) : new_load(va, SIZE_16);
      void'(core.push(op));
      op.cap_top = TOP_OF_MEMORY - 65'd1;
      void'(core.push(op));
      op = is_store ? new_store(64'h8, SIZE_8, random_data()) : new_load(64'h8, SIZE_8);
      op.base = 64'hFFFF_FFFF_FFFF_FFF8;
      op.offset = 12'h010;
      void'(core.push(op));
      op.cap_base = 64'h10;
      void'(core.push(op));
      wait_done("top of memory");
    end
    wait_quiet("capability faults");

    note("faults: a store to an untranslated page, woken 20 cycles later");
    begin
      logic [51:0] page;
      int store_index;
      page = VPN_BASE + 52'(PAGES + 2);
      map_page(page, default_ppn(page), 20);
      store_index = store({page, 12'h040}, SIZE_8, random_data());
      void'(load({page, 12'h044}, SIZE_4));
      wait_quiet("store DTLB miss");
      if (core.status[store_index].complete_cycle < core.status[store_index].issue_cycle + 20)
        fail("a store to an untranslated page completed before its walk ended");
      void'(load({page, 12'h040}, SIZE_8));
      page = VPN_BASE + 52'(PAGES + 3);
      map_page(page, default_ppn(page), 20);
      void'(load({page, 12'h080}, SIZE_8));
      void'(load({page, 12'h0C0}, SIZE_16));
      wait_quiet("load DTLB miss");
    end

    dtlb_miss_every_entry();
    random_addresses();
    lost_dtlb_wakeup();

    // The 50-cycle bound holds for a load that hits in the cache, so both lines are brought in first.
    note("faults: a walk ending from -2 to +2 cycles around a second miss to the same page");
    for (int distance = -2; distance <= 2; distance++) begin
      logic [51:0] page;
      logic [63:0] warm_lines[$];
      longint issue;
      int first;
      int second;
      int walk;
      longint woken;
      walk = 12;
      page = VPN_BASE + 52'(PAGES + 6 + distance);
      map_page(page, default_ppn(page));
      warm_lines.delete();
      warm_lines.push_back({page, 12'h000});
      warm_lines.push_back({page, 12'h100});
      warm(warm_lines);
      dtlb.evict(page, walk);
      issue = cycle + 12;
      first = load({page, 12'h000}, SIZE_8, 0, 0, issue);
      second = load({page, 12'h100}, SIZE_8, 0, 1, issue + longint'(walk + distance));
      if (distance > 0) begin
        while (cycle < issue + longint'(walk) + 2 && errors == 0)
          step();
        dtlb.evict(page, walk);
      end
      wait_done("walk race");
      if (core.status[first].issue_cycle != issue)
        note("walk race: the first load slipped its issue cycle");
      woken = -1;
      foreach (dtlb.wakes[i])
        if (woken < 0 && dtlb.wakes[i] >= core.status[second].miss_answer)
          woken = dtlb.wakes[i];
      if (core.status[second].missed && (woken < 0 || core.status[second].complete_cycle > woken + 50))
        fail($sformatf("a load that missed in cycle %0d returned in cycle %0d, after the wake in cycle %0d",
                       core.status[second].miss_answer, core.status[second].complete_cycle, woken));
      note($sformatf("faults: second miss %0d cycles after the wake, returned %0d cycles after the wake", distance,
                     core.status[second].complete_cycle - woken));
    end
    wait_quiet("walk race");
  endtask

  // random traffic over a small set of lines

  function automatic int random_access(logic [63:0] pool[$], bit is_store, longint issue_base);
    operation_t op;
    logic [63:0] va;
    logic [2:0] size;
    int granule;
    size = 3'($urandom() % 5);
    granule = is_store ? int'($urandom() % 3) : int'($urandom() % 4);
    va = pool[$urandom() % pool.size()] + 64'(16 * granule);
    va = va + 64'((($urandom() % 16) >> size) << size);
    if (is_store)
      op = new_store(va, size, random_data(), $urandom() % 2);
    else
      op = new_load(va, size, $urandom() % 2);
    if ($urandom() % 4 == 0)
      op.issue_at = issue_base + longint'($urandom() % 12);
    if (is_store && $urandom() % 3 == 0)
      op.data_delay = int'($urandom() % 8) - 2;
    if (!is_store && $urandom() % 5 == 0)
      op.port = int'($urandom() % 2);
    if (size == SIZE_16 && $urandom() % 2 == 0)
      op.cap_perms = 4'b1011;
    return core.push(op);
  endfunction

  task automatic random_traffic(logic [63:0] pool[$], int count, int wrong_path_percent);
    for (int i = 0; i < count; i++) begin
      int choice;
      choice = int'($urandom() % 100);
      if (choice < wrong_path_percent) begin
        int size;
        size = 1 + int'($urandom() % 4);
        for (int k = 0; k < size; k++) begin
          int index;
          index = random_access(pool, $urandom() % 2, cycle);
          core.program_ops[index].wrong_path = 1;
          core.program_ops[index].flush_delay = 2 + int'($urandom() % 14);
        end
        void'(random_access(pool, 0, cycle));
      end else
        void'(random_access(pool, choice % 3 == 0, cycle));
      if (i % 40 == 39)
        step(24);
    end
  endtask

  task automatic test_flush();
    logic [63:0] pool[$];
    for (int i = 0; i < 16; i++)
      pool.push_back(va_at(54 + i % 2, 64 * (i / 2)));
    warm(pool);
    note("flush: wrong-path loads and stores removed in mid-traffic");
    random_traffic(pool, 500, 15);
    wait_quiet("wrong paths");
    note("flush: a flush right behind stores waiting for their data");
    for (int i = 0; i < 8; i++) begin
      operation_t op;
      int index;
      op = new_store(pool[i] + 64'(16), SIZE_8, random_data());
      op.data_delay = 12;
      void'(core.push(op));
      index = load(pool[i] + 64'(16), SIZE_8);
      core.program_ops[index].wrong_path = 1;
      core.program_ops[index].flush_delay = 3 + i;
      void'(load(pool[i] + 64'(16), SIZE_4));
    end
    wait_quiet("flush behind stores");
  endtask

  task automatic test_random();
    logic [63:0] pool[$];
    for (int page = 0; page < 8; page++)
      for (int line = 0; line < 3; line++)
        pool.push_back(va_at(58 + page, 64 * (5 + line)));
    for (int page = 0; page < 4; page++) begin
      logic [51:0] vpn;
      vpn = VPN_BASE + 52'(PAGES + 10 + page);
      map_page(vpn, default_ppn(vpn), 6 + 8 * page);
      pool.push_back({vpn, 12'h140});
    end
    l2.fill_latency = 4 + int'($urandom() % 16);
    l2.beat_gap_max = int'($urandom() % 4);
    l2.req_credit_delay = 1 + int'($urandom() % 4);
    l2.wb_credit_delay = 1 + int'($urandom() % 4);
    l2.fills_out_of_order = 1;
    note($sformatf("random: fill latency %0d, beat gaps up to %0d", l2.fill_latency, l2.beat_gap_max));
    fork
      random_traffic(pool, 1500, 6);
      begin
        for (int i = 0; i < 40 && errors == 0; i++) begin
          logic [63:0] va;
          step(30 + int'($urandom() % 40));
          va = pool[$urandom() % pool.size()];
          case ($urandom() % 4)
            0: l2.external_claim(line_of(va));
            1: l2.external_read(line_of(va));
            2: dtlb.evict(va[63:12], 4 + int'($urandom() % 20));
            default: l2.external_store(translate(va) + 48'd48, 1 << ($urandom() % 5), random_data(), 0);
          endcase
          if (i % 8 == 0)
            l2.gets_grant = $urandom() % 3 == 0 ? STATE_S : STATE_E;
        end
      end
      begin
        for (int i = 0; i < 12 && errors == 0; i++) begin
          ring.set_control({1'b1, 2'($urandom())});
          repeat (8 + $urandom() % 16) @(posedge ring_clk);
        end
        ring.set_control(3'b111);
      end
    join
    wait_quiet("random traffic", 40000);
  endtask

  // register ring

  task automatic ring_reset(int ring_cycles);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (ring_cycles) @(negedge ring_clk);
    ring_rst_n = 1;
  endtask

  task automatic stream_reads(int count);
    for (int i = 0; i < count; i++)
      void'(ring.send(0, i % 2 == 0 ? ring.address(4'((i / 2) % 6)) : {~ring_node_id, 4'(i % 5)}, 32'(i)));
  endtask

  // Send reads and writes to every offset of one block, which must all pass with ack 0 and their data.
  task automatic expect_unanswered(logic [3:0] node, int first_offset, string why);
    int ids[$];
    logic [31:0] sent[$];
    bit ack;
    logic [31:0] data;
    for (int offset = first_offset; offset < 16; offset++)
      for (int write = 0; write < 2; write++) begin
        sent.push_back({4'(write), node, 4'(offset), 20'h5A0F0});
        ids.push_back(ring.send(write, {node, 4'(offset)}, sent[sent.size() - 1]));
      end
    foreach (ids[i]) begin
      ring.wait_response(ids[i], ack, data);
      if (ack || data != sent[i])
        fail($sformatf("ring packet to %h (%s) came back with ack %0d data %h, expected ack 0 data %h",
                       {node, 4'(first_offset + i / 2)}, why, ack, data, sent[i]));
    end
  endtask

  task automatic check_registers(string when);
    logic [31:0] value;
    ring.read_register(RING_CTRL, value);
    ring.read_register(RING_SNAPSHOT, value);
    for (int control_value = 0; control_value < 8; control_value++) begin
      ring.write_register(RING_CTRL, 32'hFFFF_FFF8 | 32'(control_value));
      ring.read_register(RING_CTRL, value);
    end
    ring.write_register(RING_CTRL, 32'h7);
    check_counters(when);
  endtask

  // The node number may change only while the ring reset is held.
  task automatic renumber(logic [3:0] node);
    logic [3:0] old;
    old = ring_node_id;
    note($sformatf("ring: node number %h becomes %h during a ring reset", old, node));
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (2) @(negedge ring_clk);
    ring_node_id = node;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (4) @(posedge ring_clk);
    expect_unanswered(old, 0, $sformatf("old node number %h", old));
    check_registers($sformatf("node %h", node));
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [63:0] pool[$];

    note($sformatf("ring: every register of node %h", ring_node_id));
    check_registers("first snapshot");
    for (int offset = RING_SQ_FULL; offset <= RING_ORDER_CLEARS; offset++)
      ring.write_register(4'(offset), 32'hA5A5_0000 | 32'(offset));
    ring.write_register(RING_SNAPSHOT, 32'h0);
    ring.write_register(RING_SNAPSHOT, 32'hFFFF_FFFF);
    check_counters("after writes to read-only registers");

    note("ring: packets for other node numbers, for offsets 0x6 to 0xF, and packets already answered pass unchanged");
    for (int node = 0; node < 16; node++)
      if (4'(node) != ring_node_id)
        expect_unanswered(4'(node), 0, "another node number");
    expect_unanswered(ring_node_id, 6, "an unused offset");
    begin
      int ids[$];
      bit ack;
      logic [31:0] data;
      ids.push_back(ring.send(0, ring.address(RING_CTRL), 32'h5555_0000, 1));
      ids.push_back(ring.send(1, ring.address(RING_SNAPSHOT), 32'h6666_0000, 1));
      ids.push_back(ring.send(0, ring.address(RING_ORDER_CLEARS), 32'h7777_0000, 1));
      foreach (ids[i])
        ring.wait_response(ids[i], ack, data);
    end
    ring.read_register(RING_CTRL, value);

    // 0x4 and 0xB differ in every bit, as do 0x0 and 0xF.
    renumber(4'hB);
    renumber(4'h0);
    renumber(4'hF);
    renumber(4'h4);

    note("ring: enables changed in mid-traffic");
    for (int i = 0; i < 16; i++)
      pool.push_back(va_at(56 + i % 2, 64 * (i / 2)));
    fork
      random_traffic(pool, 500, 0);
      begin
        for (int i = 0; i < 16 && errors == 0; i++) begin
          ring.set_control({1'b1, 2'(i)});
          repeat (4 + i % 5) @(posedge ring_clk);
        end
        ring.set_control(3'b111);
      end
    join
    wait_quiet("enables in mid-traffic");
    check_counters("after traffic");

    note("ring: counters stand still with the counter enable off");
    ring.set_control(3'b011);
    begin
      longint issue;
      operation_t op;
      issue = cycle + 16;
      op = new_store(va_at(57, 1024), SIZE_8, random_data());
      op.issue_at = issue + 20;
      void'(core.push(op));
      void'(load(va_at(57, 1024), SIZE_8, 0, -1, issue));
      wait_quiet("counter enable off");
    end
    ring.set_control(3'b111);
    check_counters("counter enable off");

    note("ring: ring reset while streaming reads to this node and the next");
    stream_reads(80);
    repeat (12) @(posedge ring_clk);
    ring_reset(5);
    while (ring.to_send.size() > 0)
      @(posedge ring_clk);
    repeat (4) @(posedge ring_clk);
    ring.read_register(RING_CTRL, value);
    ring.read_register(RING_SNAPSHOT, value);
    check_counters("after the ring reset");
  endtask

  // scan mode, which holds both synchronized resets inactive

  // Switch the trees while clk, ring_clk and scan_clk are all low, so that no tree sees a false edge.
  task automatic enter_scan_mode();
    @(negedge ring_clk);
    scan_clock_on = 1;
    @(negedge clk);
    scan_mode = 1;
    ring.reset_held = 1;
  endtask

  task automatic leave_scan_mode();
    @(negedge ring_clk);
    @(negedge clk);
    scan_mode = 0;
    scan_clock_on = 0;
    scan_clk = 0;
    ring.reset_held = 0;
  endtask

  // The scan enable stays 0, because shifting would leave every flop of a netlist arbitrary.
  task automatic scan_reset_hold(logic [63:0] pool[$]);
    logic [31:0] value;
    bit readies;

    note("resets: both resets pulsed in scan mode, which must reset nothing");
    ring.write_register(RING_CTRL, 32'h5);
    repeat (4) @(posedge ring_clk);
    wait_quiet("before scan mode");
    enter_scan_mode();
    repeat (4) @(posedge ring_clk);
    ring.read_register(RING_CTRL, value);

    // pulse both resets for six scan_clk cycles
    @(negedge ring_clk);
    rst_n = 0;
    ring_rst_n = 0;
    repeat (6) @(negedge ring_clk);
    rst_n = 1;
    ring_rst_n = 1;
    repeat (8) @(posedge ring_clk);
    ring.read_register(RING_CTRL, value);
    @(negedge clk);
    readies = ld0_ready && ld1_ready && st_ready && sd_ready && rob_lq_ready && rob_sq_ready && rob_sq_empty;
    if (!readies)
      fail("a ready output fell after both resets pulsed in scan mode");

    // leave scan mode through a reset of both domains, with the functional clocks running
    note("resets: leaving scan mode through both resets");
    @(negedge ring_clk);
    rst_n = 0;
    ring_rst_n = 0;
    leave_scan_mode();
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    while (!init_done && errors == 0)
      step();
    ring.read_register(RING_CTRL, value);
    random_traffic(pool, 80, 0);
    wait_quiet("after scan mode");
  endtask

  // The L2 shares rst_n, so both ends of every channel restart together and no message from before
  // the reset is answered after it.
  task automatic l2_reset_mid_traffic(logic [63:0] pool[$]);
    int old_pages[4] = '{62, 64, 66, 68};
    int new_pages[4] = '{54, 56, 58, 70};

    note("resets: l2_reset_mid_traffic, a core reset in each cycle of misses, evictions and invalidations");
    l2.fill_latency = 16;
    l2.beat_gap_max = 1;
    l2.wb_credit_delay = 3;
    for (int distance = 0; distance < 24; distance++) begin
      logic [63:0] old_lines[$];
      longint issue;
      int offset;
      offset = 64 * distance;
      old_lines.delete();
      foreach (old_pages[way])
        old_lines.push_back(va_at(old_pages[way], offset));
      warm(old_lines);
      foreach (old_lines[i])
        void'(store(old_lines[i] + 64'(16 * (i % 4)), SIZE_8, random_data()));
      wait_quiet("dirty set before the reset");
      issue = cycle + 8;
      foreach (new_pages[way])
        void'(load(va_at(new_pages[way], offset), SIZE_8, 0, way % 2, issue + longint'(way / 2)));
      for (int i = 0; i < 4; i++)
        void'(load(va_at(71, 128 * i + 64 * (distance % 2)), SIZE_8, 0, -1, issue + 2));
      l2.external_claim(line_of(pool[distance % pool.size()]), issue + 4);
      while (cycle < issue + longint'(distance) && errors == 0)
        step();
      rst_n = 0;
      step(4);
      rst_n = 1;
      while (!init_done && errors == 0)
        step();
      for (int i = 0; i < 8; i++)
        void'(load(va_at(new_pages[i % 4], offset + 16 * (i / 4)), SIZE_8));
      wait_quiet("after a reset in mid-traffic");
    end
    l2.fill_latency = 8;
    l2.beat_gap_max = 0;
    l2.wb_credit_delay = 1;
  endtask

  // The synchronized reset acts at the third edge after rst_n falls, and each round moves that edge one
  // cycle further along a stream of stores issued in back-to-back cycles, each with its data one cycle
  // later. Every store pipe stage and the store data write thus hold a store of the stream when the
  // reset acts in some round, and the last rounds meet the first stores in each step of their drain.
  // The last store lacks the store permission, because a store held through the reset from ST3 on
  // reports only if its fault came from the address unit.
  task automatic store_reset_mid_stream(logic [63:0] pool[$]);
    localparam int STORES = 8;
    localparam int ROUNDS = STORES + 10;
    logic [63:0] lines[$];

    note("resets: store_reset_mid_stream, a core reset in each cycle of a back-to-back store stream");
    lines = '{pool[4], pool[5]};
    for (int offset = 0; offset < ROUNDS && errors == 0; offset++) begin
      int stores[$];
      longint issue;

      warm(lines);
      issue = cycle + 8;
      for (int i = 0; i < STORES; i++) begin
        operation_t op;
        op = new_store(lines[i % 2] + 64'(16 * (i / 2)), SIZE_8, random_data());
        op.issue_at = issue + longint'(i);
        op.data_at = issue + longint'(i) + 1;
        if (i == STORES - 1)
          op.cap_perms[PERM_STORE] = 0;
        stores.push_back(core.push(op));
      end

      // drop rst_n so that the reset acts at edge issue + offset + 1
      while (cycle < issue + longint'(offset) - 2 && errors == 0)
        step();
      note($sformatf("resets: offset %0d, the reset acts %0d cycles after the first store issues", offset, offset + 1));
      rst_n = 0;
      step(2);

      // check the issue cycles up to the last edge before the reset acts
      foreach (stores[i])
        if (issue + longint'(i) <= cycle && core.status[stores[i]].issue_cycle != issue + longint'(i))
          fail($sformatf("bench error: store %0d of the stream was not issued in cycle %0d", i, issue + longint'(i)));
      step(2);
      rst_n = 1;

      // read every granule back in the first cycles the readies allow
      foreach (stores[i])
        void'(load(lines[i % 2] + 64'(16 * (i / 2)), SIZE_8));
      while (!init_done && errors == 0)
        step();
      wait_quiet("after a reset in a store stream");
    end
  endtask

  // a reset of each domain alone in mid-traffic

  task automatic test_resets();
    logic [63:0] pool[$];
    logic [31:0] value;
    logic [31:0] held_counts [4];

    for (int i = 0; i < 16; i++)
      pool.push_back(va_at(60 + i % 2, 64 * (i / 2)));
    warm(pool);
    check_counters("before the core reset");
    held_counts = last_counts;

    note("resets: core reset in mid-traffic, with ring reads during it");
    random_traffic(pool, 120, 5);
    step(30);
    @(negedge clk);
    rst_n = 0;
    step(4);
    for (int i = 0; i < 4; i++) begin
      ring.read_register(RING_SQ_FULL + 4'(i), value);
      if (value != held_counts[i])
        fail($sformatf("counter %0d reads %0d during the core reset, but the last snapshot held %0d", i, value, held_counts[i]));
    end
    ring.read_register(RING_CTRL, value);
    @(negedge clk);
    rst_n = 1;
    void'(ring.send(0, ring.address(RING_CTRL), 32'h0));
    while (!init_done && errors == 0)
      step();
    note("resets: traffic resumes in the first cycle the readies allow");
    random_traffic(pool, 80, 0);
    wait_quiet("after the core reset");
    check_counters("after the core reset");

    note("resets: ring reset in mid-traffic, with a read in the first cycle after it");
    ring.set_control(3'b100);
    fork
      random_traffic(pool, 300, 5);
      begin
        stream_reads(40);
        repeat (10) @(posedge ring_clk);
        ring_reset(6);
        repeat (4) @(posedge ring_clk);
      end
    join
    ring.read_register(RING_CTRL, value);
    wait_quiet("after the ring reset");
    ring.read_register(RING_SNAPSHOT, value);
    check_counters("after the ring reset");

    l2_reset_mid_traffic(pool);
    store_reset_mid_stream(pool);
    scan_reset_hold(pool);
    check_counters("after scan mode");
  endtask

  function automatic void split_names(string list, ref string names[$]);
    int first;
    first = 0;
    names.delete();
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "forwarding": test_forwarding();
      "store_load_race": test_store_load_race();
      "miss_refill": test_miss_refill();
      "invalidation": test_invalidation();
      "invalidation_bound": test_invalidation_bound();
      "invalidation_storm": test_invalidation_storm();
      "invalidation_flood": test_invalidation_flood();
      "invalidation_credit_delay": test_invalidation_credit_delay();
      "mshr_progress": test_mshr_progress();
      "reservation_release": test_reservation_release();
      "reservation_order": test_reservation_order();
      "bank_conflicts": test_bank_conflicts();
      "faults": test_faults();
      "flush": test_flush();
      "ring": test_ring();
      "resets": test_resets();
      "random": test_random();
      "replacement": test_replacement();
      default: fail({"unknown test ", name});
    endcase
  endtask

  initial begin
    core_active = 0;
    init_done = 0;
    reset_acted = 0;
    low_edges = 0;
    release_edge = 0;
    first_error = 0;
    test_start = 0;
    counters_exact = 0;
    expected_blocked = 0;
    expected_false = 0;
    rst_n = 0;
    ring_rst_n = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("trace");
    void'($urandom(seed));
    map_pages(VPN_BASE, PAGES);

    // tie the node number before the ring reset ends, a different one for each random seed
    ring_node_id = test_name == "random" ? 4'(7 * seed) : 4'h4;
    note($sformatf("test %s, seed %0d, clk period %0.4f ns, ring node %h", test_name, seed, period_ns, ring_node_id));

    // hold both resets for more than four cycles of each clock
    #50;
    ring_rst_n = 1;
    step(3);
    rst_n = 1;
    while (!init_done)
      step();

    // run the tests of a comma-separated list in turn, each with its own end checks and cycle limit
    split_names(test_name, test_names);
    foreach (test_names[i]) begin
      if (errors > 0)
        break;
      if (i > 0) begin
        test_start = cycle;
        note($sformatf("test %s", test_names[i]));
      end
      run_test(test_names[i]);
      if (errors == 0)
        finish_checks();
    end
    verdict();
  end

endmodule
