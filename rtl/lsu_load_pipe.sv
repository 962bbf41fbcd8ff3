// Load pipe
module lsu_load_pipe
  import lsu_pkg::*;
#(
  parameter int SQ_DEPTH = 16,
  localparam int SQ_PTR_W = $clog2(SQ_DEPTH) + 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    fwd_enable,
  input  logic                    spec_load_enable,

  // load issue, LS0
  input  logic                    ld_valid,
  input  logic [63:0]             ld_base,
  input  logic [11:0]             ld_offset,
  input  logic [2:0]              ld_size,
  input  logic                    ld_signed,
  input  logic [63:0]             ld_cap_base,
  input  logic [64:0]             ld_cap_top,
  input  logic [3:0]              ld_cap_perms,
  input  logic                    ld_cap_tag,
  input  logic                    ld_cap_sealed,
  input  logic [LQ_PTR_W-1:0]     ld_lq_index,
  input  logic [SQ_PTR_W-1:0]     ld_sq_index,
  input  logic                    ld_ready,

  // replay from the load queue, LS0
  input  logic                    replay_valid,
  input  logic [LQ_PTR_W-1:0]     replay_lq_index,
  input  logic [VPN_W-1:0]        replay_page,
  input  logic                    replay_translated,
  input  logic [11:0]             replay_offset,
  input  logic [2:0]              replay_size,
  input  logic                    replay_signed,
  input  logic                    replay_cap_load,
  input  logic [SQ_PTR_W-1:0]     replay_sq_index,

  // queue pointers and flush
  input  logic [LQ_PTR_W-1:0]     lq_tail,
  input  logic                    rob_flush_valid,
  input  logic [LQ_PTR_W-1:0]     rob_flush_lq_index,

  // DTLB, LS2 and LS3
  output logic                    dtlb_req_valid,
  output logic [VPN_W-1:0]        dtlb_req_vpn,
  output logic                    dtlb_req_store,
  input  logic                    dtlb_rsp_hit,
  input  logic [PPN_W-1:0]        dtlb_rsp_ppn,
  input  logic                    dtlb_rsp_fault,
  input  logic                    dtlb_wake,

  // store queue search, LS2 and LS3
  output logic                    search_valid,
  output logic [11:0]             search_offset,
  output logic [2:0]              search_size,
  output logic [SQ_PTR_W-1:0]     search_sq_tail,
  input  logic                    fwd_match,
  input  logic [SQ_PTR_W-1:0]     fwd_index,
  input  logic                    fwd_contained,
  input  logic                    fwd_cap_ok,
  input  logic                    fwd_older_unknown,
  input  logic                    fwd_translated,
  input  logic [PPN_W-1:0]        fwd_ppn,
  input  logic                    fwd_data_valid,
  input  logic [127:0]            fwd_data,
  input  logic                    fwd_tag,
  input  logic                    sd_write_valid,
  input  logic [SQ_PTR_W-1:0]     sd_write_index,

  // store broadcast, ST4
  input  logic                    bcast_valid,
  input  logic [11:0]             bcast_offset,
  input  logic [2:0]              bcast_size,
  input  logic [PPN_W-1:0]        bcast_ppn,
  input  logic [LQ_PTR_W-1:0]     bcast_lq_tail,
  input  logic [SQ_PTR_W-1:0]     bcast_sq_index,

  // cache, LS3 to LS5
  output logic                    ls3_valid,
  output logic [12:4]             ls3_index,
  input  logic                    ls3_grant,
  output logic                    ls4_valid,
  output logic [TAG_W-1:0]        ls4_tag,
  input  logic                    ls4_hit,
  input  logic                    ls4_granule_tag,
  input  logic                    ls4_retry,
  input  logic [127:0]            ls5_data,
  output logic                    miss_valid,
  output logic [LINE_W-1:0]       miss_line,
  output logic [LQ_PTR_W-1:0]     miss_lq_index,
  input  logic [1:0]              miss_mshr,
  input  logic                    miss_wait,
  input  logic [MSHRS-1:0]        mshr_done,
  input  logic                    miss_event,
  input  logic                    line_search_valid,
  input  logic [LINE_W-1:0]       line_search_line,

  // load queue entry write, end of LS3
  output logic                    entry_write_valid,
  output logic [LQ_PTR_W-2:0]     entry_write_index,
  output logic [VPN_W-1:0]        entry_write_page,
  output logic                    entry_write_translated,
  output logic [11:0]             entry_write_offset,
  output logic [2:0]              entry_write_size,
  output logic                    entry_write_signed,
  output logic                    entry_write_cap_load,
  output logic [SQ_PTR_W-1:0]     entry_write_sq_index,

  // load queue outcome, end of LS5
  output logic                    resolve_valid,
  output logic [LQ_PTR_W-2:0]     resolve_index,
  output logic                    resolve_returned,
  output logic                    resolve_faulted,
  output logic                    resolve_forwarded,
  output logic                    resolve_ready,
  output logic                    resolve_wait_translation,
  output logic                    resolve_wait_store_data,
  output logic                    resolve_wait_store_drain,
  output logic                    resolve_wait_store_address,
  output logic                    resolve_wait_mshr,
  output logic                    resolve_wait_miss_event,
  output logic [SQ_PTR_W-1:0]     resolve_link,
  output logic                    violation_valid,
  output logic [LQ_PTR_W-2:0]     violation_index,

  // load result, LS6
  output logic                    ldres_valid,
  output logic [LQ_PTR_W-1:0]     ldres_lq_index,
  output logic [127:0]            ldres_data,
  output logic                    ldres_tag,
  output logic [3:0]              ldres_fault,

  // event pulses
  output logic                    event_blocked_fwd,
  output logic                    event_false_partial
);

  localparam int INDEX_W = LQ_PTR_W - 1;

  // what the load does after LS3
  typedef enum logic [1:0] {
    GO_CACHE,
    GO_FORWARD,
    GO_FAULT,
    GO_WAIT
  } route_t;

  // wait reasons decided in LS3, one-hot
  typedef struct packed {
    logic store_address;
    logic store_drain;
    logic store_data;
    logic translation;
  } wait_t;

  function automatic logic lq_in_range(input logic [INDEX_W-1:0] index,
                                       input logic [LQ_PTR_W-1:0] first,
                                       input logic [LQ_PTR_W-1:0] last);
    if (first[INDEX_W] == last[INDEX_W]) begin
      return index >= first[INDEX_W-1:0] && index < last[INDEX_W-1:0];
    end
    return index >= first[INDEX_W-1:0] || index < last[INDEX_W-1:0];
  endfunction

  function automatic logic sq_in_range(input logic [SQ_PTR_W-2:0] index,
                                       input logic [SQ_PTR_W-1:0] first,
                                       input logic [SQ_PTR_W-1:0] last);
    if (first[SQ_PTR_W-1] == last[SQ_PTR_W-1]) begin
      return index >= first[SQ_PTR_W-2:0] && index < last[SQ_PTR_W-2:0];
    end
    return index >= first[SQ_PTR_W-2:0] || index < last[SQ_PTR_W-2:0];
  endfunction

  // byte ranges [first, last) and [start, stop) share a byte
  function automatic logic bytes_overlap(input logic [3:0] first, input logic [4:0] last,
                                         input logic [3:0] start, input logic [4:0] stop);
    return {1'b0, first} < stop && {1'b0, start} < last;
  endfunction

  // Compute first + 2^size as an increment from bit size, which maps without a carry chain.
  function automatic logic [4:0] end_byte(input logic [3:0] first, input logic [2:0] size);
    logic [4:0] value;
    logic carry;
    logic bit_value;
    value = {1'b0, first};
    carry = 1'b0;
    for (int position = 0; position < 5; position++) begin
      bit_value = value[position];
      if (position == int'(size)) begin
        value[position] = !bit_value;
        carry = bit_value;
      end else if (position > int'(size)) begin
        value[position] = bit_value ^ carry;
        carry = carry && bit_value;
      end
    end
    return value;
  endfunction

  // the flush removes [flush_index, tail)
  function automatic logic squashed(input logic [INDEX_W-1:0] index, input logic flush,
                                    input logic [LQ_PTR_W-1:0] flush_index,
                                    input logic [LQ_PTR_W-1:0] tail);
    return flush && lq_in_range(index, flush_index, tail);
  endfunction

  // overlap on the page offset with the store broadcast
  logic [4:0] store_end;

  assign store_end = end_byte(bcast_offset[3:0], bcast_size);

  function automatic logic offset_overlap(input logic [11:0] store_offset, input logic [4:0] store_stop,
                                          input logic [11:0] offset, input logic [4:0] last);
    return store_offset[11:4] == offset[11:4]
           && bytes_overlap(offset[3:0], last, store_offset[3:0], store_stop);
  endfunction

  // LS0: capture an issue or a replay

  logic issue_take;
  logic capture;
  logic [LQ_PTR_W-1:0] capture_lq_index;
  logic capture_live;

  assign issue_take = ld_valid && ld_ready;
  assign capture = issue_take || replay_valid;
  assign capture_lq_index = replay_valid ? replay_lq_index : ld_lq_index;
  assign capture_live = capture
                        && !squashed(capture_lq_index[INDEX_W-1:0], rob_flush_valid, rob_flush_lq_index, lq_tail);

  logic ls1_live;
  logic ls1_from_queue;
  logic ls1_translated;
  logic [63:0] ls1_base;
  logic [11:0] ls1_offset;
  logic [2:0] ls1_size;
  logic ls1_signed;
  logic ls1_cap_load;
  logic [LQ_PTR_W-1:0] ls1_lq_index;
  logic [SQ_PTR_W-1:0] ls1_sq_index;
  logic [63:0] ls1_cap_base;
  logic [64:0] ls1_cap_top;
  logic [3:0] ls1_cap_perms;
  logic ls1_cap_tag;
  logic ls1_cap_sealed;
  logic operand_clk;
  logic capability_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ls1_live <= 1'b0;
    end else begin
      ls1_live <= capture_live;
    end
  end

  lsu_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(test_enable),
    .gated_clk  (operand_clk)
  );

  // A replay passes its stored address through the address unit as the base with a zero
  // offset, so LS2 always takes the address from the unit's flops.
  always_ff @(posedge operand_clk) begin
    ls1_from_queue <= replay_valid;
    ls1_translated <= replay_valid && replay_translated;
    ls1_base <= replay_valid ? {replay_page, replay_offset} : ld_base;
    ls1_offset <= replay_valid ? 12'd0 : ld_offset;
    ls1_size <= replay_valid ? replay_size : ld_size;
    ls1_signed <= replay_valid ? replay_signed : ld_signed;
    ls1_cap_load <= replay_valid ? replay_cap_load
                                 : ld_size == SIZE_16 && ld_cap_perms[PERM_LOAD_CAP];
    ls1_lq_index <= capture_lq_index;
    ls1_sq_index <= replay_valid ? replay_sq_index : ld_sq_index;
  end

  lsu_clock_gate u_capability_gate (
    .clk        (clk),
    .enable     (issue_take),
    .test_enable(test_enable),
    .gated_clk  (capability_clk)
  );

  always_ff @(posedge capability_clk) begin
    ls1_cap_base <= ld_cap_base;
    ls1_cap_top <= ld_cap_top;
    ls1_cap_perms <= ld_cap_perms;
    ls1_cap_tag <= ld_cap_tag;
    ls1_cap_sealed <= ld_cap_sealed;
  end

  // LS1: address unit

  logic [63:0] ls2_va;
  logic [3:0] ls2_address_fault;

  lsu_addr_unit u_addr_unit (
    .clk       (clk),
    .in_valid  (ls1_live),
    .is_store  (1'b0),
    .base      (ls1_base),
    .offset    (ls1_offset),
    .size      (ls1_size),
    .cap_base  (ls1_cap_base),
    .cap_top   (ls1_cap_top),
    .cap_perms (ls1_cap_perms),
    .cap_tag   (ls1_cap_tag),
    .cap_sealed(ls1_cap_sealed),
    .va        (ls2_va),
    .fault     (ls2_address_fault)
  );

  logic ls1_keep;

  assign ls1_keep = ls1_live
                    && !squashed(ls1_lq_index[INDEX_W-1:0], rob_flush_valid, rob_flush_lq_index, lq_tail);

  logic ls2_live;
  logic ls2_lookup;
  logic ls2_from_queue;
  logic [2:0] ls2_size;
  logic ls2_signed;
  logic ls2_cap_load;
  logic [LQ_PTR_W-1:0] ls2_lq_index;
  logic [SQ_PTR_W-1:0] ls2_sq_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ls2_live <= 1'b0;
      ls2_lookup <= 1'b0;
    end else begin
      ls2_live <= ls1_keep;
      ls2_lookup <= ls1_keep && !ls1_translated;
    end
  end

  always_ff @(posedge clk) begin
    ls2_from_queue <= ls1_from_queue;
    ls2_size <= ls1_size;
    ls2_signed <= ls1_signed;
    ls2_cap_load <= ls1_cap_load;
    ls2_lq_index <= ls1_lq_index;
    ls2_sq_index <= ls1_sq_index;
  end

  // LS2: DTLB lookup and store queue search

  assign dtlb_req_valid = ls2_lookup;
  assign dtlb_req_vpn = ls2_va[63:12];
  assign dtlb_req_store = 1'b0;

  assign search_valid = ls2_live;
  assign search_offset = ls2_va[11:0];
  assign search_size = ls2_size;
  assign search_sq_tail = ls2_sq_index;

  // drop the address unit's verdict on a replay
  logic [3:0] ls2_fault;

  assign ls2_fault = ls2_from_queue ? FAULT_NONE : ls2_address_fault;

  // An older store that broadcasts now was not visible to this search.
  logic [4:0] ls2_end;
  logic ls2_store_hit;

  assign ls2_end = end_byte(ls2_va[3:0], ls2_size);

  assign ls2_store_hit = bcast_valid && lq_in_range(ls2_lq_index[INDEX_W-1:0], bcast_lq_tail, lq_tail)
                         && offset_overlap(bcast_offset, store_end, ls2_va[11:0], ls2_end);

  logic ls2_keep;

  assign ls2_keep = ls2_live
                    && !squashed(ls2_lq_index[INDEX_W-1:0], rob_flush_valid, rob_flush_lq_index, lq_tail);

  logic ls3_live;
  logic ls3_lookup;
  logic [63:0] ls3_va;
  logic [3:0] ls3_address_fault;
  logic [2:0] ls3_size;
  logic [4:0] ls3_end;
  logic ls3_signed;
  logic ls3_cap_load;
  logic [LQ_PTR_W-1:0] ls3_lq_index;
  logic [SQ_PTR_W-1:0] ls3_sq_index;
  logic ls3_rerun;
  logic address_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ls3_live <= 1'b0;
    end else begin
      ls3_live <= ls2_keep;
    end
  end

  always_ff @(posedge clk) begin
    ls3_lookup <= ls2_lookup;
    ls3_address_fault <= ls2_fault;
    ls3_size <= ls2_size;
    ls3_end <= ls2_end;
    ls3_signed <= ls2_signed;
    ls3_cap_load <= ls2_cap_load;
    ls3_lq_index <= ls2_lq_index;
    ls3_sq_index <= ls2_sq_index;
    ls3_rerun <= ls2_store_hit;
  end

  lsu_clock_gate u_address_gate (
    .clk        (clk),
    .enable     (ls2_live),
    .test_enable(test_enable),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    ls3_va <= ls2_va;
  end

  // LS3: translation, forwarding decision, tag read

  logic tlb_hit;
  logic tlb_fault;
  logic tlb_miss;
  logic translated;
  logic [PPN_W-1:0] ppn;
  logic [3:0] fault;
  logic hold_for_stores;

  assign tlb_hit = ls3_lookup && dtlb_rsp_hit && !dtlb_rsp_fault;
  assign tlb_fault = ls3_lookup && dtlb_rsp_fault;
  assign tlb_miss = ls3_lookup && !dtlb_rsp_hit && !dtlb_rsp_fault;
  assign translated = !ls3_lookup || tlb_hit;
  assign ppn = ls3_lookup ? dtlb_rsp_ppn : ls3_va[PPN_W+11:12];
  assign fault = ls3_address_fault != FAULT_NONE ? ls3_address_fault
                 : tlb_fault ? FAULT_TRANSLATION : FAULT_NONE;
  assign hold_for_stores = !spec_load_enable && fwd_older_unknown;

  // request the tag read from flops only
  assign ls3_valid = ls3_live && ls3_address_fault == FAULT_NONE && !fwd_match && !hold_for_stores
                     && !ls3_rerun;
  assign ls3_index = {ppn[0], ls3_va[11:4]};

  // decide the route
  logic page_equal;
  logic forwardable;
  logic blocked;
  logic false_partial;
  route_t route;
  wait_t waits;
  logic lost_bank;

  assign page_equal = ppn == fwd_ppn;
  assign forwardable = fwd_enable && (ls3_size == SIZE_16 ? fwd_cap_ok : fwd_contained);

  always_comb begin
    route = GO_WAIT;
    waits = '0;
    blocked = 1'b0;
    false_partial = 1'b0;
    lost_bank = 1'b0;
    if (fault != FAULT_NONE) begin
      route = GO_FAULT;
    end else if (tlb_miss) begin
      waits.translation = 1'b1;
    end else if (hold_for_stores) begin
      waits.store_address = 1'b1;
    end else if (fwd_match) begin
      if (!fwd_translated) begin
        waits.store_drain = 1'b1;
      end else if (!page_equal) begin
        waits.store_drain = 1'b1;
        false_partial = 1'b1;
      end else if (forwardable && fwd_data_valid) begin
        route = GO_FORWARD;
      end else if (forwardable) begin
        waits.store_data = 1'b1;
      end else begin
        waits.store_drain = 1'b1;
        blocked = 1'b1;
      end
    end else if (!ls3_grant) begin
      lost_bank = 1'b1;
    end else begin
      route = GO_CACHE;
    end
  end

  // watch for conflicting stores and lines
  // Wakes seen here are matched against the wait reason in LS4, which keeps them off the
  // page compare path.
  logic ls3_store_hit;
  logic ls3_line_hit;

  assign ls3_store_hit = bcast_valid && lq_in_range(ls3_lq_index[INDEX_W-1:0], bcast_lq_tail, lq_tail)
                         && offset_overlap(bcast_offset, store_end, ls3_va[11:0], ls3_end);
  assign ls3_line_hit = line_search_valid && ls3_va[11:6] == line_search_line[5:0];

  // write the queue entry
  assign entry_write_valid = ls3_live;
  assign entry_write_index = ls3_lq_index[INDEX_W-1:0];
  assign entry_write_page = tlb_hit ? {{(VPN_W-PPN_W){1'b0}}, dtlb_rsp_ppn} : ls3_va[63:12];
  assign entry_write_translated = translated;
  assign entry_write_offset = ls3_va[11:0];
  assign entry_write_size = ls3_size;
  assign entry_write_signed = ls3_signed;
  assign entry_write_cap_load = ls3_cap_load;
  assign entry_write_sq_index = ls3_sq_index;

  logic ls3_keep;

  assign ls3_keep = ls3_live
                    && !squashed(ls3_lq_index[INDEX_W-1:0], rob_flush_valid, rob_flush_lq_index, lq_tail);

  logic ls4_live;
  route_t ls4_route;
  wait_t ls4_waits;
  logic [SQ_PTR_W-1:0] ls4_link;
  logic ls4_rerun;
  logic ls4_seen_translation;
  logic ls4_seen_store_data;
  logic ls4_seen_store_address;
  logic ls4_translated;
  logic [PPN_W-1:0] ls4_ppn;
  logic [11:0] ls4_offset;
  logic [2:0] ls4_size;
  logic [4:0] ls4_end;
  logic ls4_signed;
  logic ls4_cap_load;
  logic [LQ_PTR_W-1:0] ls4_lq_index;
  logic [SQ_PTR_W-1:0] ls4_sq_index;
  logic [3:0] ls4_fault;
  logic [127:0] ls4_fwd_data;
  logic ls4_fwd_tag;
  logic forward_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ls4_live <= 1'b0;
      event_blocked_fwd <= 1'b0;
      event_false_partial <= 1'b0;
    end else begin
      ls4_live <= ls3_keep;
      event_blocked_fwd <= ls3_live && !ls3_rerun && blocked;
      event_false_partial <= ls3_live && !ls3_rerun && false_partial;
    end
  end

  always_ff @(posedge clk) begin
    ls4_route <= route;
    ls4_waits <= waits;
    ls4_link <= fwd_index;
    ls4_rerun <= ls3_rerun || lost_bank || ls3_store_hit || ls3_line_hit;
    ls4_seen_translation <= dtlb_wake;
    ls4_seen_store_data <= sd_write_valid && sd_write_index == fwd_index;
    ls4_seen_store_address <= bcast_valid;
    ls4_translated <= translated;
    ls4_ppn <= ppn;
    ls4_offset <= ls3_va[11:0];
    ls4_size <= ls3_size;
    ls4_end <= ls3_end;
    ls4_signed <= ls3_signed;
    ls4_cap_load <= ls3_cap_load;
    ls4_lq_index <= ls3_lq_index;
    ls4_sq_index <= ls3_sq_index;
    ls4_fault <= fault;
  end

  lsu_clock_gate u_forward_gate (
    .clk        (clk),
    .enable     (ls3_live && fwd_match),
    .test_enable(test_enable),
    .gated_clk  (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    ls4_fwd_data <= fwd_data;
    ls4_fwd_tag <= fwd_tag;
  end

  // LS4: tag compare in the cache, commit to a result

  assign ls4_valid = ls4_live && ls4_route == GO_CACHE && !ls4_rerun;
  assign ls4_tag = ls4_ppn[PPN_W-1:1];

  logic ls4_store_hit;
  logic ls4_line_hit;
  logic ls4_wake;
  logic restart;
  logic returned;
  logic missed;

  assign ls4_store_hit = bcast_valid && lq_in_range(ls4_lq_index[INDEX_W-1:0], bcast_lq_tail, lq_tail)
                         && offset_overlap(bcast_offset, store_end, ls4_offset, ls4_end)
                         && (!ls4_translated || ls4_ppn == bcast_ppn);
  assign ls4_line_hit = line_search_valid && ls4_offset[11:6] == line_search_line[5:0]
                        && (!ls4_translated || ls4_ppn == line_search_line[LINE_W-1:6]);
  assign ls4_wake = (ls4_waits.translation && (dtlb_wake || ls4_seen_translation))
                    || (ls4_waits.store_data
                        && ((sd_write_valid && sd_write_index == ls4_link) || ls4_seen_store_data))
                    || (ls4_waits.store_address && (bcast_valid || ls4_seen_store_address));
  assign restart = ls4_rerun || ls4_store_hit || ls4_line_hit;

  // A load counts as returned from the end of LS4. A faulted load returns its fault even
  // when a store or line matched it, because a replay would skip the address checks.
  always_comb begin
    returned = 1'b0;
    missed = 1'b0;
    case (ls4_route)
      GO_FAULT: returned = 1'b1;
      GO_FORWARD: returned = !restart;
      GO_CACHE: begin
        returned = !restart && ls4_hit && !ls4_retry;
        missed = !restart && !ls4_hit && !ls4_retry;
      end
      default: ;
    endcase
  end

  // precompute the extension for LS5
  logic [15:0] keep_bytes;
  logic [4:0] sign_select;
  logic [4:0] byte_count;

  assign byte_count = 5'd1 << ls4_size;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      keep_bytes[k] = ls4_route != GO_FAULT && 5'(k) < byte_count;
    end
    for (int s = 0; s < 5; s++) begin
      sign_select[s] = ls4_route != GO_FAULT && ls4_signed && ls4_size == 3'(s);
    end
  end

  logic ls4_keep;

  assign ls4_keep = ls4_live
                    && !squashed(ls4_lq_index[INDEX_W-1:0], rob_flush_valid, rob_flush_lq_index, lq_tail);

  logic ls5_live;
  logic ls5_returned;
  logic ls5_missed;
  logic ls5_forwarded;
  wait_t ls5_waits;
  logic [SQ_PTR_W-1:0] ls5_link;
  logic ls5_rerun;
  logic ls5_translated;
  logic [PPN_W-1:0] ls5_ppn;
  logic [11:0] ls5_offset;
  logic [4:0] ls5_end;
  logic [LQ_PTR_W-1:0] ls5_lq_index;
  logic [SQ_PTR_W-1:0] ls5_sq_index;
  logic [3:0] ls5_fault;
  logic ls5_tag;
  logic [15:0] ls5_keep_bytes;
  logic [4:0] ls5_sign_select;
  logic [127:0] ls5_fwd_data;
  logic result_forward_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ls5_live <= 1'b0;
    end else begin
      ls5_live <= ls4_keep;
    end
  end

  always_ff @(posedge clk) begin
    ls5_returned <= returned;
    ls5_missed <= missed;
    ls5_forwarded <= ls4_route == GO_FORWARD;
    ls5_waits <= ls4_waits;
    ls5_link <= ls4_link;
    ls5_rerun <= restart || (ls4_route == GO_CACHE && ls4_retry) || ls4_wake;
    ls5_translated <= ls4_translated;
    ls5_ppn <= ls4_ppn;
    ls5_offset <= ls4_offset;
    ls5_end <= ls4_end;
    ls5_lq_index <= ls4_lq_index;
    ls5_sq_index <= ls4_sq_index;
    ls5_fault <= ls4_fault;
    ls5_tag <= ls4_cap_load
               && (ls4_route == GO_FORWARD ? ls4_fwd_tag : ls4_route == GO_CACHE && ls4_granule_tag);
    ls5_keep_bytes <= keep_bytes;
    ls5_sign_select <= sign_select;
  end

  lsu_clock_gate u_result_forward_gate (
    .clk        (clk),
    .enable     (ls4_live && ls4_route == GO_FORWARD),
    .test_enable(test_enable),
    .gated_clk  (result_forward_clk)
  );

  always_ff @(posedge result_forward_clk) begin
    ls5_fwd_data <= ls4_fwd_data;
  end

  // LS5: miss request, alignment, outcome to the queue

  assign miss_valid = ls5_live && ls5_missed;
  assign miss_line = {ls5_ppn, ls5_offset[11:6]};
  assign miss_lq_index = ls5_lq_index;

  // align the granule and extend
  logic [127:0] aligned;
  logic [127:0] raw;
  logic sign;
  logic [127:0] result;

  assign aligned = ls5_data >> {ls5_offset[3:0], 3'b000};
  assign raw = ls5_forwarded ? ls5_fwd_data : aligned;
  assign sign = |(ls5_sign_select & {raw[127], raw[63], raw[31], raw[15], raw[7]});

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      result[8*k +: 8] = ls5_keep_bytes[k] ? raw[8*k +: 8] : {8{sign}};
    end
  end

  // check ordering against stores and lines
  logic ls5_store_hit;
  logic ls5_line_hit;
  logic forwarded_from_younger;

  assign ls5_store_hit = bcast_valid && lq_in_range(ls5_lq_index[INDEX_W-1:0], bcast_lq_tail, lq_tail)
                         && offset_overlap(bcast_offset, store_end, ls5_offset, ls5_end)
                         && (!ls5_translated || ls5_ppn == bcast_ppn);
  assign ls5_line_hit = line_search_valid && ls5_offset[11:6] == line_search_line[5:0]
                        && (!ls5_translated || ls5_ppn == line_search_line[LINE_W-1:6]);
  assign forwarded_from_younger = ls5_forwarded
                                  && sq_in_range(ls5_link[SQ_PTR_W-2:0], bcast_sq_index, ls5_sq_index);

  assign violation_valid = ls5_live && ls5_returned && ls5_fault == FAULT_NONE
                           && ((ls5_store_hit && !forwarded_from_younger) || ls5_line_hit);
  assign violation_index = ls5_lq_index[INDEX_W-1:0];

  // report the outcome
  logic ls5_wake;

  assign ls5_wake = (ls5_waits.translation && dtlb_wake)
                    || (ls5_waits.store_data && sd_write_valid && sd_write_index == ls5_link)
                    || (ls5_waits.store_address && bcast_valid)
                    || (ls5_missed && (miss_wait ? miss_event : mshr_done[miss_mshr]));

  assign resolve_valid = ls5_live;
  assign resolve_index = ls5_lq_index[INDEX_W-1:0];
  assign resolve_returned = ls5_returned;
  assign resolve_faulted = ls5_fault != FAULT_NONE;
  assign resolve_forwarded = ls5_forwarded;
  assign resolve_ready = ls5_rerun || ls5_store_hit || ls5_line_hit || ls5_wake;
  assign resolve_wait_translation = ls5_waits.translation;
  assign resolve_wait_store_data = ls5_waits.store_data;
  assign resolve_wait_store_drain = ls5_waits.store_drain;
  assign resolve_wait_store_address = ls5_waits.store_address;
  assign resolve_wait_mshr = ls5_missed && !miss_wait;
  assign resolve_wait_miss_event = ls5_missed && miss_wait;
  assign resolve_link = ls5_missed ? SQ_PTR_W'(miss_mshr) : ls5_link;

  logic ls5_keep;

  assign ls5_keep = ls5_live && ls5_returned
                    && !squashed(ls5_lq_index[INDEX_W-1:0], rob_flush_valid, rob_flush_lq_index, lq_tail);

  // LS6: result flops

  logic result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ldres_valid <= 1'b0;
    end else begin
      ldres_valid <= ls5_keep;
    end
  end

  lsu_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (ls5_live),
    .test_enable(test_enable),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    ldres_lq_index <= ls5_lq_index;
    ldres_data <= result;
    ldres_tag <= ls5_tag;
    ldres_fault <= ls5_fault;
  end

endmodule
