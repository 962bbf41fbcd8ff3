// Scheduler, store data and reorder buffer
module lsu_tb_core
  import lsu_pkg::*;
  import lsu_ref_model::*;
(
  input  logic                clk,
  input  logic                active,
  input  logic                init_done,

  output logic                ld0_valid,
  output logic [63:0]         ld0_base,
  output logic [11:0]         ld0_offset,
  output logic [2:0]          ld0_size,
  output logic                ld0_signed,
  output logic [63:0]         ld0_cap_base,
  output logic [64:0]         ld0_cap_top,
  output logic [3:0]          ld0_cap_perms,
  output logic                ld0_cap_tag,
  output logic                ld0_cap_sealed,
  output logic [LQ_PTR_W-1:0] ld0_lq_index,
  output logic [SQ_PTR_W-1:0] ld0_sq_index,
  input  logic                ld0_ready,

  output logic                ld1_valid,
  output logic [63:0]         ld1_base,
  output logic [11:0]         ld1_offset,
  output logic [2:0]          ld1_size,
  output logic                ld1_signed,
  output logic [63:0]         ld1_cap_base,
  output logic [64:0]         ld1_cap_top,
  output logic [3:0]          ld1_cap_perms,
  output logic                ld1_cap_tag,
  output logic                ld1_cap_sealed,
  output logic [LQ_PTR_W-1:0] ld1_lq_index,
  output logic [SQ_PTR_W-1:0] ld1_sq_index,
  input  logic                ld1_ready,

  output logic                st_valid,
  output logic [63:0]         st_base,
  output logic [11:0]         st_offset,
  output logic [2:0]          st_size,
  output logic [63:0]         st_cap_base,
  output logic [64:0]         st_cap_top,
  output logic [3:0]          st_cap_perms,
  output logic                st_cap_tag,
  output logic                st_cap_sealed,
  output logic [SQ_PTR_W-1:0] st_sq_index,
  output logic [LQ_PTR_W-1:0] st_lq_index,
  input  logic                st_ready,

  output logic                sd_valid,
  output logic [SQ_PTR_W-1:0] sd_sq_index,
  output logic [127:0]        sd_data,
  output logic                sd_tag,
  input  logic                sd_ready,

  input  logic                ldres0_valid,
  input  logic [LQ_PTR_W-1:0] ldres0_lq_index,
  input  logic [127:0]        ldres0_data,
  input  logic                ldres0_tag,
  input  logic [3:0]          ldres0_fault,
  input  logic                ldres1_valid,
  input  logic [LQ_PTR_W-1:0] ldres1_lq_index,
  input  logic [127:0]        ldres1_data,
  input  logic                ldres1_tag,
  input  logic [3:0]          ldres1_fault,

  input  logic                stres_valid,
  input  logic [SQ_PTR_W-1:0] stres_sq_index,
  input  logic [3:0]          stres_fault,

  output logic [1:0]          rob_lq_alloc,
  output logic [1:0]          rob_sq_alloc,
  input  logic                rob_lq_ready,
  input  logic                rob_sq_ready,
  output logic [1:0]          rob_lq_retire,
  output logic [1:0]          rob_sq_retire,
  output logic                rob_flush_valid,
  output logic [LQ_PTR_W-1:0] rob_flush_lq_index,
  output logic [SQ_PTR_W-1:0] rob_flush_sq_index,
  input  logic                rob_violation_valid,
  input  logic [LQ_PTR_W-1:0] rob_violation_lq_index,
  input  logic                rob_sq_empty
);

  localparam int DTLB_NONE = 0;
  localparam int DTLB_HIT = 1;
  localparam int DTLB_FAULT = 2;
  localparam int DTLB_MISS = 3;
  localparam int HISTORY = 16;

  typedef struct {
    bit allocated;
    bit skipped;
    bit issued;
    bit data_sent;
    bit completed;
    bit retired;
    longint alloc_cycle;
    longint issue_cycle;
    longint data_cycle;
    longint complete_cycle;
    longint retire_cycle;
    int issue_port;
    logic [LQ_PTR_W-1:0] lq_ptr;
    logic [SQ_PTR_W-1:0] sq_ptr;
    logic [LQ_PTR_W-1:0] lq_tail;
    logic [SQ_PTR_W-1:0] sq_tail;
    logic [127:0] result;
    bit result_tag;
    logic [3:0] fault;
    int result_port;
    int dtlb;
    longint miss_cycle;
    longint lookup_cycle;
    int executions;
    int violations;
    longint first_violation;
    bit missed;
    longint miss_answer;
    logic [47:0] pa;
    logic [63:0] va;
  } status_t;

  typedef struct {
    int op;
    logic [LINE_W-1:0] line;
    longint cycle;
  } suspect_t;

  operation_t program_ops[$];
  status_t status[$];
  int window[$];
  int next_dispatch;
  logic [LQ_PTR_W-1:0] lq_tail;
  logic [SQ_PTR_W-1:0] sq_tail;
  int lq_owner [LQ_DEPTH];
  int sq_owner [SQ_DEPTH];
  longint lq_released [LQ_DEPTH];
  longint lq_retired [LQ_DEPTH];
  longint sq_released [SQ_DEPTH];

  // knobs
  bit dispatch_hold;
  bit retire_hold;
  bit check_lq_ready;
  int completion_limit = 3000;

  // the transfers presented in the current cycle
  int drive_load [2];
  int drive_store;
  int drive_data;
  int drive_alloc[$];
  int drive_retire[$];
  bit drive_flush;
  int flush_from;
  int flush_resume;
  logic [LQ_PTR_W-1:0] flush_lq;
  logic [SQ_PTR_W-1:0] flush_sq;

  // flush wanted at the next cycle
  bit want_flush;
  int want_from;
  int want_resume;

  // recent history, by cycle modulo HISTORY
  int captured_load [2][HISTORY];
  bit load_ready_seen [2][HISTORY];
  int captured_store [HISTORY];
  logic [VPN_W-1:0] captured_store_vpn [HISTORY];
  bit store_ready_seen [HISTORY];
  bit store_translated [HISTORY];
  logic [VPN_W-1:0] store_translated_vpn [HISTORY];

  suspect_t suspects[$];
  logic [VPN_W-1:0] removed_pages[$];
  longint removed_cycles[$];
  longint violation_cycles[$];
  int violation_loads[$];
  int live_loads_before;
  int live_loads_now;
  int live_stores_before;
  int free_streak;
  longint last_retire;

  // counts for the figures and the report
  longint loads_returned;
  longint loads_retired;
  longint stores_retired;
  longint violations_seen;
  longint flushes;
  int max_hit_latency;
  int most_stores;
  longint window_results;
  bit window_open;

  initial begin
    reset_state();
    program_ops.delete();
    status.delete();
    next_dispatch = 0;
    dispatch_hold = 0;
    retire_hold = 0;
    check_lq_ready = 1;
    loads_returned = 0;
    loads_retired = 0;
    stores_retired = 0;
    violations_seen = 0;
    flushes = 0;
    max_hit_latency = 0;
    most_stores = 0;
    window_results = 0;
    window_open = 0;
    drive_idle();
  end

  function automatic void reset_state();
    window.delete();
    lq_tail = '0;
    sq_tail = '0;
    for (int i = 0; i < LQ_DEPTH; i++) begin
      lq_owner[i] = -1;
      lq_released[i] = -1;
      lq_retired[i] = -1;
    end
    for (int i = 0; i < SQ_DEPTH; i++) begin
      sq_owner[i] = -1;
      sq_released[i] = -1;
    end
    drive_load[0] = -1;
    drive_load[1] = -1;
    drive_store = -1;
    drive_data = -1;
    drive_alloc.delete();
    drive_retire.delete();
    drive_flush = 0;
    want_flush = 0;
    for (int h = 0; h < HISTORY; h++) begin
      captured_load[0][h] = -1;
      captured_load[1][h] = -1;
      load_ready_seen[0][h] = 0;
      load_ready_seen[1][h] = 0;
      captured_store[h] = -1;
      captured_store_vpn[h] = '0;
      store_ready_seen[h] = 0;
      store_translated[h] = 0;
      store_translated_vpn[h] = '0;
    end
    suspects.delete();
    removed_pages.delete();
    removed_cycles.delete();
    violation_cycles.delete();
    violation_loads.delete();
    live_loads_before = 0;
    live_loads_now = 0;
    live_stores_before = 0;
    free_streak = 0;
    last_retire = cycle;
  endfunction

  // A core reset drops every operation, and the unretired ones run again afterwards.
  function automatic void core_reset();
    foreach (window[i])
      forget(window[i]);
    reset_state();
    next_dispatch = 0;
    while (next_dispatch < program_ops.size() && (status[next_dispatch].retired || status[next_dispatch].skipped))
      next_dispatch++;
  endfunction

  // program building

  function automatic int push(operation_t op);
    status_t fresh;
    fresh = '{default: 0};
    fresh.issue_port = -1;
    fresh.result_port = -1;
    fresh.va = op_va(op);
    fresh.pa = translate(fresh.va);
    program_ops.push_back(op);
    status.push_back(fresh);
    return program_ops.size() - 1;
  endfunction

  function automatic bit finished();
    return next_dispatch >= program_ops.size() && window.size() == 0;
  endfunction

  function automatic bit all_returned();
    foreach (window[i])
      if (!status[window[i]].completed)
        return 0;
    return 1;
  endfunction

  // pointers

  function automatic logic [SQ_PTR_W-1:0] sq_next(logic [SQ_PTR_W-1:0] pointer);
    logic [SQ_PTR_W-2:0] index;
    index = pointer[SQ_PTR_W-2:0];
    if (int'(index) == SQ_DEPTH - 1)
      return {~pointer[SQ_PTR_W-1], {(SQ_PTR_W-1){1'b0}}};
    return {pointer[SQ_PTR_W-1], index + 1'b1};
  endfunction

  function automatic int lq_slot(logic [LQ_PTR_W-1:0] pointer);
    return int'(pointer[LQ_PTR_W-2:0]);
  endfunction

  function automatic int sq_slot(logic [SQ_PTR_W-1:0] pointer);
    return int'(pointer[SQ_PTR_W-2:0]);
  endfunction

  function automatic int load_at(logic [LQ_PTR_W-1:0] pointer);
    int owner;
    owner = lq_owner[lq_slot(pointer)];
    if (owner >= 0 && status[owner].lq_ptr == pointer)
      return owner;
    return -1;
  endfunction

  function automatic int store_at(logic [SQ_PTR_W-1:0] pointer);
    int owner;
    if (sq_slot(pointer) >= SQ_DEPTH)
      return -1;
    owner = sq_owner[sq_slot(pointer)];
    if (owner >= 0 && status[owner].sq_ptr == pointer)
      return owner;
    return -1;
  endfunction

  function automatic bit released_now_lq(logic [LQ_PTR_W-1:0] pointer);
    return lq_released[lq_slot(pointer)] == cycle;
  endfunction

  function automatic bit released_now_sq(logic [SQ_PTR_W-1:0] pointer);
    if (sq_slot(pointer) >= SQ_DEPTH)
      return 0;
    return sq_released[sq_slot(pointer)] == cycle;
  endfunction

  // return an operation to the undispatched state
  function automatic void forget(int op);
    if (status[op].issued && !status[op].completed) begin
      removed_pages.push_back(status[op].va[63:12]);
      removed_cycles.push_back(cycle);
    end
    if (!program_ops[op].is_store) begin
      if (lq_owner[lq_slot(status[op].lq_ptr)] == op) begin
        lq_owner[lq_slot(status[op].lq_ptr)] = -1;
        lq_released[lq_slot(status[op].lq_ptr)] = cycle;
      end
    end else if (sq_owner[sq_slot(status[op].sq_ptr)] == op) begin
      sq_owner[sq_slot(status[op].sq_ptr)] = -1;
      sq_released[sq_slot(status[op].sq_ptr)] = cycle;
    end
    status[op].allocated = 0;
    status[op].issued = 0;
    status[op].data_sent = 0;
    status[op].completed = 0;
    status[op].dtlb = DTLB_NONE;
  endfunction

  function automatic void request_flush(int from, int resume);
    if (want_flush && want_from <= from)
      return;
    want_flush = 1;
    want_from = from;
    want_resume = resume;
  endfunction

  function automatic bit overlaps(int store, int load);
    logic [15:0] store_mask;
    logic [15:0] load_mask;
    if (status[store].va[11:4] != status[load].va[11:4])
      return 0;
    store_mask = byte_mask(status[store].va[3:0], program_ops[store].size);
    load_mask = byte_mask(status[load].va[3:0], program_ops[load].size);
    if ((store_mask & load_mask) == '0)
      return 0;
    return status[store].pa[47:12] == status[load].pa[47:12] || status[load].missed || status[store].missed;
  endfunction

  // sampling at the rising edge

  function automatic void apply_retire(int op);
    string problem;
    logic [3:0] expected;
    if (window.size() == 0 || window[0] != op) begin
      fail("bench error: retirement out of order");
      return;
    end
    void'(window.pop_front());
    trace($sformatf("retire %0d", op));
    status[op].retired = 1;
    status[op].retire_cycle = cycle;
    last_retire = cycle;
    if (!program_ops[op].is_store) begin
      expected = fault_matches(program_ops[op], status[op].fault) ? status[op].fault : op_fault(program_ops[op]);
      problem = check_load(status[op].pa, program_ops[op].size, program_ops[op].sign,
                           program_ops[op].size == SIZE_16 && program_ops[op].cap_perms[PERM_LOAD_CAP],
                           expected, status[op].result, status[op].result_tag, status[op].fault,
                           status[op].issue_cycle, status[op].complete_cycle);
      if (problem != "")
        fail($sformatf("load %0d (va %h, pa %h, size %0d, issued %0d, returned %0d): %s", op, status[op].va,
                       status[op].pa, program_ops[op].size, status[op].issue_cycle, status[op].complete_cycle, problem));
      lq_owner[lq_slot(status[op].lq_ptr)] = -1;
      lq_released[lq_slot(status[op].lq_ptr)] = cycle;
      lq_retired[lq_slot(status[op].lq_ptr)] = cycle;
      loads_retired++;
    end else begin
      retire_store(status[op].pa, program_ops[op].size, program_ops[op].data,
                   program_ops[op].data_tag & program_ops[op].cap_perms[PERM_STORE_CAP]);
      sq_owner[sq_slot(status[op].sq_ptr)] = -1;
      stores_retired++;
    end
  endfunction

  function automatic void apply_flush();
    int kept[$];
    trace($sformatf("flush from %0d (lq %0d sq %0d), resume at %0d", flush_from, flush_lq, flush_sq, flush_resume));
    flushes++;
    foreach (window[i])
      if (window[i] >= flush_from)
        forget(window[i]);
      else
        kept.push_back(window[i]);
    window = kept;
    lq_tail = flush_lq;
    sq_tail = flush_sq;
    next_dispatch = flush_resume;
    for (int op = flush_from; op < flush_resume; op++)
      status[op].skipped = 1;
    while (next_dispatch < program_ops.size() && status[next_dispatch].skipped)
      next_dispatch++;
  endfunction

  function automatic void take_result(int port, logic [LQ_PTR_W-1:0] index, logic [127:0] data, bit tag, logic [3:0] fault);
    int op;
    longint latency;
    op = load_at(index);
    if (op < 0) begin
      if (!released_now_lq(index))
        fail($sformatf("ldres%0d names load queue entry %0d, which holds no load", port, index));
      return;
    end
    if (!status[op].issued) begin
      fail($sformatf("ldres%0d for load %0d (entry %0d) before it was issued", port, op, index));
      return;
    end
    if (status[op].completed) begin
      fail($sformatf("ldres%0d returns load %0d (entry %0d) a second time", port, op, index));
      return;
    end
    trace($sformatf("ldres%0d load %0d entry %0d data %h tag %0d fault %0d", port, op, index, data, tag, fault));
    status[op].completed = 1;
    status[op].complete_cycle = cycle;
    status[op].result = data;
    status[op].result_tag = tag;
    status[op].fault = fault;
    status[op].result_port = port;
    loads_returned++;
    if (window_open)
      window_results++;
    latency = cycle - status[op].issue_cycle;
    if (latency < 6)
      fail($sformatf("load %0d returned %0d cycles after its issue", op, latency));
    else if (latency == 6 && port != status[op].issue_port)
      fail($sformatf("load %0d returned without waiting on ldres%0d, but issued on pipe %0d", op, port, status[op].issue_port));
    if (!fault_matches(program_ops[op], fault))
      fail($sformatf("load %0d (va %h size %0d) returned fault %0d, expected %0d", op, status[op].va,
                     program_ops[op].size, fault, op_fault(program_ops[op])));
    if (fault != FAULT_NONE && latency != 6 && !status[op].missed)
      fail($sformatf("faulting load %0d returned %0d cycles after its issue", op, latency));
    if (program_ops[op].exact_latency) begin
      if (latency != 6)
        fail($sformatf("load %0d must hit or forward without waiting, but returned after %0d cycles", op, latency));
      if (latency > max_hit_latency)
        max_hit_latency = int'(latency);
    end
  endfunction

  function automatic void take_stres();
    int op;
    op = store_at(stres_sq_index);
    if (op < 0) begin
      if (!released_now_sq(stres_sq_index))
        fail($sformatf("stres names store queue entry %0d, which holds no unretired store", stres_sq_index));
      return;
    end
    if (!status[op].issued) begin
      fail($sformatf("stres for store %0d before its address was issued", op));
      return;
    end
    if (status[op].completed) begin
      fail($sformatf("stres for store %0d a second time", op));
      return;
    end
    trace($sformatf("stres store %0d entry %0d fault %0d", op, stres_sq_index, stres_fault));
    status[op].completed = 1;
    status[op].complete_cycle = cycle;
    status[op].fault = stres_fault;
    if (!fault_matches(program_ops[op], stres_fault))
      fail($sformatf("store %0d (va %h size %0d) reported fault %0d, expected %0d", op, status[op].va,
                     program_ops[op].size, stres_fault, op_fault(program_ops[op])));
    if (op_cap_fault(program_ops[op])) begin
      if (cycle != status[op].issue_cycle + 5)
        fail($sformatf("store %0d faulted in the address unit but reported %0d cycles after its issue", op,
                       cycle - status[op].issue_cycle));
    end else if (status[op].missed) begin
      if (!store_translated[int'((cycle - 3) % HISTORY)] || store_translated_vpn[int'((cycle - 3) % HISTORY)] != status[op].va[63:12])
        fail($sformatf("store %0d reported without a translating lookup of its page three cycles before", op));
    end else if (status[op].dtlb == DTLB_HIT || status[op].dtlb == DTLB_FAULT) begin
      if (cycle != status[op].lookup_cycle + 3)
        fail($sformatf("store %0d reported %0d cycles after its translating lookup", op, cycle - status[op].lookup_cycle));
    end else
      fail($sformatf("store %0d reported before a lookup that translated it", op));
    if (stres_fault != FAULT_NONE)
      request_flush(op, op + 1);
  endfunction

  // look for an invalidation, eviction or upgrade of a line
  function automatic bit line_event(logic [LINE_W-1:0] line, longint from, longint to);
    longint events[$];
    if (!lsu_tb.l2.line_events.exists(line))
      return 0;
    events = lsu_tb.l2.line_events[line];
    foreach (events[i])
      if (events[i] >= from && events[i] <= to)
        return 1;
    return 0;
  endfunction

  function automatic void take_violation(int store_now);
    int op;
    op = load_at(rob_violation_lq_index);
    trace($sformatf("rob_violation entry %0d load %0d, store %0d reports", rob_violation_lq_index, op, store_now));
    violations_seen++;
    if (control[2])
      order_clears++;
    if (op < 0) begin
      if (!released_now_lq(rob_violation_lq_index))
        fail($sformatf("rob_violation names load queue entry %0d, which holds no unretired load", rob_violation_lq_index));

      // A younger flagged load is not reported again, so flush from the oldest load still in the window.
      if (lq_retired[lq_slot(rob_violation_lq_index)] == cycle)
        foreach (window[i])
          if (!program_ops[window[i]].is_store) begin
            request_flush(window[i], window[i]);
            break;
          end
      return;
    end
    if (!status[op].completed) begin
      fail($sformatf("rob_violation names load %0d, which has not returned its result", op));
      return;
    end
    if (status[op].violations == 0)
      status[op].first_violation = cycle;
    status[op].violations++;
    violation_cycles.push_back(cycle);
    violation_loads.push_back(op);
    if (violation_cycles.size() > 64) begin
      void'(violation_cycles.pop_front());
      void'(violation_loads.pop_front());
    end
    if (!(store_now >= 0 && store_now < op && overlaps(store_now, op))) begin
      suspect_t suspect;
      suspect.op = op;
      suspect.line = status[op].pa[47:6];
      suspect.cycle = cycle;
      if (!line_event(suspect.line, cycle - 96, cycle))
        suspects.push_back(suspect);
    end
    request_flush(op, op);
  endfunction

  function automatic void note_lookup(int op, int answer);
    status[op].dtlb = answer;
    status[op].lookup_cycle = cycle;
    status[op].miss_cycle = cycle + 1;
    if (answer == DTLB_MISS) begin
      status[op].missed = 1;
      status[op].miss_answer = cycle + 1;
    end
  endfunction

  // Every load of the line that returned before the invalidation and is still unretired must be
  // reported, itself or an older load, no later than the first beat of the acknowledgement.
  function automatic void check_acknowledgements();
    while (lsu_tb.l2.acknowledgements.size() > 0) begin
      longint sent;
      logic [LINE_W-1:0] line;
      sent = lsu_tb.l2.acknowledgements.pop_front();
      line = lsu_tb.l2.acknowledged_lines.pop_front();
      foreach (window[i]) begin
        int op;
        bit covered;
        op = window[i];
        if (program_ops[op].is_store || !status[op].completed || status[op].complete_cycle > sent
            || status[op].pa[47:6] != line)
          continue;
        covered = want_flush && want_from <= op;
        foreach (violation_cycles[v])
          if (violation_cycles[v] >= sent && violation_loads[v] <= op)
            covered = 1;
        if (!covered)
          fail($sformatf("load %0d of line %h returned before the invalidation in cycle %0d, but no report came by its acknowledgement",
                         op, line, sent));
      end
    end
  endfunction

  // A load or store removed by a flush in the last few cycles may still send the lookup of its replay or retry.
  function automatic bit recently_removed(logic [VPN_W-1:0] page);
    while (removed_cycles.size() > 0 && removed_cycles[0] + 4 < cycle) begin
      void'(removed_cycles.pop_front());
      void'(removed_pages.pop_front());
    end
    foreach (removed_pages[i])
      if (removed_pages[i] == page)
        return 1;
    return 0;
  endfunction

  // a wake in a cycle from the miss answer to the one before this lookup
  function automatic bit woken(int op);
    foreach (lsu_tb.dtlb.wakes[i])
      if (lsu_tb.dtlb.wakes[i] >= status[op].miss_answer && lsu_tb.dtlb.wakes[i] < cycle)
        return 1;
    return 0;
  endfunction

  // lookups on the DTLB ports against the operations that should send them
  function automatic void check_lookups();
    int slot;
    slot = int'((cycle - 2) % HISTORY);
    store_translated[int'(cycle % HISTORY)] = lsu_tb.dtlb.seen_valid[2] && lsu_tb.dtlb.answer[2] != DTLB_MISS;
    store_translated_vpn[int'(cycle % HISTORY)] = lsu_tb.dtlb.seen_vpn[2];
    for (int port = 0; port < 2; port++) begin
      int op;
      op = captured_load[port][slot];
      if (op >= 0 && status[op].issued && status[op].issue_cycle == cycle - 2) begin
        if (lsu_tb.dtlb.seen_valid[port]) begin
          if (lsu_tb.dtlb.seen_vpn[port] != status[op].va[63:12])
            fail($sformatf("dtlb_req%0d looks up %h for load %0d of page %h", port, lsu_tb.dtlb.seen_vpn[port], op, status[op].va[63:12]));
          note_lookup(op, lsu_tb.dtlb.answer[port]);
        end else if (!op_cap_fault(program_ops[op]))
          fail($sformatf("no dtlb_req%0d two cycles after load %0d was issued", port, op));
      end else if (op >= 0) begin
        // The slot held a load that a flush has removed since, and its lookup may still go out.
      end else if (load_ready_seen[port][slot] && init_done) begin
        if (lsu_tb.dtlb.seen_valid[port] && cycle > 4)
          fail($sformatf("dtlb_req%0d in a cycle whose pipe slot was empty", port));
      end else if (lsu_tb.dtlb.seen_valid[port]) begin
        bit known;
        known = 0;
        // Loads that missed on one page replay in an order the bench cannot see, so the last pass
        // takes any waiting load that has missed on the page.
        for (int pass = 0; pass < 3 && !known; pass++)
          foreach (window[i]) begin
            int candidate;
            candidate = window[i];
            if (!program_ops[candidate].is_store && status[candidate].issued && !status[candidate].completed
                && (status[candidate].dtlb == DTLB_MISS || (pass == 2 && status[candidate].missed))
                && status[candidate].va[63:12] == lsu_tb.dtlb.seen_vpn[port]
                && (pass > 0 || woken(candidate))) begin
              known = 1;
              note_lookup(candidate, lsu_tb.dtlb.answer[port]);
              break;
            end
          end
        if (!known && !recently_removed(lsu_tb.dtlb.seen_vpn[port]))
          fail($sformatf("dtlb_req%0d for page %h in a replay slot, but no waiting load missed on it", port, lsu_tb.dtlb.seen_vpn[port]));
      end
    end

    begin
      int op;
      op = captured_store[slot];
      if (op >= 0 && status[op].issued && status[op].issue_cycle == cycle - 2) begin
        if (lsu_tb.dtlb.seen_valid[2]) begin
          if (lsu_tb.dtlb.seen_vpn[2] != status[op].va[63:12])
            fail($sformatf("dtlb_req2 looks up %h for store %0d of page %h", lsu_tb.dtlb.seen_vpn[2], op, status[op].va[63:12]));
          note_lookup(op, lsu_tb.dtlb.answer[2]);
        end else if (!op_cap_fault(program_ops[op]))
          fail($sformatf("no dtlb_req2 two cycles after store %0d was issued", op));
        else
          status[op].dtlb = DTLB_HIT;
      end else if (op >= 0) begin
        if (lsu_tb.dtlb.seen_valid[2] && captured_store_vpn[slot] != lsu_tb.dtlb.seen_vpn[2])
          fail($sformatf("dtlb_req2 looks up %h for a removed store of page %h", lsu_tb.dtlb.seen_vpn[2], captured_store_vpn[slot]));
      end else if (lsu_tb.dtlb.seen_valid[2]) begin
        int retry;
        retry = -1;

        // Stores that missed on one page retry in an order the bench cannot see, so the second pass
        // takes any waiting store that has missed on the page.
        for (int pass = 0; pass < 2 && retry < 0; pass++)
          foreach (window[i]) begin
            int candidate;
            candidate = window[i];
            if (program_ops[candidate].is_store && status[candidate].issued && !status[candidate].completed
                && (pass == 0 ? status[candidate].dtlb == DTLB_MISS && woken(candidate) : status[candidate].missed)
                && status[candidate].va[63:12] == lsu_tb.dtlb.seen_vpn[2]) begin
              retry = candidate;
              break;
            end
          end
        if (retry < 0) begin
          if (!recently_removed(lsu_tb.dtlb.seen_vpn[2]))
            fail($sformatf("dtlb_req2 for page %h, but no store that missed on it has seen a dtlb_wake since",
                           lsu_tb.dtlb.seen_vpn[2]));
        end else begin
          if (store_ready_seen[int'((cycle - 1) % HISTORY)] && store_ready_seen[int'((cycle - 2) % HISTORY)])
            fail($sformatf("store %0d retried its lookup without taking a cycle of st_ready", retry));
          note_lookup(retry, lsu_tb.dtlb.answer[2]);
        end
      end
    end
  endfunction

  function automatic void sample();
    int store_now;
    int slot;
    bit issued_ready [2];
    bit waiting_load;
    bit waiting_store;
    slot = int'(cycle % HISTORY);
    if (!active)
      return;

    // find the loads that may replay and the stores that may retry
    waiting_load = 0;
    waiting_store = 0;
    foreach (window[i]) begin
      int op;
      op = window[i];
      if (!program_ops[op].is_store && status[op].issued && !status[op].completed && status[op].issue_cycle <= cycle - 2)
        waiting_load = 1;
      if (program_ops[op].is_store && status[op].issued && !status[op].completed && status[op].dtlb == DTLB_MISS)
        waiting_store = 1;
    end

    // apply the transfers of this edge
    if (drive_flush) begin
      foreach (drive_retire[i])
        apply_retire(drive_retire[i]);
      apply_flush();
    end else
      foreach (drive_retire[i])
        apply_retire(drive_retire[i]);

    if (drive_alloc.size() > 0) begin
      bit lq_needed;
      bit sq_needed;
      lq_needed = 0;
      sq_needed = 0;
      foreach (drive_alloc[i])
        if (program_ops[drive_alloc[i]].is_store)
          sq_needed = 1;
        else
          lq_needed = 1;
      if ((lq_needed && !rob_lq_ready) || (sq_needed && !rob_sq_ready))
        fail("a queue ready fell inside the cycle of an allocation");
      foreach (drive_alloc[i]) begin
        int op;
        op = drive_alloc[i];
        status[op].allocated = 1;
        status[op].alloc_cycle = cycle;
        status[op].executions++;
        window.push_back(op);
        if (program_ops[op].is_store)
          sq_owner[sq_slot(status[op].sq_ptr)] = op;
        else
          lq_owner[lq_slot(status[op].lq_ptr)] = op;
      end
    end

    issued_ready[0] = ld0_ready;
    issued_ready[1] = ld1_ready;
    if (init_done && (!ld0_ready || !ld1_ready))
      trace($sformatf("replay slot: ld0_ready %0d ld1_ready %0d", ld0_ready, ld1_ready));
    for (int port = 0; port < 2; port++) begin
      captured_load[port][slot] = -1;
      load_ready_seen[port][slot] = issued_ready[port];
      if (drive_load[port] >= 0 && issued_ready[port] && status[drive_load[port]].allocated) begin
        trace($sformatf("issue load %0d pipe %0d entry %0d va %h pa %h size %0d", drive_load[port], port,
                        status[drive_load[port]].lq_ptr, status[drive_load[port]].va, status[drive_load[port]].pa,
                        program_ops[drive_load[port]].size));
        status[drive_load[port]].issued = 1;
        status[drive_load[port]].issue_cycle = cycle;
        status[drive_load[port]].issue_port = port;
        captured_load[port][slot] = drive_load[port];
      end
    end
    captured_store[slot] = -1;
    store_ready_seen[slot] = st_ready;
    if (drive_store >= 0 && st_ready && status[drive_store].allocated) begin
      trace($sformatf("issue store %0d entry %0d va %h pa %h size %0d", drive_store, status[drive_store].sq_ptr,
                      status[drive_store].va, status[drive_store].pa, program_ops[drive_store].size));
      status[drive_store].issued = 1;
      status[drive_store].issue_cycle = cycle;
      captured_store[slot] = drive_store;
      captured_store_vpn[slot] = status[drive_store].va[63:12];
    end
    if (drive_data >= 0 && sd_ready && status[drive_data].allocated) begin
      trace($sformatf("store data %0d", drive_data));
      status[drive_data].data_sent = 1;
      status[drive_data].data_cycle = cycle;
    end

    // check the outputs of the cycle that ends here
    if (ldres0_valid)
      take_result(0, ldres0_lq_index, ldres0_data, ldres0_tag, ldres0_fault);
    if (ldres1_valid)
      take_result(1, ldres1_lq_index, ldres1_data, ldres1_tag, ldres1_fault);
    if (ldres0_valid && ldres1_valid && ldres0_lq_index == ldres1_lq_index)
      fail("both result ports name the same load");
    store_now = -1;
    if (stres_valid) begin
      store_now = store_at(stres_sq_index);
      take_stres();
    end
    if (rob_violation_valid)
      take_violation(store_now);
    check_lookups();

    // find an invalidation or eviction near each unexplained flag
    while (suspects.size() > 0 && suspects[0].cycle + 96 < cycle) begin
      if (!line_event(suspects[0].line, suspects[0].cycle - 96, suspects[0].cycle + 96))
        fail($sformatf("rob_violation in cycle %0d for load %0d without an overlapping store, invalidation or eviction",
                       suspects[0].cycle, suspects[0].op));
      void'(suspects.pop_front());
    end

    if (init_done) begin
      if ((!ld0_ready || !ld1_ready) && !waiting_load)
        fail($sformatf("ld0_ready %0d ld1_ready %0d with no load waiting to replay", ld0_ready, ld1_ready));
      if (!st_ready && !waiting_store)
        fail("st_ready low with no store waiting for a retry");
      if (!sd_ready)
        fail("sd_ready low after the tag clear");
      if (!rob_sq_ready && control[2])
        sq_full_cycles++;

      // compare the queue readies with the entries in use
      if (rob_lq_ready && live_loads_before > LQ_DEPTH - 2)
        fail($sformatf("rob_lq_ready with %0d load queue entries in use", live_loads_before));
      free_streak = live_loads_before <= LQ_DEPTH - 2 ? free_streak + 1 : 0;
      if (!rob_lq_ready && free_streak > 2 && check_lq_ready)
        fail($sformatf("rob_lq_ready low with %0d load queue entries in use", live_loads_before));
      if (rob_sq_empty && !rob_sq_ready)
        fail("rob_sq_ready low while rob_sq_empty");
      if (rob_sq_ready && live_stores_before > SQ_DEPTH - 2)
        fail($sformatf("rob_sq_ready with %0d unretired stores in the store queue", live_stores_before));
    end

    if (rob_sq_empty) begin
      foreach (window[i])
        if (program_ops[window[i]].is_store && status[window[i]].alloc_cycle < cycle)
          fail($sformatf("rob_sq_empty while store %0d is allocated", window[i]));
      if (init_done)
        all_drained();
    end

    live_loads_now = 0;
    live_stores_before = 0;
    foreach (window[i])
      if (!program_ops[window[i]].is_store)
        live_loads_now++;
      else
        live_stores_before++;
    live_loads_before = live_loads_now;
    if (live_stores_before > most_stores)
      most_stores = live_stores_before;

    // flush wrong-path groups after their delay
    foreach (window[i]) begin
      int op;
      op = window[i];
      if (program_ops[op].wrong_path && (op == 0 || !program_ops[op - 1].wrong_path)
          && status[op].alloc_cycle + longint'(program_ops[op].flush_delay) <= cycle) begin
        int resume;
        resume = op;
        while (resume < program_ops.size() && program_ops[resume].wrong_path)
          resume++;
        request_flush(op, resume);
      end
    end

    // require every issued operation to complete
    foreach (window[i]) begin
      int op;
      op = window[i];
      if (status[op].issued && !status[op].completed && cycle - status[op].issue_cycle > completion_limit) begin
        fail($sformatf("%s %0d issued in cycle %0d never completed", program_ops[op].is_store ? "store" : "load",
                       op, status[op].issue_cycle));
        status[op].issue_cycle = cycle;
      end
    end
  endfunction

  // planning at the falling edge, with this cycle's readies

  function automatic bit load_eligible(int op, int port);
    if (program_ops[op].is_store || !status[op].allocated || status[op].issued)
      return 0;
    if (status[op].alloc_cycle > cycle)
      return 0;
    if (program_ops[op].port >= 0 && program_ops[op].port != port)
      return 0;
    if (program_ops[op].issue_at > cycle + 1)
      return 0;
    if (drive_flush && op >= flush_from)
      return 0;
    return 1;
  endfunction

  function automatic bit store_eligible(int op);
    if (!program_ops[op].is_store || !status[op].allocated || status[op].issued)
      return 0;
    if (status[op].alloc_cycle > cycle || program_ops[op].issue_at > cycle + 1)
      return 0;
    if (drive_flush && op >= flush_from)
      return 0;
    return 1;
  endfunction

  function automatic bit data_eligible(int op);
    if (!program_ops[op].is_store || !status[op].allocated || status[op].data_sent)
      return 0;
    if (status[op].alloc_cycle > cycle)
      return 0;
    if (drive_flush && op >= flush_from)
      return 0;
    if (program_ops[op].data_at > 0)
      return program_ops[op].data_at <= cycle + 1;
    if (program_ops[op].data_delay < 0)
      return 1;
    return status[op].issued && status[op].issue_cycle + longint'(program_ops[op].data_delay) <= cycle + 1;
  endfunction

  function automatic bit retire_eligible(int op);
    if (!status[op].completed || status[op].complete_cycle > cycle)
      return 0;
    if (program_ops[op].wrong_path || program_ops[op].retire_at > cycle + 1)
      return 0;
    if (program_ops[op].is_store)
      return status[op].fault == FAULT_NONE && status[op].data_sent;
    return 1;
  endfunction

  // Hash rather than draw, so that idle-port junk leaves the tests' random sequence alone.
  function automatic logic [127:0] junk(int salt);
    logic [127:0] value;
    logic [31:0] word;
    word = 32'(salt) * 32'h9E37_79B9 + 32'h7F4A_7C15;
    for (int i = 0; i < 4; i++) begin
      word = word ^ (word >> 16);
      word = word * 32'h85EB_CA6B;
      word = word ^ (word >> 13);
      value[32*i +: 32] = word;
    end
    return value;
  endfunction

  function automatic void drive_idle();
    ld0_valid = 0;
    ld1_valid = 0;
    st_valid = 0;
    sd_valid = 0;
    rob_lq_alloc = '0;
    rob_sq_alloc = '0;
    rob_lq_retire = '0;
    rob_sq_retire = '0;
    rob_flush_valid = 0;
    rob_flush_lq_index = '0;
    rob_flush_sq_index = '0;
    {ld0_base, ld0_offset, ld0_size, ld0_signed, ld0_cap_base, ld0_cap_top, ld0_cap_perms, ld0_cap_tag,
     ld0_cap_sealed, ld0_lq_index, ld0_sq_index} = '0;
    {ld1_base, ld1_offset, ld1_size, ld1_signed, ld1_cap_base, ld1_cap_top, ld1_cap_perms, ld1_cap_tag,
     ld1_cap_sealed, ld1_lq_index, ld1_sq_index} = '0;
    {st_base, st_offset, st_size, st_cap_base, st_cap_top, st_cap_perms, st_cap_tag, st_cap_sealed,
     st_sq_index, st_lq_index} = '0;
    {sd_sq_index, sd_data, sd_tag} = '0;
  endfunction

  function automatic void plan();
    int loads;
    int stores;
    drive_load[0] = -1;
    drive_load[1] = -1;
    drive_store = -1;
    drive_data = -1;
    drive_alloc.delete();
    drive_retire.delete();
    drive_flush = 0;
    if (!active) begin
      drive_idle();
      return;
    end

    // flush first
    if (want_flush) begin
      drive_flush = 1;
      flush_from = want_from;
      flush_resume = want_resume;
      flush_lq = status[want_from].lq_tail;
      flush_sq = status[want_from].sq_tail;
      want_flush = 0;
    end

    // retire in order
    if (!retire_hold) begin
      loads = 0;
      stores = 0;
      foreach (window[i]) begin
        int op;
        op = window[i];
        if (drive_flush && op >= flush_from)
          break;
        if (!retire_eligible(op))
          break;
        if (program_ops[op].is_store ? stores == 2 : loads == 2)
          break;
        if (program_ops[op].is_store)
          stores++;
        else
          loads++;
        drive_retire.push_back(op);
      end
    end

    // allocate in order while the queues are ready
    if (!drive_flush && !dispatch_hold) begin
      int op;
      loads = 0;
      stores = 0;
      op = next_dispatch;
      while (op < program_ops.size()) begin
        if (status[op].skipped) begin
          op++;
          continue;
        end
        if (program_ops[op].is_store ? (stores == 2 || !rob_sq_ready) : (loads == 2 || !rob_lq_ready))
          break;
        status[op].lq_tail = lq_tail;
        status[op].sq_tail = sq_tail;
        if (program_ops[op].is_store) begin
          status[op].sq_ptr = sq_tail;
          sq_tail = sq_next(sq_tail);
          stores++;
        end else begin
          status[op].lq_ptr = lq_tail;
          lq_tail = lq_tail + 1'b1;
          loads++;
        end
        drive_alloc.push_back(op);
        op++;
      end
      next_dispatch = op;
    end

    // Present the oldest eligible operations even while a ready is low, which must then take nothing.
    foreach (window[i])
      if (load_eligible(window[i], 0)) begin
        drive_load[0] = window[i];
        break;
      end
    foreach (window[i])
      if (window[i] != drive_load[0] && load_eligible(window[i], 1)) begin
        drive_load[1] = window[i];
        break;
      end
    foreach (window[i])
      if (store_eligible(window[i])) begin
        drive_store = window[i];
        break;
      end
    if (sd_ready)
      foreach (window[i])
        if (data_eligible(window[i])) begin
          drive_data = window[i];
          break;
        end

    drive_ports();
  endfunction

  function automatic void drive_ports();
    int loads;
    int stores;
    operation_t op;
    loads = 0;
    stores = 0;
    foreach (drive_alloc[i])
      if (program_ops[drive_alloc[i]].is_store)
        stores++;
      else
        loads++;
    rob_lq_alloc = 2'(loads);
    rob_sq_alloc = 2'(stores);
    loads = 0;
    stores = 0;
    foreach (drive_retire[i])
      if (program_ops[drive_retire[i]].is_store)
        stores++;
      else
        loads++;
    rob_lq_retire = 2'(loads);
    rob_sq_retire = 2'(stores);
    rob_flush_valid = drive_flush;
    rob_flush_lq_index = drive_flush ? flush_lq : LQ_PTR_W'(junk(int'(cycle) * 41));
    rob_flush_sq_index = drive_flush ? flush_sq : SQ_PTR_W'(junk(int'(cycle) * 43));

    // drive junk on idle ports, which the LSU must ignore
    if (drive_load[0] >= 0) begin
      op = program_ops[drive_load[0]];
      ld0_valid = 1;
      ld0_base = op.base;
      ld0_offset = op.offset;
      ld0_size = op.size;
      ld0_signed = op.sign;
      ld0_cap_base = op.cap_base;
      ld0_cap_top = op.cap_top;
      ld0_cap_perms = op.cap_perms;
      ld0_cap_tag = op.cap_tag;
      ld0_cap_sealed = op.cap_sealed;
      ld0_lq_index = status[drive_load[0]].lq_ptr;
      ld0_sq_index = status[drive_load[0]].sq_tail;
    end else begin
      ld0_valid = 0;
      {ld0_base, ld0_offset, ld0_size, ld0_signed, ld0_cap_base} = junk(int'(cycle) * 11);
      {ld0_cap_top, ld0_cap_perms, ld0_cap_tag, ld0_cap_sealed, ld0_lq_index, ld0_sq_index} = junk(int'(cycle) * 13);
    end
    if (drive_load[1] >= 0) begin
      op = program_ops[drive_load[1]];
      ld1_valid = 1;
      ld1_base = op.base;
      ld1_offset = op.offset;
      ld1_size = op.size;
      ld1_signed = op.sign;
      ld1_cap_base = op.cap_base;
      ld1_cap_top = op.cap_top;
      ld1_cap_perms = op.cap_perms;
      ld1_cap_tag = op.cap_tag;
      ld1_cap_sealed = op.cap_sealed;
      ld1_lq_index = status[drive_load[1]].lq_ptr;
      ld1_sq_index = status[drive_load[1]].sq_tail;
    end else begin
      ld1_valid = 0;
      {ld1_base, ld1_offset, ld1_size, ld1_signed, ld1_cap_base} = junk(int'(cycle) * 17);
      {ld1_cap_top, ld1_cap_perms, ld1_cap_tag, ld1_cap_sealed, ld1_lq_index, ld1_sq_index} = junk(int'(cycle) * 19);
    end
    if (drive_store >= 0) begin
      op = program_ops[drive_store];
      st_valid = 1;
      st_base = op.base;
      st_offset = op.offset;
      st_size = op.size;
      st_cap_base = op.cap_base;
      st_cap_top = op.cap_top;
      st_cap_perms = op.cap_perms;
      st_cap_tag = op.cap_tag;
      st_cap_sealed = op.cap_sealed;
      st_sq_index = status[drive_store].sq_ptr;
      st_lq_index = status[drive_store].lq_tail;
    end else begin
      st_valid = 0;
      {st_base, st_offset, st_size, st_cap_base} = junk(int'(cycle) * 23);
      {st_cap_top, st_cap_perms, st_cap_tag, st_cap_sealed, st_sq_index, st_lq_index} = junk(int'(cycle) * 29);
    end
    if (drive_data >= 0) begin
      logic [127:0] value;
      int bytes;
      op = program_ops[drive_data];
      bytes = access_bytes(op.size);
      value = junk(int'(cycle) * 31);
      if (bytes < 16)
        value = (value & ~((128'd1 << (8 * bytes)) - 128'd1)) | (op.data & ((128'd1 << (8 * bytes)) - 128'd1));
      else
        value = op.data;
      sd_valid = 1;
      sd_sq_index = status[drive_data].sq_ptr;
      sd_data = value;
      sd_tag = op.data_tag;
    end else begin
      sd_valid = 0;
      {sd_sq_index, sd_data, sd_tag} = junk(int'(cycle) * 37);
    end
  endfunction

  always @(negedge clk)
    plan();

endmodule
