// Private L2 model with credits
module lsu_tb_l2
  import lsu_pkg::*;
  import lsu_ref_model::*;
(
  input  logic              clk,
  input  logic              active,
  input  logic              init_done,
  input  logic              req_valid,
  input  logic [1:0]        req_kind,
  input  logic [LINE_W-1:0] req_addr,
  input  logic [1:0]        req_mshr,
  output logic              req_credit,
  output logic              fill_valid,
  output logic [1:0]        fill_mshr,
  output logic [1:0]        fill_beat,
  output logic [127:0]      fill_data,
  output logic              fill_tag,
  output logic [1:0]        fill_state,
  output logic              fill_last,
  input  logic              fill_credit,
  input  logic              wb_valid,
  input  logic [1:0]        wb_kind,
  input  logic [LINE_W-1:0] wb_addr,
  input  logic [1:0]        wb_beat,
  input  logic [127:0]      wb_data,
  input  logic              wb_tag,
  output logic              wb_credit,
  output logic              inv_valid,
  output logic [1:0]        inv_kind,
  output logic [LINE_W-1:0] inv_addr,
  input  logic              inv_credit
);

  localparam int EXT_WRITE = 0;
  localparam int EXT_READ = 1;
  localparam int EXT_CLAIM = 2;

  typedef struct {
    logic [LINE_W-1:0] line;
    logic [1:0] kind;
    logic [1:0] mshr;
    longint arrived;
    bit taken;
    logic [511:0] data;
    logic [3:0] tags;
  } request_t;

  typedef struct {
    int kind;
    logic [47:0] pa;
    int bytes;
    logic [127:0] data;
    bit tag;
    longint earliest;
  } external_t;

  typedef struct {
    logic [1:0] kind;
    logic [LINE_W-1:0] line;
    logic [1:0] beat;
    logic [127:0] data;
    bit tag;
    bit last;
    longint arrived;
  } writeback_beat_t;

  typedef struct {
    logic [LINE_W-1:0] line;
    logic [1:0] kind;
    longint sent;
    int ordinal;
    external_t operation;
    bit chased;
  } invalidation_t;

  // knobs
  int fill_latency = 8;
  int beat_gap_min = 0;
  int beat_gap_max = 0;
  logic [1:0] gets_grant = STATE_E;
  int req_credit_delay = 1;
  int wb_credit_delay = 1;
  bit hold_req_credit = 0;
  bit hold_wb_credit = 0;
  bit fills_out_of_order = 0;
  int random_seed = 1;

  // The fills of these lines wait until the test removes them, while later fills pass them.
  bit fill_held [logic [LINE_W-1:0]];

  // Another core writes granule 3 of the chased line right behind the last beat of every GetM fill
  // of it, and of every GetS fill while chase_gets is set.
  bit chase_on = 0;
  bit chase_gets = 0;
  logic [LINE_W-1:0] chase_line = '0;
  int chases = 0;

  // Invalidate or downgrade the line of every fill in the first cycle after the credit of its last beat.
  // When chase_lines lists any lines, only their fills are chased, each with the kind listed.
  bit chase_fills = 0;
  int chase_downgrade_percent = 0;
  logic [1:0] chase_lines [logic [LINE_W-1:0]];

  // Keep both invalidation credits in use with invalidations of held lines, sparing one for a due chase.
  bit storm = 0;

  // Keep at most storm_credits of them in use, and spare lines filled in the last storm_settle cycles,
  // so that no storm invalidation waits for a protected line.
  int storm_credits = INV_CREDITS;
  int storm_settle = 0;

  // Measure every invalidation credit from its transfer, whatever the writeback credits did.
  bit inv_bound_strict = 0;

  // directory of this cache, as the inclusive L2 records it
  logic [1:0] directory [logic [LINE_W-1:0]];
  longint last_beat_credit [logic [LINE_W-1:0]];
  longint last_fill [logic [LINE_W-1:0]];

  // every eviction, invalidation and upgrade of a line, for explaining violation reports
  longint line_events [logic [LINE_W-1:0]][$];

  // requests and fills
  request_t requests[$];
  bit mshr_busy [4];
  logic [LINE_W-1:0] mshr_line [4];
  bit fill_active;
  request_t fill_request;
  logic [1:0] fill_grant;
  int fill_next_beat;
  longint fill_next_cycle;
  int fill_credits;
  longint fill_beats_sent;
  longint fill_credits_back;

  // writeback assembly
  bit wb_open;
  logic [1:0] wb_open_kind;
  logic [LINE_W-1:0] wb_open_line;
  int wb_beats;
  logic [511:0] wb_line_data;
  logic [3:0] wb_line_tags;

  // A beat takes effect only in the cycle of its credit, the latest that the L2 may apply it, so that
  // a request which overtakes an eviction is seen.
  writeback_beat_t unapplied_beats[$];

  // credits as the LSU holds them
  int lsu_req_credits;
  int lsu_wb_credits;
  longint req_credit_due[$];
  longint wb_credit_due[$];

  // invalidations, and the first beats of their acknowledgements for the flag check (a downgrade leaves values valid)
  external_t externals[$];
  longint acknowledgements[$];
  logic [LINE_W-1:0] acknowledged_lines[$];
  invalidation_t pending[$];
  int inv_credits;
  int inv_sent;
  int inv_credits_back;
  longint inv_sent_cycle[$];
  longint inv_hold_start[$];
  logic [LINE_W-1:0] inv_credit_line[$];
  longint last_wb_hold;

  // chases waiting for the credit of their fill's last beat, with the request kind of the fill and the
  // first cycle in which they could have gone
  external_t chase_due[$];
  logic [1:0] chase_request[$];
  longint chase_allowed[$];

  // transfers and credits, paired in order and then by the acknowledgements
  longint transfer_cycles[$];
  logic [LINE_W-1:0] transfer_lines[$];
  longint credit_cycles[$];

  // next-cycle outputs
  bit next_req_credit;
  bit next_wb_credit;
  bit next_fill_valid;
  logic [1:0] next_fill_mshr;
  logic [1:0] next_fill_beat;
  logic [127:0] next_fill_data;
  bit next_fill_tag;
  logic [1:0] next_fill_state;
  bit next_fill_last;
  bit next_inv_valid;
  logic [1:0] next_inv_kind;
  logic [LINE_W-1:0] next_inv_addr;

  // statistics
  int count_requests;
  int count_fills;
  int count_dirty;
  int count_clean;
  int count_inv_data;
  int count_inv_ack;
  int count_getm;
  int chase_count [2][2];
  int chases_delayed;
  int storm_sent;
  int storm_kind_sent [2];
  longint storm_cycles;
  longint storm_busy_cycles;
  longint storm_full_cycles;
  int latency_count;
  int latency_worst;
  longint latency_worst_cycle;
  int latency_held;
  int latency_kind_worst [2];

  initial begin
    reset_state();
    count_requests = 0;
    count_fills = 0;
    count_dirty = 0;
    count_clean = 0;
    count_inv_data = 0;
    count_inv_ack = 0;
    clear_statistics();
    req_credit = 0;
    wb_credit = 0;
    fill_valid = 0;
    fill_mshr = '0;
    fill_beat = '0;
    fill_data = '0;
    fill_tag = 0;
    fill_state = '0;
    fill_last = 0;
    inv_valid = 0;
    inv_kind = '0;
    inv_addr = '0;
  end

  // The L2 shares rst_n, so a core reset clears its records of this cache.
  function automatic void reset_state();
    int complete_beats;

    // apply the complete messages, and drop the beats of an open one
    complete_beats = 0;
    foreach (unapplied_beats[i])
      if (unapplied_beats[i].last)
        complete_beats = i + 1;
    repeat (complete_beats)
      apply_beat();
    unapplied_beats.delete();

    directory.delete();
    last_beat_credit.delete();
    last_fill.delete();
    requests.delete();
    for (int m = 0; m < 4; m++) begin
      mshr_busy[m] = 0;
      mshr_line[m] = '0;
    end
    fill_active = 0;
    fill_next_beat = 0;
    fill_next_cycle = 0;
    fill_credits = FILL_CREDITS;
    fill_beats_sent = 0;
    fill_credits_back = 0;
    wb_open = 0;
    wb_beats = 0;
    lsu_req_credits = REQ_CREDITS;
    lsu_wb_credits = WB_CREDITS;
    acknowledgements.delete();
    req_credit_due.delete();
    wb_credit_due.delete();
    foreach (pending[i])
      apply_external(pending[i].operation);
    pending.delete();
    inv_credits = INV_CREDITS;
    inv_sent = 0;
    inv_credits_back = 0;
    inv_sent_cycle.delete();
    inv_hold_start.delete();
    inv_credit_line.delete();
    last_wb_hold = -1000;
    chase_due.delete();
    chase_request.delete();
    chase_allowed.delete();
    transfer_cycles.delete();
    transfer_lines.delete();
    credit_cycles.delete();
    next_req_credit = 0;
    next_wb_credit = 0;
    next_fill_valid = 0;
    next_fill_mshr = '0;
    next_fill_beat = '0;
    next_fill_data = '0;
    next_fill_tag = 0;
    next_fill_state = '0;
    next_fill_last = 0;
    next_inv_valid = 0;
    next_inv_kind = '0;
    next_inv_addr = '0;
  endfunction

  function automatic void clear_statistics();
    count_getm = 0;
    for (int r = 0; r < 2; r++)
      for (int k = 0; k < 2; k++)
        chase_count[r][k] = 0;
    chases_delayed = 0;
    storm_sent = 0;
    storm_kind_sent[0] = 0;
    storm_kind_sent[1] = 0;
    storm_cycles = 0;
    storm_busy_cycles = 0;
    storm_full_cycles = 0;
    latency_count = 0;
    latency_worst = 0;
    latency_worst_cycle = 0;
    latency_held = 0;
    latency_kind_worst[0] = 0;
    latency_kind_worst[1] = 0;
  endfunction

  function automatic string kind_name(logic [1:0] kind);
    return kind == INV_DOWNGRADE ? "downgrade" : "invalidate";
  endfunction

  function automatic logic [1:0] state_of(logic [LINE_W-1:0] line);
    return directory.exists(line) ? directory[line] : STATE_I;
  endfunction

  function automatic bit holds(logic [LINE_W-1:0] line);
    return state_of(line) != STATE_I;
  endfunction

  function automatic bit busy_line(logic [LINE_W-1:0] line);
    foreach (requests[i])
      if (requests[i].line == line)
        return 1;
    if (fill_active && fill_request.line == line)
      return 1;
    return 0;
  endfunction

  // From taking a request until the credit of its fill's last beat returns, no invalidation of the line.
  function automatic bit fill_open(logic [LINE_W-1:0] line);
    if (busy_line(line))
      return 1;
    return last_beat_credit.exists(line) && fill_credits_back < last_beat_credit[line];
  endfunction

  // Only the drain asks for ownership, so a GetM names the line of a retired store not yet seen drained.
  function automatic bit store_waits(logic [LINE_W-1:0] line);
    for (int i = drained_floor; i < retired_stores.size(); i++)
      if (retired_stores[i].granule[47:6] == line)
        return 1;
    return 0;
  endfunction

  function automatic bit idle();
    return requests.size() == 0 && !fill_active && externals.size() == 0 && pending.size() == 0 && !wb_open
           && chase_due.size() == 0 && unapplied_beats.size() == 0;
  endfunction

  function automatic int random_between(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom(random_seed++) % (high - low + 1));
  endfunction

  // other cores' traffic

  function automatic void external_store(logic [47:0] pa, int bytes, logic [127:0] data, bit tag = 0, longint earliest = 0);
    external_t operation;
    operation.kind = EXT_WRITE;
    operation.pa = pa;
    operation.bytes = bytes;
    operation.data = data;
    operation.tag = tag;
    operation.earliest = earliest;
    externals.push_back(operation);
  endfunction

  function automatic void external_read(logic [LINE_W-1:0] line, longint earliest = 0);
    external_t operation;
    operation.kind = EXT_READ;
    operation.pa = {line, 6'd0};
    operation.bytes = 0;
    operation.data = '0;
    operation.tag = 0;
    operation.earliest = earliest;
    externals.push_back(operation);
  endfunction

  function automatic void external_claim(logic [LINE_W-1:0] line, longint earliest = 0);
    external_t operation;
    operation.kind = EXT_CLAIM;
    operation.pa = {line, 6'd0};
    operation.bytes = 0;
    operation.data = '0;
    operation.tag = 0;
    operation.earliest = earliest;
    externals.push_back(operation);
  endfunction

  // invalidate every line that this cache holds
  function automatic void claim_all();
    foreach (directory[line])
      if (directory[line] != STATE_I)
        external_claim(line);
  endfunction

  function automatic void apply_external(external_t operation);
    if (operation.kind == EXT_WRITE)
      external_write(operation.pa, operation.bytes, operation.data, operation.tag);
  endfunction

  // the line held by the L2 must be consistent with the stores drained so far
  function automatic void check_l2_line(logic [LINE_W-1:0] line, string what);
    logic [511:0] data;
    logic [3:0] tags;
    string problem;
    for (int g = 0; g < 4; g++) begin
      data[128*g +: 128] = l2_read_granule({line, 2'(g)});
      tags[g] = l2_read_tag({line, 2'(g)});
    end
    problem = check_line(line, data, tags);
    if (problem != "")
      fail({what, ": ", problem});
  endfunction

  function automatic void check_wb_line(logic [LINE_W-1:0] line, string what);
    string problem;
    problem = check_line(line, wb_line_data, wb_line_tags);
    if (problem != "")
      fail({what, ": ", problem});
  endfunction

  function automatic int pending_index(logic [LINE_W-1:0] line);
    foreach (pending[i])
      if (pending[i].line == line)
        return i;
    return -1;
  endfunction

  // a complete writeback message
  function automatic void finish_writeback();
    logic [LINE_W-1:0] line;
    logic [1:0] state;
    int index;
    line = wb_open_line;
    state = state_of(line);
    index = pending_index(line);
    trace($sformatf("l2 writeback kind %0d line %h (state %0d)", wb_open_kind, line, state));
    case (wb_open_kind)
      WB_DIRTY: begin
        count_dirty++;
        if (state != STATE_E && state != STATE_M)
          fail($sformatf("dirty eviction of line %h, which the L2 records in state %0d", line, state));
        check_wb_line(line, $sformatf("dirty eviction of line %h", line));
        line_events[line].push_back(cycle);
      end
      WB_CLEAN: begin
        count_clean++;
        if (state == STATE_I || state == STATE_M)
          fail($sformatf("clean eviction of line %h, which the L2 records in state %0d", line, state));
        check_l2_line(line, $sformatf("clean eviction of line %h", line));
        line_events[line].push_back(cycle);
      end
      WB_INV_DATA, WB_INV_ACK: begin
        if (wb_open_kind == WB_INV_DATA)
          count_inv_data++;
        else
          count_inv_ack++;
        if (index < 0) begin
          fail($sformatf("acknowledgement kind %0d for line %h, which has no invalidation outstanding", wb_open_kind, line));
          return;
        end
        if (wb_open_kind == WB_INV_DATA) begin
          if (state != STATE_E && state != STATE_M)
            fail($sformatf("acknowledgement with data for line %h in state %0d", line, state));
          check_wb_line(line, $sformatf("acknowledgement with data for line %h", line));
        end else begin
          if (state == STATE_M)
            fail($sformatf("acknowledgement without data for line %h, which was granted M", line));
          check_l2_line(line, $sformatf("acknowledgement without data for line %h", line));
        end
      end
    endcase
  endfunction

  // Write the oldest beat into the L2, and let its message take effect with the last beat.
  function automatic void apply_beat();
    writeback_beat_t beat;
    int index;
    beat = unapplied_beats.pop_front();
    if (beat.kind == WB_DIRTY || beat.kind == WB_INV_DATA)
      l2_write_granule({beat.line, beat.beat}, beat.data, beat.tag);
    if (!beat.last)
      return;
    trace($sformatf("l2 applies writeback kind %0d line %h", beat.kind, beat.line));
    if (beat.kind == WB_DIRTY || beat.kind == WB_CLEAN) begin
      directory[beat.line] = STATE_I;
      return;
    end
    index = pending_index(beat.line);
    if (index < 0)
      return;

    // An upgrade already released the shared copy, and its fill sets the state.
    if (busy_line(beat.line))
      ;
    else if (pending[index].kind == INV_DOWNGRADE && state_of(beat.line) != STATE_I)
      directory[beat.line] = STATE_S;
    else
      directory[beat.line] = STATE_I;
    apply_external(pending[index].operation);
    pending.delete(index);
  endfunction

  // oldest beat of an eviction of the line that the L2 has taken and not yet applied, or -1
  function automatic int unapplied_eviction(logic [LINE_W-1:0] line);
    foreach (unapplied_beats[i])
      if (unapplied_beats[i].line == line && (unapplied_beats[i].kind == WB_DIRTY || unapplied_beats[i].kind == WB_CLEAN))
        return i;
    return -1;
  endfunction

  // sample the cycle that ends at this edge
  function automatic void sample();
    writeback_beat_t beat;
    int overtaken;
    if (!active)
      return;

    // take writeback beats before requests of the same cycle
    if (wb_valid) begin
      if (!init_done)
        fail("l2_wb_valid before the tag clear has finished");
      if (lsu_wb_credits <= 0)
        fail("l2_wb beat sent without a writeback credit");
      lsu_wb_credits--;
      wb_credit_due.push_back(cycle + longint'(wb_credit_delay));
      if (!wb_open) begin
        if (unapplied_beats.size() > 0)
          fail($sformatf("l2_wb message kind %0d line %h starts before every credit of the message ahead of it is back",
                         wb_kind, wb_addr));
        wb_open = 1;
        wb_open_kind = wb_kind;
        wb_open_line = wb_addr;
        wb_beats = 0;
        wb_line_data = '0;
        wb_line_tags = '0;
        if ((wb_kind == WB_INV_DATA || wb_kind == WB_INV_ACK) && pending_index(wb_addr) >= 0
            && pending[pending_index(wb_addr)].kind == INV_INVALIDATE) begin
          acknowledgements.push_back(pending[pending_index(wb_addr)].sent);
          acknowledged_lines.push_back(wb_addr);
        end
        if ((wb_kind == WB_INV_DATA || wb_kind == WB_INV_ACK) && pending_index(wb_addr) >= 0)
          measure_credit(pending[pending_index(wb_addr)]);
      end else if (wb_kind != wb_open_kind || wb_addr != wb_open_line)
        fail($sformatf("writeback beat of kind %0d line %h inside a message of kind %0d line %h",
                       wb_kind, wb_addr, wb_open_kind, wb_open_line));
      if (wb_beat != 2'(wb_beats))
        fail($sformatf("writeback beat %0d, expected %0d", wb_beat, wb_beats));
      wb_line_data[128*wb_beats +: 128] = wb_data;
      wb_line_tags[wb_beats] = wb_tag;

      // hold the beat until its credit
      beat.kind = wb_open_kind;
      beat.line = wb_open_line;
      beat.beat = 2'(wb_beats);
      beat.data = wb_data;
      beat.tag = wb_tag;
      beat.last = wb_beats + 1 == ((wb_open_kind == WB_DIRTY || wb_open_kind == WB_INV_DATA) ? 4 : 1);
      beat.arrived = cycle;
      unapplied_beats.push_back(beat);
      wb_beats++;
      if (beat.last) begin
        wb_open = 0;
        finish_writeback();
      end
    end

    if (req_valid) begin
      request_t request;
      logic [1:0] state;
      count_requests++;
      if (!init_done)
        fail("l2_req_valid before the tag clear has finished");
      if (lsu_req_credits <= 0)
        fail("l2_req sent without a request credit");
      lsu_req_credits--;
      req_credit_due.push_back(cycle + longint'(req_credit_delay));
      state = state_of(req_addr);
      if (req_kind != REQ_GETS && req_kind != REQ_GETM)
        fail($sformatf("l2_req_kind %0d", req_kind));
      if (req_kind == REQ_GETM)
        count_getm++;
      if (mshr_busy[req_mshr])
        fail($sformatf("request on MSHR %0d, which still waits for its fill", req_mshr));
      if (busy_line(req_addr))
        fail($sformatf("second request for line %h", req_addr));
      overtaken = unapplied_eviction(req_addr);
      if (wb_open && wb_open_line == req_addr)
        fail($sformatf("request for line %h while its eviction is on l2_wb", req_addr));
      else if (overtaken >= 0)
        fail($sformatf("%s for line %h overtakes its eviction (kind %0d), whose beat %0d from cycle %0d the L2 has not applied because its credit is not back",
                       req_kind == REQ_GETM ? "GetM" : "GetS", req_addr, unapplied_beats[overtaken].kind,
                       unapplied_beats[overtaken].beat, unapplied_beats[overtaken].arrived));

      // A request may overtake the acknowledgement of its line's invalidation, and then waits for it.
      if (state != STATE_I && !(req_kind == REQ_GETM && state == STATE_S) && pending_index(req_addr) < 0 && overtaken < 0)
        fail($sformatf("request kind %0d for line %h, which the cache holds in state %0d", req_kind, req_addr, state));
      if (req_kind == REQ_GETM && !store_waits(req_addr))
        fail($sformatf("GetM for line %h, which no retired store waits to drain into", req_addr));
      trace($sformatf("l2 request kind %0d line %h mshr %0d", req_kind, req_addr, req_mshr));

      // An upgrade claims the shared copy of its own line, which flags loads as an eviction does.
      if (req_kind == REQ_GETM && state == STATE_S)
        line_events[req_addr].push_back(cycle);
      request.line = req_addr;
      request.kind = req_kind;
      request.mshr = req_mshr;
      request.arrived = cycle;
      request.taken = 0;
      if (pending_index(req_addr) < 0)
        request = take_request(request);
      requests.push_back(request);
      mshr_busy[req_mshr] = 1;
      mshr_line[req_mshr] = req_addr;
    end

    // Apply the beat at the end of its credit cycle, after that cycle's request, because the LSU's
    // counter is back at 8 only in the next cycle.
    if (wb_credit && unapplied_beats.size() > 0)
      apply_beat();

    if (fill_credit) begin
      if (!init_done)
        fail("l2_fill_credit before the tag clear has finished");
      fill_credits_back++;
      fill_credits++;
      if (fill_credits_back > fill_beats_sent)
        fail("more fill credits returned than beats sent");
    end

    if (inv_credit) begin
      if (!init_done)
        fail("l2_inv_credit before the tag clear has finished");
      inv_credits_back++;
      inv_credits++;
      if (inv_credits_back > inv_sent)
        fail("more invalidation credits returned than invalidations sent");
      pair_credit();
    end

    // expect each invalidation credit within 64 cycles while l2_wb has credit and no fill of its line runs
    if (hold_wb_credit || lsu_wb_credits <= 0)
      last_wb_hold = cycle;
    while (inv_sent_cycle.size() > 0 && inv_credits_back > inv_sent - inv_sent_cycle.size()) begin
      void'(inv_sent_cycle.pop_front());
      void'(inv_hold_start.pop_front());
      void'(inv_credit_line.pop_front());
    end
    if (inv_sent_cycle.size() > 0) begin
      longint start;
      start = inv_hold_start[0] > last_wb_hold ? inv_hold_start[0] : last_wb_hold;
      if (cycle - start > 64) begin
        fail($sformatf("invalidation sent in cycle %0d has not returned its credit", inv_sent_cycle[0]));
        inv_hold_start[0] = cycle;
      end
    end

    // The bound measured from the transfer holds only while l2_wb has credit, so that must not lapse.
    if (inv_bound_strict && (hold_wb_credit || lsu_wb_credits <= 0))
      fail("test error: l2_wb ran out of credit while invalidation credits are measured from their transfers");
    if (storm) begin
      storm_cycles++;
      if (inv_credits < INV_CREDITS)
        storm_busy_cycles++;
      if (inv_credits == 0)
        storm_full_cycles++;
    end
  endfunction

  // Credits carry no name, so the k-th credit pairs with the k-th transfer. When the k-th credit comes
  // more than 64 cycles after the k-th transfer, one of the first k invalidations has waited that long.
  function automatic void pair_credit();
    longint sent;
    logic [LINE_W-1:0] line;
    credit_cycles.push_back(cycle);
    if (transfer_cycles.size() == 0)
      return;
    sent = transfer_cycles.pop_front();
    line = transfer_lines.pop_front();
    if (inv_bound_strict && cycle - sent > 64)
      fail($sformatf("invalidation credit in cycle %0d, %0d cycles after the transfer in cycle %0d (line %h or a later one), expected at most 64",
                     cycle, cycle - sent, sent, line));
  endfunction

  // Invalidations run one at a time, so acknowledgements leave in the order of the credits and name the line.
  function automatic void measure_credit(invalidation_t invalidation);
    longint credit;
    int latency;
    if (credit_cycles.size() == 0) begin
      fail($sformatf("acknowledgement of line %h before any invalidation credit", invalidation.line));
      return;
    end
    credit = credit_cycles.pop_front();
    latency = int'(credit - invalidation.sent);
    trace($sformatf("l2 invalidation of line %h sent in cycle %0d, credit in cycle %0d", invalidation.line,
                    invalidation.sent, credit));
    latency_count++;
    if (invalidation.chased && latency >= 32)
      latency_held++;
    if (latency > latency_worst) begin
      latency_worst = latency;
      latency_worst_cycle = invalidation.sent;
    end
    if (latency > latency_kind_worst[invalidation.kind[0]])
      latency_kind_worst[invalidation.kind[0]] = latency;
    if (inv_bound_strict && latency > 64)
      fail($sformatf("%s of line %h sent in cycle %0d: credit in cycle %0d, %0d cycles after the transfer, expected at most 64",
                     kind_name(invalidation.kind), invalidation.line, invalidation.sent, credit, latency));
  endfunction

  // The L2 reads its copy of the line when it takes the request, as a real L2 would, so a request
  // that overtakes the eviction of its own line gets the old bytes.
  function automatic request_t take_request(request_t request);
    request.taken = 1;
    for (int g = 0; g < 4; g++) begin
      request.data[128*g +: 128] = l2_read_granule({request.line, 2'(g)});
      request.tags[g] = l2_read_tag({request.line, 2'(g)});
    end
    return request;
  endfunction

  // take a request and start its fill
  function automatic void start_fill(int pick, longint now);
    fill_request = requests[pick];
    requests.delete(pick);
    fill_active = 1;
    fill_next_beat = 0;
    fill_next_cycle = now;
    if (fill_request.kind == REQ_GETM)
      fill_grant = STATE_M;
    else
      fill_grant = gets_grant;
  endfunction

  // plan the outputs of the next cycle
  function automatic void plan();
    longint now;
    int first;
    now = cycle + 1;
    next_req_credit = 0;
    next_wb_credit = 0;
    next_fill_valid = 0;
    next_fill_last = 0;
    next_inv_valid = 0;
    if (!active)
      return;

    if (!hold_req_credit && req_credit_due.size() > 0 && req_credit_due[0] < now) begin
      void'(req_credit_due.pop_front());
      lsu_req_credits++;
      next_req_credit = 1;
    end
    if (!hold_wb_credit && wb_credit_due.size() > 0 && wb_credit_due[0] < now) begin
      void'(wb_credit_due.pop_front());
      lsu_wb_credits++;
      next_wb_credit = 1;
    end

    // A request for a line whose invalidation is not yet acknowledged waits for the acknowledgement.
    foreach (requests[i])
      if (!requests[i].taken && pending_index(requests[i].line) < 0)
        requests[i] = take_request(requests[i]);

    // send fills one at a time, in request order unless told otherwise
    first = 0;
    while (first < requests.size() && fill_held.exists(requests[first].line))
      first++;
    if (!fill_active && first < requests.size() && requests[first].arrived + longint'(fill_latency) <= now) begin
      int ready[$];
      foreach (requests[i])
        if (requests[i].taken && !fill_held.exists(requests[i].line))
          ready.push_back(i);
      if (ready.size() > 0)
        start_fill(fills_out_of_order ? ready[random_between(0, ready.size() - 1)] : ready[0], now);
    end
    if (fill_active && fill_next_cycle <= now && fill_credits > 0) begin
      next_fill_valid = 1;
      next_fill_mshr = fill_request.mshr;
      next_fill_beat = 2'(fill_next_beat);
      next_fill_data = fill_request.data[128*fill_next_beat +: 128];
      next_fill_tag = fill_request.tags[fill_next_beat];
      next_fill_state = fill_grant;
      next_fill_last = fill_next_beat == 3;
      fill_credits--;
      fill_beats_sent++;
      if (fill_next_beat == 0) begin
        trace($sformatf("l2 fill line %h mshr %0d state %0d", fill_request.line, fill_request.mshr, fill_grant));
        directory[fill_request.line] = fill_grant;
      end
      if (fill_next_beat == 3 && chase_on && fill_request.line == chase_line
          && (fill_request.kind == REQ_GETM || chase_gets)) begin
        logic [127:0] value;
        chases++;
        value = {4{32'(chases) * 32'h9E37_79B9}};
        trace($sformatf("l2 chases the fill of line %h with another core's write", chase_line));
        external_store({chase_line, 2'd3, 4'd0}, 8, value, 0, now);
      end
      if (fill_next_beat == 3 && chase_fills && (chase_lines.size() == 0 || chase_lines.exists(fill_request.line))) begin
        external_t operation;
        if (chase_lines.size() > 0)
          operation.kind = chase_lines[fill_request.line] == INV_DOWNGRADE ? EXT_READ : EXT_CLAIM;
        else
          operation.kind = random_between(1, 100) <= chase_downgrade_percent ? EXT_READ : EXT_CLAIM;
        operation.pa = {fill_request.line, 6'd0};
        operation.bytes = 0;
        operation.data = '0;
        operation.tag = 0;
        operation.earliest = now;
        chase_due.push_back(operation);
        chase_request.push_back(fill_request.kind);
        chase_allowed.push_back(-1);
      end
      if (fill_next_beat == 3) begin
        fill_active = 0;
        last_beat_credit[fill_request.line] = fill_beats_sent;
        last_fill[fill_request.line] = now;
        mshr_busy[fill_request.mshr] = 0;
        count_fills++;
      end
      fill_next_beat++;
      fill_next_cycle = now + 1 + longint'(random_between(beat_gap_min, beat_gap_max));
    end

    send_chase(now);

    // apply other cores' accesses in order, invalidating only lines that this cache holds
    while (externals.size() > 0 && externals[0].earliest <= now) begin
      logic [LINE_W-1:0] line;
      line = externals[0].pa[47:6];
      if (pending_index(line) >= 0)
        break;

      // Another core's stores become visible in order, so a write waits for earlier invalidations.
      if (externals[0].kind == EXT_WRITE && pending.size() > 0)
        break;
      if (fill_open(line))
        break;
      if (!holds(line)) begin
        apply_external(externals.pop_front());
        continue;
      end
      if (externals[0].kind == EXT_READ && state_of(line) == STATE_S) begin
        void'(externals.pop_front());
        continue;
      end
      if (inv_credits > 0 && !next_inv_valid)
        send_invalidation(externals.pop_front(), now, 0);
      break;
    end

    if (storm)
      storm_invalidation(now);
  endfunction

  function automatic void send_invalidation(external_t operation, longint now, bit chased);
    invalidation_t invalidation;
    logic [LINE_W-1:0] line;
    line = operation.pa[47:6];
    invalidation.line = line;
    invalidation.kind = operation.kind == EXT_READ ? INV_DOWNGRADE : INV_INVALIDATE;
    invalidation.sent = now;
    invalidation.ordinal = inv_sent;
    invalidation.operation = operation;
    invalidation.chased = chased;
    pending.push_back(invalidation);
    inv_credits--;
    inv_sent++;
    inv_sent_cycle.push_back(now);
    inv_hold_start.push_back(now);
    inv_credit_line.push_back(line);
    transfer_cycles.push_back(now);
    transfer_lines.push_back(line);
    line_events[line].push_back(now);
    trace($sformatf("l2 invalidation kind %0d line %h", invalidation.kind, line));
    next_inv_valid = 1;
    next_inv_kind = invalidation.kind;
    next_inv_addr = line;
  endfunction

  // Send the oldest chase once its fill's last credit is back, dropping it if the line has gone.
  function automatic void send_chase(longint now);
    logic [LINE_W-1:0] line;
    if (chase_due.size() == 0)
      return;
    line = chase_due[0].pa[47:6];
    if (fill_open(line) || pending_index(line) >= 0)
      return;
    if (!holds(line) || (chase_due[0].kind == EXT_READ && state_of(line) == STATE_S)) begin
      void'(chase_due.pop_front());
      void'(chase_request.pop_front());
      void'(chase_allowed.pop_front());
      return;
    end
    if (chase_allowed[0] < 0)
      chase_allowed[0] = now;
    if (inv_credits == 0 || next_inv_valid)
      return;
    if (now > chase_allowed[0])
      chases_delayed++;
    chase_count[chase_request[0] == REQ_GETM][chase_due[0].kind == EXT_READ]++;
    trace($sformatf("l2 chases the fill of line %h", line));
    void'(chase_request.pop_front());
    void'(chase_allowed.pop_front());
    send_invalidation(chase_due.pop_front(), now, 1);
  endfunction

  // invalidate or downgrade a held line that no fill or invalidation has open
  function automatic void storm_invalidation(longint now);
    logic [LINE_W-1:0] lines[$];
    logic [LINE_W-1:0] line;
    external_t operation;
    if (next_inv_valid || inv_credits <= INV_CREDITS - storm_credits + (chase_due.size() > 0 ? 1 : 0))
      return;
    foreach (directory[candidate])
      if (directory[candidate] != STATE_I && !fill_open(candidate) && pending_index(candidate) < 0
          && !(last_fill.exists(candidate) && now - last_fill[candidate] < longint'(storm_settle)))
        lines.push_back(candidate);
    if (lines.size() == 0)
      return;
    line = lines[random_between(0, lines.size() - 1)];
    operation.kind = state_of(line) != STATE_S && random_between(0, 1) == 1 ? EXT_READ : EXT_CLAIM;
    operation.pa = {line, 6'd0};
    operation.bytes = 0;
    operation.data = '0;
    operation.tag = 0;
    operation.earliest = now;
    storm_sent++;
    storm_kind_sent[operation.kind == EXT_READ]++;
    send_invalidation(operation, now, 0);
  endfunction

  always @(negedge clk) begin
    req_credit <= next_req_credit;
    wb_credit <= next_wb_credit;
    fill_valid <= next_fill_valid;
    fill_mshr <= next_fill_mshr;
    fill_beat <= next_fill_beat;
    fill_data <= next_fill_data;
    fill_tag <= next_fill_tag;
    fill_state <= next_fill_state;
    fill_last <= next_fill_last;
    inv_valid <= next_inv_valid;
    inv_kind <= next_inv_kind;
    inv_addr <= next_inv_addr;
  end

endmodule
