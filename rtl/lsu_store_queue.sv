// Store queue
module lsu_store_queue
  import lsu_pkg::*;
#(
  parameter int SQ_DEPTH = 16,
  localparam int SQ_PTR_W = $clog2(SQ_DEPTH) + 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        init_done,

  // allocation, retire and flush
  input  logic [1:0]                  rob_sq_alloc,
  input  logic [1:0]                  rob_sq_retire,
  input  logic                        flush_valid,
  input  logic [SQ_PTR_W-1:0]         flush_sq_tail,
  output logic                        rob_sq_ready,
  output logic                        rob_sq_empty,
  output logic                        event_sq_full,

  // address write, end of ST3
  input  logic                        addr_write_valid,
  input  logic [SQ_PTR_W-1:0]         addr_write_index,
  input  logic [11:0]                 addr_write_offset,
  input  logic [2:0]                  addr_write_size,
  input  logic [VPN_W-1:0]            addr_write_page,
  input  logic                        addr_write_translated,
  input  logic [3:0]                  addr_write_fault,
  input  logic                        addr_write_store_cap,
  input  logic [LQ_PTR_W-1:0]         addr_write_lq_index,

  // translation retry
  input  logic                        dtlb_wake,
  output logic                        retry_valid,
  output logic [SQ_PTR_W-1:0]         retry_index,
  output logic [VPN_W-1:0]            retry_vpn,
  output logic [11:0]                 retry_offset,
  output logic [2:0]                  retry_size,
  output logic                        retry_store_cap,
  output logic [LQ_PTR_W-1:0]         retry_lq_index,
  input  logic                        retry_take,

  // store data
  input  logic                        sd_valid,
  input  logic [SQ_PTR_W-1:0]         sd_sq_index,
  input  logic [127:0]                sd_data,
  input  logic                        sd_tag,
  output logic                        sd_ready,

  // LS2 search
  input  logic [1:0]                  search_valid,
  input  logic [1:0][11:0]            search_offset,
  input  logic [1:0][2:0]             search_size,
  input  logic [1:0][SQ_PTR_W-1:0]    search_sq_tail,

  // LS3 answer
  output logic [1:0]                  fwd_match,
  output logic [1:0][SQ_PTR_W-1:0]    fwd_index,
  output logic [1:0]                  fwd_contained,
  output logic [1:0]                  fwd_cap_ok,
  output logic [1:0]                  fwd_older_unknown,
  output logic [1:0]                  fwd_translated,
  output logic [1:0][PPN_W-1:0]       fwd_ppn,
  output logic [1:0]                  fwd_data_valid,
  output logic [1:0][127:0]           fwd_data,
  output logic [1:0]                  fwd_tag,

  // wakes for waiting loads
  output logic                        sd_write_valid,
  output logic [SQ_PTR_W-1:0]         sd_write_index,
  output logic [SQ_PTR_W-1:0]         sq_head,

  // drain head
  output logic                        drain_valid,
  output logic [PA_W-1:4]             drain_pa,
  output logic [15:0]                 drain_mask,
  output logic [127:0]                drain_data,
  output logic                        drain_tag_write,
  input  logic                        drain_done
);

  localparam int INDEX_W = SQ_PTR_W - 1;
  localparam logic [INDEX_W:0] DEPTH = SQ_DEPTH[INDEX_W:0];

  typedef logic [SQ_PTR_W-1:0] pointer_t;
  typedef logic [INDEX_W-1:0] index_t;
  typedef logic [SQ_DEPTH-1:0] entry_vector_t;

  // pointer helpers
  function automatic pointer_t advance(input pointer_t pointer, input logic [1:0] amount);
    logic [INDEX_W:0] sum;
    pointer_t result;
    sum = {1'b0, pointer[INDEX_W-1:0]} + {{(INDEX_W-1){1'b0}}, amount};
    if (sum >= DEPTH) begin
      result = {!pointer[INDEX_W], index_t'(sum - DEPTH)};
    end else begin
      result = {pointer[INDEX_W], sum[INDEX_W-1:0]};
    end
    return result;
  endfunction

  function automatic logic is_older(input pointer_t first, input pointer_t second);
    logic result;
    if (first[INDEX_W] == second[INDEX_W]) begin
      result = first[INDEX_W-1:0] < second[INDEX_W-1:0];
    end else begin
      result = first[INDEX_W-1:0] > second[INDEX_W-1:0];
    end
    return result;
  endfunction

  function automatic entry_vector_t select(input index_t index);
    entry_vector_t result;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      result[i] = index == index_t'(i);
    end
    return result;
  endfunction

  function automatic entry_vector_t at_or_above(input index_t index);
    entry_vector_t result;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      result[i] = index_t'(i) >= index;
    end
    return result;
  endfunction

  // entries in the circular range [first, last)
  function automatic entry_vector_t between(input pointer_t first, input pointer_t last);
    entry_vector_t from_first;
    entry_vector_t below_last;
    from_first = at_or_above(first[INDEX_W-1:0]);
    below_last = ~at_or_above(last[INDEX_W-1:0]);
    return (first[INDEX_W] == last[INDEX_W]) ? (from_first & below_last) : (from_first | below_last);
  endfunction

  function automatic entry_vector_t positions_above(input int position);
    return entry_vector_t'({SQ_DEPTH{1'b1}} << (position + 1));
  endfunction

  function automatic entry_vector_t positions_below(input int position);
    return ~entry_vector_t'({SQ_DEPTH{1'b1}} << position);
  endfunction

  function automatic logic [15:0] byte_mask(input logic [3:0] offset_low, input logic [2:0] size);
    logic [15:0] width_mask;
    case (size)
      SIZE_1:  width_mask = 16'h0001;
      SIZE_2:  width_mask = 16'h0003;
      SIZE_4:  width_mask = 16'h000f;
      SIZE_8:  width_mask = 16'h00ff;
      default: width_mask = 16'hffff;
    endcase
    return width_mask << offset_low;
  endfunction

  // pointers
  pointer_t head_q;
  pointer_t commit_q;
  pointer_t tail_q;

  // entry storage
  logic [SQ_DEPTH-1:0][11:0]          entry_offset;
  logic [SQ_DEPTH-1:0][15:0]          entry_mask;
  logic [SQ_DEPTH-1:0][2:0]           entry_size;
  logic [SQ_DEPTH-1:0][VPN_W-1:0]     entry_page;
  logic [SQ_DEPTH-1:0][LQ_PTR_W-1:0]  entry_lq_index;
  entry_vector_t                      entry_store_cap;
  entry_vector_t                      entry_translated;
  entry_vector_t                      entry_fault;
  logic [SQ_DEPTH-1:0][127:0]         entry_data;
  entry_vector_t                      entry_sd_tag;

  // entry state
  entry_vector_t entry_addr_known;
  entry_vector_t entry_data_valid;
  entry_vector_t entry_woken;

  // derived entry fields
  logic [SQ_DEPTH-1:0][PPN_W-1:0] entry_ppn;
  logic [SQ_DEPTH-1:0][7:0]       entry_granule;
  logic [SQ_DEPTH-1:0][3:0]       entry_low;
  entry_vector_t                  entry_size16;
  entry_vector_t                  entry_tag;

  assign entry_tag = entry_sd_tag & entry_store_cap & entry_size16;

  // ranges of the queue
  entry_vector_t unretired;

  assign unretired = between(commit_q, tail_q);

  // accept allocations
  logic       ready_q;
  logic [1:0] alloc_count;

  assign alloc_count = (ready_q && !flush_valid) ? rob_sq_alloc : 2'd0;

  // select the entries to clear on allocation
  entry_vector_t tail_select;
  entry_vector_t allocate;

  assign tail_select = select(tail_q[INDEX_W-1:0]);

  always_comb begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      allocate[i] = (tail_select[i] && alloc_count != 2'd0)
                 || (tail_select[(i + SQ_DEPTH - 1) % SQ_DEPTH] && alloc_count == 2'd2);
    end
  end

  // decode the writes
  logic          sd_ready_q;
  entry_vector_t address_write;
  entry_vector_t data_write;

  assign address_write = addr_write_valid ? select(addr_write_index[INDEX_W-1:0]) : '0;
  assign data_write = (sd_valid && sd_ready_q) ? select(sd_sq_index[INDEX_W-1:0]) : '0;

  // The wrap bit of the written index is not needed to find the entry.
  logic unused_write_wrap;

  assign unused_write_wrap = addr_write_index[INDEX_W];

  // write entries through their own clock gates
  logic [15:0] write_mask;

  assign write_mask = byte_mask(addr_write_offset[3:0], addr_write_size);

  for (genvar i = 0; i < SQ_DEPTH; i++) begin : g_entry
    logic               address_clk;
    logic               data_clk;
    logic [11:0]        offset_q;
    logic [15:0]        mask_q;
    logic [2:0]         size_q;
    logic [VPN_W-1:0]   page_q;
    logic [LQ_PTR_W-1:0] lq_index_q;
    logic               store_cap_q;
    logic               translated_q;
    logic               fault_q;
    logic [127:0]       data_q;
    logic               sd_tag_q;

    lsu_clock_gate u_address_gate (
      .clk        (clk),
      .enable     (address_write[i]),
      .test_enable(test_enable),
      .gated_clk  (address_clk)
    );

    always_ff @(posedge address_clk) begin
      offset_q <= addr_write_offset;
      mask_q <= write_mask;
      size_q <= addr_write_size;
      page_q <= addr_write_page;
      lq_index_q <= addr_write_lq_index;
      store_cap_q <= addr_write_store_cap;
      translated_q <= addr_write_translated;
      fault_q <= addr_write_fault != FAULT_NONE;
    end

    lsu_clock_gate u_data_gate (
      .clk        (clk),
      .enable     (data_write[i]),
      .test_enable(test_enable),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= sd_data;
      sd_tag_q <= sd_tag;
    end

    assign entry_offset[i] = offset_q;
    assign entry_granule[i] = offset_q[11:4];
    assign entry_low[i] = offset_q[3:0];
    assign entry_ppn[i] = page_q[PPN_W-1:0];
    assign entry_size16[i] = size_q == SIZE_16;
    assign entry_mask[i] = mask_q;
    assign entry_size[i] = size_q;
    assign entry_page[i] = page_q;
    assign entry_lq_index[i] = lq_index_q;
    assign entry_store_cap[i] = store_cap_q;
    assign entry_translated[i] = translated_q;
    assign entry_fault[i] = fault_q;
    assign entry_data[i] = data_q;
    assign entry_sd_tag[i] = sd_tag_q;
  end

  // pick the oldest woken store waiting for translation
  // The pick is registered for timing and is one cycle old when offered. An entry written
  // in the picking cycle is skipped and a flush cancels the pick, so the offer never names
  // a removed or finished entry. The store pipe holds back an offer whose entry it still
  // carries.
  entry_vector_t retry_candidate;
  entry_vector_t retry_upper;
  entry_vector_t retry_lower;
  entry_vector_t retry_pick;
  logic          retry_any_upper;

  assign retry_candidate = unretired & entry_addr_known & ~entry_translated & ~entry_fault & entry_woken
                         & ~address_write;
  assign retry_upper = retry_candidate & at_or_above(commit_q[INDEX_W-1:0]);
  assign retry_lower = retry_candidate & ~at_or_above(commit_q[INDEX_W-1:0]);
  assign retry_any_upper = |retry_upper;

  always_comb begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      retry_pick[i] = (retry_upper[i] && !(|(retry_upper & positions_below(i))))
                   || (retry_lower[i] && !retry_any_upper && !(|(retry_lower & positions_below(i))));
    end
  end

  logic          retry_valid_q;
  logic          retry_wrap_q;
  entry_vector_t retry_pick_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid_q <= 1'b0;
    end else begin
      retry_valid_q <= |retry_candidate && !flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    retry_wrap_q <= commit_q[INDEX_W] ^ !retry_any_upper;
    retry_pick_q <= retry_pick;
  end

  // read the offered entry
  index_t retry_position;

  always_comb begin
    retry_position = '0;
    retry_vpn = '0;
    retry_offset = '0;
    retry_size = '0;
    retry_store_cap = 1'b0;
    retry_lq_index = '0;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      retry_position |= retry_pick_q[i] ? index_t'(i) : '0;
      retry_vpn |= retry_pick_q[i] ? entry_page[i] : '0;
      retry_offset |= retry_pick_q[i] ? entry_offset[i] : '0;
      retry_size |= retry_pick_q[i] ? entry_size[i] : '0;
      retry_store_cap |= retry_pick_q[i] && entry_store_cap[i];
      retry_lq_index |= retry_pick_q[i] ? entry_lq_index[i] : '0;
    end
  end

  assign retry_valid = retry_valid_q;
  assign retry_index = {retry_wrap_q, retry_position};

  // update the entry state
  // The state has no reset and a store removed by a flush while in ST3 still writes its
  // entry. Both are harmless, because every reader is limited to allocated entries and
  // allocation clears the state.
  // A retried entry ignores wakes until its pass writes it again, and that write also clears
  // the mark of a pass that a flush dropped. The pass looks up the DTLB in or after the
  // cycle of such a wake, and a second offer would waste the st_ready slot given up for it.
  entry_vector_t retry_clear;
  entry_vector_t entry_retrying;

  assign retry_clear = retry_take ? retry_pick_q : '0;

  always_ff @(posedge clk) begin
    entry_addr_known <= (entry_addr_known | address_write) & ~allocate;
    entry_data_valid <= (entry_data_valid | data_write) & ~allocate;
    entry_retrying <= (entry_retrying | retry_clear) & ~address_write;
    entry_woken <= (address_write & {SQ_DEPTH{dtlb_wake}})
                 | (~address_write & ~retry_clear & (entry_woken | ({SQ_DEPTH{dtlb_wake}} & ~entry_retrying)));
  end

  // read the head entry
  entry_vector_t head_select;
  logic [11:0]   head_offset;
  logic [15:0]   head_mask;
  logic [PPN_W-1:0] head_ppn;
  logic [127:0]  head_data;
  logic          head_retired;

  assign head_select = select(head_q[INDEX_W-1:0]);
  assign head_retired = head_q != commit_q;

  always_comb begin
    head_offset = '0;
    head_mask = '0;
    head_ppn = '0;
    head_data = '0;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      head_offset |= head_select[i] ? entry_offset[i] : '0;
      head_mask |= head_select[i] ? entry_mask[i] : '0;
      head_ppn |= head_select[i] ? entry_ppn[i] : '0;
      head_data |= head_select[i] ? entry_data[i] : '0;
    end
  end

  // offer the head to the drain
  logic pop;

  assign drain_valid = head_retired && |(head_select & entry_translated & entry_data_valid);
  assign drain_pa = {head_ppn, head_offset[11:4]};
  assign drain_mask = head_mask;
  assign drain_data = head_data << {head_offset[3:0], 3'b000};
  assign drain_tag_write = |(head_select & entry_tag);
  assign pop = drain_done && drain_valid;

  // advance the pointers
  pointer_t head_next;
  pointer_t commit_next;
  pointer_t flush_point;
  pointer_t tail_next;

  assign head_next = advance(head_q, {1'b0, pop});
  assign commit_next = advance(commit_q, rob_sq_retire);
  assign flush_point = is_older(flush_sq_tail, commit_next) ? commit_next : flush_sq_tail;
  assign tail_next = flush_valid ? flush_point : advance(tail_q, alloc_count);

  // look ahead at the occupancy
  // A flush can only lower the occupancy, so the flush cycle takes the figures without it
  // and the exact ones follow a cycle later. This keeps the late flush index off both flops.
  logic [INDEX_W:0]   occupancy;
  logic [INDEX_W+1:0] room_limit;
  logic [2:0]         ready_for;
  logic               ready_after;
  logic               ready_next;
  logic               empty_next;

  assign occupancy = (tail_q[INDEX_W] == head_q[INDEX_W])
                   ? {1'b0, tail_q[INDEX_W-1:0]} - {1'b0, head_q[INDEX_W-1:0]}
                   : {1'b0, tail_q[INDEX_W-1:0]} + DEPTH - {1'b0, head_q[INDEX_W-1:0]};
  assign room_limit = {1'b0, DEPTH} - (INDEX_W+2)'(2) + (INDEX_W+2)'(pop);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      ready_for[k] = {1'b0, occupancy} + (INDEX_W+2)'(k) <= room_limit;
    end
  end

  always_comb begin
    case (alloc_count)
      2'd1:    ready_after = ready_for[1];
      2'd2:    ready_after = ready_for[2];
      default: ready_after = ready_for[0];
    endcase
  end

  assign ready_next = init_done && ready_after;
  assign empty_next = alloc_count == 2'd0 && occupancy == {{INDEX_W{1'b0}}, pop};

  // register pointers, status and wakes
  logic empty_q;
  logic sd_write_valid_q;
  pointer_t sd_write_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      commit_q <= '0;
      tail_q <= '0;
      ready_q <= 1'b0;
      empty_q <= 1'b1;
      sd_ready_q <= 1'b0;
      sd_write_valid_q <= 1'b0;
    end else begin
      head_q <= head_next;
      commit_q <= commit_next;
      tail_q <= tail_next;
      ready_q <= ready_next;
      empty_q <= empty_next;
      sd_ready_q <= init_done;
      sd_write_valid_q <= sd_valid && sd_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    sd_write_index_q <= sd_sq_index;
  end

  assign rob_sq_ready = ready_q;
  assign rob_sq_empty = empty_q;
  // count only after the tag clear; sd_ready_q is init_done a cycle late, as ready_q
  assign event_sq_full = sd_ready_q && !ready_q;
  assign sd_ready = sd_ready_q;
  assign sd_write_valid = sd_write_valid_q;
  assign sd_write_index = sd_write_index_q;
  assign sq_head = head_q;

  // search ports
  for (genvar p = 0; p < 2; p++) begin : g_search
    logic [15:0]   load_mask;
    logic          load_size16;
    entry_vector_t in_range;
    entry_vector_t below_tail;
    entry_vector_t same_granule;
    entry_vector_t overlap;
    entry_vector_t contains;
    entry_vector_t candidate;
    entry_vector_t lower;
    entry_vector_t upper;
    entry_vector_t pick;
    logic          any_lower;

    // compare the load with every older store
    assign load_mask = byte_mask(search_offset[p][3:0], search_size[p]);
    assign load_size16 = search_size[p] == SIZE_16;
    assign in_range = search_valid[p] ? between(head_q, search_sq_tail[p]) : '0;
    assign below_tail = ~at_or_above(search_sq_tail[p][INDEX_W-1:0]);

    always_comb begin
      for (int i = 0; i < SQ_DEPTH; i++) begin
        same_granule[i] = entry_granule[i] == search_offset[p][11:4];
        overlap[i] = |(entry_mask[i] & load_mask);
        contains[i] = !(|(load_mask & ~entry_mask[i]));
      end
    end

    assign candidate = in_range & entry_addr_known & ~entry_fault & same_granule & overlap;

    // pick the youngest candidate below the tail, else the youngest past the wrap point
    assign lower = candidate & below_tail;
    assign upper = candidate & ~below_tail;
    assign any_lower = |lower;

    always_comb begin
      for (int i = 0; i < SQ_DEPTH; i++) begin
        pick[i] = (lower[i] && !(|(lower & positions_above(i))))
               || (upper[i] && !any_lower && !(|(upper & positions_above(i))));
      end
    end

    // register the pick and its flags
    // The flags that depend on the pick are selected in LS3, to keep LS2 to the search.
    logic          match_q;
    logic          older_unknown_q;
    entry_vector_t pick_q;
    logic          lower_q;
    logic          tail_wrap_q;
    entry_vector_t contains_q;
    logic          load_size16_q;
    logic [3:0]    load_low_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        match_q <= 1'b0;
        older_unknown_q <= 1'b0;
      end else begin
        match_q <= |candidate;
        older_unknown_q <= |(in_range & ~entry_addr_known);
      end
    end

    always_ff @(posedge clk) begin
      pick_q <= pick;
      lower_q <= any_lower;
      tail_wrap_q <= search_sq_tail[p][INDEX_W];
      contains_q <= contains;
      load_size16_q <= load_size16;
      load_low_q <= search_offset[p][3:0];
    end

    // read the picked entry in LS3
    index_t           pick_position;
    logic [PPN_W-1:0] picked_ppn;
    logic [127:0]     picked_data;
    logic [3:0]       picked_low;
    logic [3:0]       shift;

    always_comb begin
      pick_position = '0;
      picked_ppn = '0;
      picked_data = '0;
      picked_low = '0;
      for (int i = 0; i < SQ_DEPTH; i++) begin
        pick_position |= pick_q[i] ? index_t'(i) : '0;
        picked_ppn |= pick_q[i] ? entry_ppn[i] : '0;
        picked_data |= pick_q[i] ? entry_data[i] : '0;
        picked_low |= pick_q[i] ? entry_low[i] : '0;
      end
    end

    // align the load's first byte to bit 0
    assign shift = load_low_q - picked_low;

    assign fwd_match[p] = match_q;
    assign fwd_index[p] = {tail_wrap_q ^ !lower_q, pick_position};
    assign fwd_contained[p] = |(pick_q & contains_q);
    assign fwd_cap_ok[p] = load_size16_q && |(pick_q & entry_size16);
    assign fwd_older_unknown[p] = older_unknown_q;
    assign fwd_translated[p] = |(pick_q & entry_translated);
    assign fwd_ppn[p] = picked_ppn;
    assign fwd_data_valid[p] = |(pick_q & entry_data_valid);
    assign fwd_data[p] = picked_data >> {shift, 3'b000};
    assign fwd_tag[p] = |(pick_q & entry_tag);
  end

endmodule
