// Load queue
module lsu_load_queue
  import lsu_pkg::*;
#(
  parameter int SQ_DEPTH = 16,
  localparam int SQ_PTR_W = $clog2(SQ_DEPTH) + 1
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,
  input  logic                             init_done,

  // reorder buffer
  input  logic [1:0]                       rob_lq_alloc,
  input  logic [1:0]                       rob_lq_retire,
  input  logic                             rob_flush_valid,
  input  logic [LQ_PTR_W-1:0]              rob_flush_lq_index,
  output logic                             rob_lq_ready,
  output logic                             rob_violation_valid,
  output logic [LQ_PTR_W-1:0]              rob_violation_lq_index,
  output logic                             event_order_clear,

  // issue slots of both pipes
  output logic [1:0]                       ld_ready,
  output logic [LQ_PTR_W-1:0]              lq_tail,
  output logic [LQ_PTR_W-1:0]              lq_head,

  // replay into pipe 0, read in the cycle after the pick
  output logic                             replay_valid,
  output logic [LQ_PTR_W-1:0]              replay_lq_index,
  output logic [VPN_W-1:0]                 replay_page,
  output logic                             replay_translated,
  output logic [11:0]                      replay_offset,
  output logic [2:0]                       replay_size,
  output logic                             replay_signed,
  output logic                             replay_cap_load,
  output logic [SQ_PTR_W-1:0]              replay_sq_index,

  // entry writes from the pipes, end of LS3
  input  logic [1:0]                       entry_write_valid,
  input  logic [1:0][LQ_PTR_W-2:0]         entry_write_index,
  input  logic [1:0][VPN_W-1:0]            entry_write_page,
  input  logic [1:0]                       entry_write_translated,
  input  logic [1:0][11:0]                 entry_write_offset,
  input  logic [1:0][2:0]                  entry_write_size,
  input  logic [1:0]                       entry_write_signed,
  input  logic [1:0]                       entry_write_cap_load,
  input  logic [1:0][SQ_PTR_W-1:0]         entry_write_sq_index,

  // outcomes from the pipes, end of LS5
  input  logic [1:0]                       resolve_valid,
  input  logic [1:0][LQ_PTR_W-2:0]         resolve_index,
  input  logic [1:0]                       resolve_returned,
  input  logic [1:0]                       resolve_faulted,
  input  logic [1:0]                       resolve_forwarded,
  input  logic [1:0]                       resolve_ready,
  input  logic [1:0]                       resolve_wait_translation,
  input  logic [1:0]                       resolve_wait_store_data,
  input  logic [1:0]                       resolve_wait_store_drain,
  input  logic [1:0]                       resolve_wait_store_address,
  input  logic [1:0]                       resolve_wait_mshr,
  input  logic [1:0]                       resolve_wait_miss_event,
  input  logic [1:0][SQ_PTR_W-1:0]         resolve_link,

  // ordering flags of returned loads in LS5
  input  logic [1:0]                       violation_valid,
  input  logic [1:0][LQ_PTR_W-2:0]         violation_index,

  // store queue wakes
  input  logic                             sd_write_valid,
  input  logic [SQ_PTR_W-1:0]              sd_write_index,
  input  logic [SQ_PTR_W-1:0]              sq_head,

  // store broadcast, ST4
  input  logic                             bcast_valid,
  input  logic [11:0]                      bcast_offset,
  input  logic [2:0]                       bcast_size,
  input  logic [PPN_W-1:0]                 bcast_ppn,
  input  logic [LQ_PTR_W-1:0]              bcast_lq_tail,
  input  logic [SQ_PTR_W-1:0]              bcast_sq_index,

  // cache and DTLB wakes, line search
  input  logic [MSHRS-1:0]                 mshr_done,
  input  logic                             miss_event,
  input  logic                             line_search_valid,
  input  logic [LINE_W-1:0]                line_search_line,
  input  logic                             dtlb_wake
);

  localparam int INDEX_W = LQ_PTR_W - 1;

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_BUSY,
    ENTRY_WAITING,
    ENTRY_READY,
    ENTRY_RETURNED
  } entry_state_t;

  // wait reasons, one-hot per entry
  localparam int WAIT_TRANSLATION = 0;
  localparam int WAIT_STORE_DATA = 1;
  localparam int WAIT_STORE_DRAIN = 2;
  localparam int WAIT_STORE_ADDRESS = 3;
  localparam int WAIT_MSHR = 4;
  localparam int WAIT_MISS_EVENT = 5;
  localparam int WAIT_W = 6;

  // entry i lies in [first, last)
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

  // oldest candidate: lowest index at or above the head, else lowest overall
  function automatic logic [LQ_DEPTH-1:0] oldest_first(input logic [LQ_DEPTH-1:0] candidates,
                                                        input logic [LQ_DEPTH-1:0] from_head);
    logic [LQ_DEPTH-1:0] upper;
    logic [LQ_DEPTH-1:0] chosen;
    logic [LQ_DEPTH-1:0] seen;
    upper = candidates & from_head;
    chosen = |upper ? upper : candidates;
    seen = chosen;
    for (int step = 1; step < LQ_DEPTH; step = step * 2) begin
      seen = seen | (seen << step);
    end
    return chosen & ~(seen << 1);
  endfunction

  function automatic logic [INDEX_W-1:0] encode(input logic [LQ_DEPTH-1:0] onehot);
    logic [INDEX_W-1:0] index;
    index = '0;
    for (int i = 0; i < LQ_DEPTH; i++) begin
      if (onehot[i]) begin
        index = index | INDEX_W'(i);
      end
    end
    return index;
  endfunction

  // index of the lowest set bit, zero when none is set
  // Neighbouring groups are merged in pairs with the lower one winning, so the depth grows
  // with the index width rather than with the queue depth.
  function automatic logic [INDEX_W-1:0] lowest_index(input logic [LQ_DEPTH-1:0] candidates);
    logic [LQ_DEPTH-1:0] found;
    logic [LQ_DEPTH-1:0][INDEX_W-1:0] index;
    logic [LQ_DEPTH-1:0] found_next;
    logic [LQ_DEPTH-1:0][INDEX_W-1:0] index_next;
    found = candidates;
    index = '0;
    for (int level = 0; level < INDEX_W; level++) begin
      found_next = '0;
      index_next = '0;
      for (int group = 0; group < (LQ_DEPTH >> (level + 1)); group++) begin
        found_next[group] = found[2 * group] || found[2 * group + 1];
        if (found[2 * group]) begin
          index_next[group] = index[2 * group];
        end else begin
          index_next[group] = index[2 * group + 1];
          index_next[group][level] = found[2 * group + 1];
        end
      end
      found = found_next;
      index = index_next;
    end
    return index[0];
  endfunction

  // pointers
  logic [LQ_PTR_W-1:0] head;
  logic [LQ_PTR_W-1:0] tail;
  logic [LQ_PTR_W-1:0] head_next;
  logic [LQ_PTR_W-1:0] tail_next;
  logic [LQ_PTR_W-1:0] occupancy;
  logic [LQ_PTR_W-1:0] flush_distance;
  logic [3:0][3:0]     kept_fits;
  logic [3:0]          flushed_fits;
  logic                ready_next;

  assign head_next = head + LQ_PTR_W'(rob_lq_retire);
  assign tail_next = rob_flush_valid ? rob_flush_lq_index : tail + LQ_PTR_W'(rob_lq_alloc);

  // The counts and rob_flush_valid arrive late in the cycle and cross the die, so every
  // outcome is compared from the pointers first and the counts only select one.
  assign occupancy = tail - head;
  assign flush_distance = rob_flush_lq_index - head;

  always_comb begin
    for (int retired = 0; retired < 4; retired++) begin
      for (int allocated = 0; allocated < 4; allocated++) begin
        kept_fits[allocated][retired] = occupancy + LQ_PTR_W'(allocated) - LQ_PTR_W'(retired)
                                        <= LQ_PTR_W'(LQ_DEPTH - 2);
      end
      flushed_fits[retired] = flush_distance - LQ_PTR_W'(retired) <= LQ_PTR_W'(LQ_DEPTH - 2);
    end
  end

  assign ready_next = rob_flush_valid ? flushed_fits[rob_lq_retire]
                                      : kept_fits[rob_lq_alloc][rob_lq_retire];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      rob_lq_ready <= 1'b0;
    end else begin
      head <= head_next;
      tail <= tail_next;
      rob_lq_ready <= init_done && ready_next;
    end
  end

  assign lq_tail = tail;
  assign lq_head = head;

  // decode the head for the next cycle, so both picks start from flops
  // The second and third slots are rotations of the head slot, which keeps the late retire
  // count down to a final select. Keep them as wires, because synthesis merges a registered
  // copy into the head slot and the RTL would then hold registers with no partner in the netlist.
  logic [INDEX_W-1:0] head_second;
  logic [LQ_DEPTH-1:0] head_slot;
  logic [LQ_DEPTH-1:0] head_second_slot;
  logic [LQ_DEPTH-1:0] head_third_slot;
  logic [LQ_DEPTH-1:0] from_head;
  logic [LQ_DEPTH-1:0] from_head_second;
  logic [LQ_DEPTH-1:0] from_head_third;

  assign head_second = head[INDEX_W-1:0] + 1'b1;
  assign head_second_slot = {head_slot[LQ_DEPTH-2:0], head_slot[LQ_DEPTH-1]};
  assign head_third_slot = {head_slot[LQ_DEPTH-3:0], head_slot[LQ_DEPTH-1:LQ_DEPTH-2]};
  assign from_head_second = head_slot[LQ_DEPTH-1] ? '1 : from_head & ~head_slot;
  assign from_head_third = head_second_slot[LQ_DEPTH-1] ? '1
                           : from_head_second & ~head_second_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot <= LQ_DEPTH'(1);
      from_head <= '1;
    end else begin
      case (rob_lq_retire)
        2'd0: ;
        2'd1: begin
          head_slot <= head_second_slot;
          from_head <= from_head_second;
        end
        default: begin
          head_slot <= head_third_slot;
          from_head <= from_head_third;
        end
      endcase
    end
  end

  // decode allocation, retirement, flush and broadcast ranges
  logic [INDEX_W-1:0] tail_second;
  logic [LQ_DEPTH-1:0] alloc_hit;
  logic [LQ_DEPTH-1:0] retire_hit;
  logic [LQ_DEPTH-1:0] flush_hit;
  logic [LQ_DEPTH-1:0] younger_than_store;

  assign tail_second = tail[INDEX_W-1:0] + 1'b1;

  always_comb begin
    for (int i = 0; i < LQ_DEPTH; i++) begin
      alloc_hit[i] = !rob_flush_valid
                     && ((rob_lq_alloc != 2'd0 && tail[INDEX_W-1:0] == INDEX_W'(i))
                      || (rob_lq_alloc[1] && tail_second == INDEX_W'(i)));
      retire_hit[i] = (rob_lq_retire != 2'd0 && head_slot[i])
                      || (rob_lq_retire[1] && head_second_slot[i]);
      flush_hit[i] = rob_flush_valid && lq_in_range(INDEX_W'(i), rob_flush_lq_index, tail);
      younger_than_store[i] = lq_in_range(INDEX_W'(i), bcast_lq_tail, tail);
    end
  end

  // entry storage
  logic [LQ_DEPTH-1:0][VPN_W-1:0]    entry_page;
  logic [LQ_DEPTH-1:0]               entry_translated;
  logic [LQ_DEPTH-1:0][11:0]         entry_offset;
  logic [LQ_DEPTH-1:0][2:0]          entry_size;
  logic [LQ_DEPTH-1:0]               entry_signed;
  logic [LQ_DEPTH-1:0]               entry_cap_load;
  logic [LQ_DEPTH-1:0][SQ_PTR_W-1:0] entry_sq_index;

  logic [LQ_DEPTH-1:0] ready_vector;
  logic [LQ_DEPTH-1:0] store_flag;
  logic [LQ_DEPTH-1:0] line_flag;
  logic [LQ_DEPTH-1:0] pick_onehot;
  logic                replay_take;
  logic [4:0]          store_end;
  logic [1:0][4:0]     write_end;

  assign store_end = end_byte(bcast_offset[3:0], bcast_size);
  assign write_end[0] = end_byte(entry_write_offset[0][3:0], entry_write_size[0]);
  assign write_end[1] = end_byte(entry_write_offset[1][3:0], entry_write_size[1]);

  for (genvar i = 0; i < LQ_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic write0;
    logic write1;
    logic resolve0;
    logic resolve1;
    entry_state_t state;
    logic [WAIT_W-1:0] wait_on;
    logic [SQ_PTR_W-1:0] link;
    logic forwarded;

    // write address fields through the entry clock gate
    assign write0 = entry_write_valid[0] && entry_write_index[0] == INDEX_W'(i);
    assign write1 = entry_write_valid[1] && entry_write_index[1] == INDEX_W'(i);

    lsu_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (write0 || write1),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    logic [VPN_W-1:0] page;
    logic translated;
    logic [11:0] offset;
    logic [2:0] size;
    logic [4:0] last_byte;
    logic sign_extend;
    logic cap_load;
    logic [SQ_PTR_W-1:0] sq_index;

    // The gate is open only when one port writes, so an AND-OR of the two ports is enough.
    always_ff @(posedge entry_clk) begin
      page <= ({VPN_W{write0}} & entry_write_page[0]) | ({VPN_W{write1}} & entry_write_page[1]);
      translated <= (write0 & entry_write_translated[0]) | (write1 & entry_write_translated[1]);
      offset <= ({12{write0}} & entry_write_offset[0]) | ({12{write1}} & entry_write_offset[1]);
      size <= ({3{write0}} & entry_write_size[0]) | ({3{write1}} & entry_write_size[1]);
      last_byte <= ({5{write0}} & write_end[0]) | ({5{write1}} & write_end[1]);
      sign_extend <= (write0 & entry_write_signed[0]) | (write1 & entry_write_signed[1]);
      cap_load <= (write0 & entry_write_cap_load[0]) | (write1 & entry_write_cap_load[1]);
      sq_index <= ({SQ_PTR_W{write0}} & entry_write_sq_index[0])
                  | ({SQ_PTR_W{write1}} & entry_write_sq_index[1]);
    end

    assign entry_page[i] = page;
    assign entry_translated[i] = translated;
    assign entry_offset[i] = offset;
    assign entry_size[i] = size;
    assign entry_signed[i] = sign_extend;
    assign entry_cap_load[i] = cap_load;
    assign entry_sq_index[i] = sq_index;

    // match the store broadcast
    logic same_granule;
    logic page_match;
    logic store_overlap;
    logic forwarded_from_younger;

    assign same_granule = offset[11:4] == bcast_offset[11:4];
    assign page_match = !translated || page[PPN_W-1:0] == bcast_ppn;
    assign store_overlap = bcast_valid && younger_than_store[i] && same_granule && page_match
                           && bytes_overlap(offset[3:0], last_byte, bcast_offset[3:0], store_end);
    assign forwarded_from_younger = forwarded
                                    && sq_in_range(link[SQ_PTR_W-2:0], bcast_sq_index, sq_index);
    assign store_flag[i] = store_overlap && state == ENTRY_RETURNED && !forwarded_from_younger;

    // match the line search
    // A load that forwarded is flagged as well, so every returned load of the line is reported.
    assign line_flag[i] = line_search_valid && state == ENTRY_RETURNED
                          && {page[PPN_W-1:0], offset[11:6]} == line_search_line;

    // wake a waiting load
    logic wake;

    assign wake = state == ENTRY_WAITING
                  && ((wait_on[WAIT_TRANSLATION] && dtlb_wake)
                   || (wait_on[WAIT_STORE_DATA] && sd_write_valid && sd_write_index == link)
                   || (wait_on[WAIT_STORE_DRAIN] && !sq_in_range(link[SQ_PTR_W-2:0], sq_head, sq_index))
                   || (wait_on[WAIT_STORE_ADDRESS] && bcast_valid)
                   || (wait_on[WAIT_MSHR] && mshr_done[link[1:0]])
                   || (wait_on[WAIT_MISS_EVENT] && miss_event)
                   || store_overlap);

    assign ready_vector[i] = state == ENTRY_READY;

    // update the state
    assign resolve0 = resolve_valid[0] && resolve_index[0] == INDEX_W'(i);
    assign resolve1 = resolve_valid[1] && resolve_index[1] == INDEX_W'(i);

    logic resolve_returned_sel;
    logic resolve_faulted_sel;
    logic resolve_ready_sel;
    entry_state_t resolved;

    assign resolve_returned_sel = resolve0 ? resolve_returned[0] : resolve_returned[1];
    assign resolve_faulted_sel = resolve0 ? resolve_faulted[0] : resolve_faulted[1];
    assign resolve_ready_sel = resolve0 ? resolve_ready[0] : resolve_ready[1];

    // A faulted load is parked as busy, so it is neither searched nor replayed.
    always_comb begin
      if (resolve_returned_sel && resolve_faulted_sel) begin
        resolved = ENTRY_BUSY;
      end else if (resolve_returned_sel) begin
        resolved = ENTRY_RETURNED;
      end else if (resolve_ready_sel) begin
        resolved = ENTRY_READY;
      end else begin
        resolved = ENTRY_WAITING;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= ENTRY_FREE;
      end else if (retire_hit[i] || flush_hit[i]) begin
        state <= ENTRY_FREE;
      end else if (alloc_hit[i]) begin
        state <= ENTRY_BUSY;
      end else if (resolve0 || resolve1) begin
        state <= resolved;
      end else if (replay_take && pick_onehot[i]) begin
        state <= ENTRY_BUSY;
      end else if (wake) begin
        state <= ENTRY_READY;
      end
    end

    // record the wait reason and the store or MSHR it names
    logic resolve_clk;

    lsu_clock_gate u_resolve_gate (
      .clk        (clk),
      .enable     (resolve0 || resolve1),
      .test_enable(test_enable),
      .gated_clk  (resolve_clk)
    );

    always_ff @(posedge resolve_clk) begin
      wait_on <= ({WAIT_W{resolve0}} & {resolve_wait_miss_event[0], resolve_wait_mshr[0],
                                        resolve_wait_store_address[0], resolve_wait_store_drain[0],
                                        resolve_wait_store_data[0], resolve_wait_translation[0]})
                 | ({WAIT_W{resolve1}} & {resolve_wait_miss_event[1], resolve_wait_mshr[1],
                                          resolve_wait_store_address[1], resolve_wait_store_drain[1],
                                          resolve_wait_store_data[1], resolve_wait_translation[1]});
      link <= ({SQ_PTR_W{resolve0}} & resolve_link[0]) | ({SQ_PTR_W{resolve1}} & resolve_link[1]);
      forwarded <= (resolve0 & resolve_forwarded[0]) | (resolve1 & resolve_forwarded[1]);
    end
  end

  // pick the oldest ready load for a replay
  // No replay is started in a flush cycle, because the pick may name a squashed entry.
  logic [INDEX_W-1:0] pick_index;
  logic [INDEX_W-1:0] replay_index;

  assign pick_onehot = oldest_first(ready_vector, from_head);
  assign pick_index = encode(pick_onehot);
  assign replay_take = |ready_vector && !rob_flush_valid && init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
      ld_ready <= 2'b00;
    end else begin
      replay_valid <= replay_take;
      ld_ready <= {init_done, init_done && !replay_take};
    end
  end

  // The pick is kept one-hot as well, so the entry read is an AND-OR rather than a
  // binary-indexed mux, which is several times larger at this width.
  logic [LQ_DEPTH-1:0] replay_onehot;

  always_ff @(posedge clk) begin
    if (replay_take) begin
      replay_index <= pick_index;
      replay_onehot <= pick_onehot;
    end
  end

  // read the replayed entry
  logic replay_wrap;

  assign replay_wrap = replay_index >= head[INDEX_W-1:0] ? head[INDEX_W] : !head[INDEX_W];
  assign replay_lq_index = {replay_wrap, replay_index};

  always_comb begin
    replay_page = '0;
    replay_translated = 1'b0;
    replay_offset = '0;
    replay_size = '0;
    replay_signed = 1'b0;
    replay_cap_load = 1'b0;
    replay_sq_index = '0;
    for (int i = 0; i < LQ_DEPTH; i++) begin
      replay_page = replay_page | ({VPN_W{replay_onehot[i]}} & entry_page[i]);
      replay_translated = replay_translated | (replay_onehot[i] & entry_translated[i]);
      replay_offset = replay_offset | ({12{replay_onehot[i]}} & entry_offset[i]);
      replay_size = replay_size | ({3{replay_onehot[i]}} & entry_size[i]);
      replay_signed = replay_signed | (replay_onehot[i] & entry_signed[i]);
      replay_cap_load = replay_cap_load | (replay_onehot[i] & entry_cap_load[i]);
      replay_sq_index = replay_sq_index | ({SQ_PTR_W{replay_onehot[i]}} & entry_sq_index[i]);
    end
  end

  // collect ordering flags
  logic [LQ_DEPTH-1:0] pipe_flag;
  logic [LQ_DEPTH-1:0] flags;

  always_comb begin
    for (int i = 0; i < LQ_DEPTH; i++) begin
      pipe_flag[i] = (violation_valid[0] && violation_index[0] == INDEX_W'(i))
                     || (violation_valid[1] && violation_index[1] == INDEX_W'(i));
    end
  end

  assign flags = store_flag | line_flag | pipe_flag;

  // pick the oldest flagged load
  // Loads retiring in this cycle must not be reported. Only the two oldest entries can retire,
  // so they are checked apart and the retire count stays off the long pick path.
  logic [LQ_DEPTH-1:0] beyond_mask;
  logic [LQ_DEPTH-1:0] beyond_upper_mask;
  logic [LQ_DEPTH-1:0] beyond_flags;
  logic [LQ_DEPTH-1:0] beyond_upper_flags;
  logic                beyond_upper;
  logic [INDEX_W-1:0]  beyond_entry;
  logic                head_flag;
  logic                head_second_flag;
  logic                violation_next;
  logic [INDEX_W-1:0]  violation_entry;

  // mask off the two oldest entries
  assign beyond_mask = ~head_slot & ~head_second_slot;
  assign beyond_upper_mask = beyond_mask & from_head;

  // search above the head and across the whole queue at once
  // Both searches run before the upper result is known, so the flags reach the encoders
  // without a select in front of them.
  assign beyond_flags = flags & beyond_mask;
  assign beyond_upper_flags = flags & beyond_upper_mask;
  assign beyond_upper = |beyond_upper_flags;
  assign beyond_entry = beyond_upper ? lowest_index(beyond_upper_flags) : lowest_index(beyond_flags);

  // check the two oldest entries
  assign head_flag = |(flags & head_slot);
  assign head_second_flag = |(flags & head_second_slot);

  // find the wrap bit beside the pick rather than after it
  logic head_second_wrap;
  logic violation_wrap;

  assign head_second_wrap = head[INDEX_W-1:0] == '1 ? !head[INDEX_W] : head[INDEX_W];

  always_comb begin
    violation_entry = beyond_entry;
    violation_wrap = beyond_upper ? head[INDEX_W] : !head[INDEX_W];
    case (rob_lq_retire)
      2'd0: begin
        if (head_flag) begin
          violation_entry = head[INDEX_W-1:0];
          violation_wrap = head[INDEX_W];
        end else if (head_second_flag) begin
          violation_entry = head_second;
          violation_wrap = head_second_wrap;
        end
      end
      2'd1: begin
        if (head_second_flag) begin
          violation_entry = head_second;
          violation_wrap = head_second_wrap;
        end
      end
      default: ;
    endcase
  end

  // A flush removes a suffix of the queue, so if the oldest flagged load is squashed,
  // every flagged load is.
  assign violation_next = |(flags & ~retire_hit & ~flush_hit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_violation_valid <= 1'b0;
    end else begin
      rob_violation_valid <= violation_next;
    end
  end

  always_ff @(posedge clk) begin
    rob_violation_lq_index <= {violation_wrap, violation_entry};
  end

  assign event_order_clear = rob_violation_valid;

endmodule
