// Cache miss unit
module lsu_miss_unit
  import lsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    init_done,

  // load misses, LS5
  input  logic [1:0]              miss_valid,
  input  logic [1:0][LINE_W-1:0]  miss_line,
  input  logic [1:0][LQ_PTR_W-1:0] miss_lq_index,
  input  logic [LQ_PTR_W-1:0]     lq_head,
  output logic [1:0][1:0]         miss_mshr,
  output logic [1:0]              miss_wait,
  output logic [MSHRS-1:0]        mshr_done,
  output logic                    miss_event,
  output logic                    line_search_valid,
  output logic [LINE_W-1:0]       line_search_line,

  // ownership requests from the drain
  input  logic                    own_valid,
  input  logic [LINE_W-1:0]       own_line,
  output logic                    own_accept,
  output logic [1:0]              own_mshr,

  // row operations in the tag control
  output logic                    op_valid,
  output logic [1:0]              op_kind,
  output logic [6:0]              op_set,
  output logic [TAG_W-1:0]        op_tag,
  output logic [1:0]              op_way,
  output logic [1:0]              op_state,
  output logic [3:0]              op_granule_tags,
  output logic                    op_release,
  input  logic                    op_grant,
  input  logic                    op_result_hit,
  input  logic [1:0]              op_result_way,    // holds until the next operation's row arrives
  input  logic [1:0]              op_result_state,
  input  logic [TAG_W-1:0]        op_result_tag,
  input  logic [3:0]              op_result_granule_tags,
  output logic [MSHRS-1:0]        reserved_valid,
  output logic [MSHRS-1:0][6:0]   reserved_set,
  output logic [MSHRS-1:0][1:0]   reserved_way,
  input  logic [MSHRS-1:0]        reserved_load_hit,
  input  logic [MSHRS-1:0]        reserved_drain_hit,

  // data banks
  output logic                    fill_valid,
  output logic [2:0]              fill_bank,
  output logic [7:0]              fill_row,
  output logic [127:0]            fill_data,
  output logic                    line_read_valid,
  output logic                    line_read_half,
  output logic [7:0]              line_read_row,
  input  logic [3:0][127:0]       line_read_data,

  // L2 request
  output logic                    l2_req_valid,
  output logic [1:0]              l2_req_kind,
  output logic [LINE_W-1:0]       l2_req_addr,
  output logic [1:0]              l2_req_mshr,
  input  logic                    l2_req_credit,

  // L2 refill
  input  logic                    l2_fill_valid,
  input  logic [1:0]              l2_fill_mshr,
  input  logic [1:0]              l2_fill_beat,
  input  logic [127:0]            l2_fill_data,
  input  logic                    l2_fill_tag,
  input  logic [1:0]              l2_fill_state,
  input  logic                    l2_fill_last,
  output logic                    l2_fill_credit,

  // L2 writeback
  output logic                    l2_wb_valid,
  output logic [1:0]              l2_wb_kind,
  output logic [LINE_W-1:0]       l2_wb_addr,
  output logic [1:0]              l2_wb_beat,
  output logic [127:0]            l2_wb_data,
  output logic                    l2_wb_tag,
  input  logic                    l2_wb_credit,

  // L2 invalidation
  input  logic                    l2_inv_valid,
  input  logic [1:0]              l2_inv_kind,
  input  logic [LINE_W-1:0]       l2_inv_addr,
  output logic                    l2_inv_credit
);

  localparam logic [2:0] MSHR_FREE = 3'd0;
  localparam logic [2:0] MSHR_CLAIM = 3'd1;
  localparam logic [2:0] MSHR_REQUEST = 3'd2;
  localparam logic [2:0] MSHR_FILL = 3'd3;
  localparam logic [2:0] MSHR_INSTALL = 3'd4;
  localparam logic [2:0] MSHR_DONE = 3'd5;
  localparam logic [2:0] MSHR_PROTECT = 3'd6;

  localparam logic [1:0] KIND_CLAIM = 2'd2;
  localparam logic [1:0] KIND_INSTALL = 2'd3;

  localparam logic [2:0] OP_IDLE = 3'd0;
  localparam logic [2:0] OP_REQUEST = 3'd1;
  localparam logic [2:0] OP_WAIT = 3'd2;
  localparam logic [2:0] OP_RESULT = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;
  localparam logic [2:0] OP_CAPTURE = 3'd5;

  localparam logic [1:0] WB_EMPTY = 2'd0;
  localparam logic [1:0] WB_FILLING = 2'd1;
  localparam logic [1:0] WB_SENDING = 2'd2;

  // MSHRs
  logic [MSHRS-1:0][2:0]        mshr_step;
  logic [MSHRS-1:0][LINE_W-1:0] mshr_line;
  logic [MSHRS-1:0]             mshr_getm;
  logic [MSHRS-1:0]             mshr_drain;
  logic [MSHRS-1:0][1:0]        mshr_way;
  logic [MSHRS-1:0][1:0]        mshr_grant_state;
  logic [MSHRS-1:0][3:0]        mshr_granule_tags;
  logic [MSHRS-1:0]             mshr_free;
  logic [MSHRS-1:0]             mshr_busy;
  logic [MSHRS-1:0]             mshr_protect;
  logic [MSHRS-1:0][4:0]        protect_count;
  logic [MSHRS-1:0]             protect_end;
  logic [MSHRS-1:0]             allocate;
  logic [MSHRS-1:0][LINE_W-1:0] allocate_line;
  logic [MSHRS-1:0]             claim_ready;
  logic [MSHRS-1:0]             request_ready;

  // allocation
  logic [1:0][MSHRS-1:0] match;
  logic [MSHRS-1:0]      own_match;
  logic                  first_free_exists;
  logic [1:0]            first_free;
  logic                  second_free_exists;
  logic [1:0]            second_free;
  logic                  pipe0_hit;
  logic                  pipe0_allocate;
  logic                  pipe1_hit;
  logic                  pipe1_free_exists;
  logic [1:0]            pipe1_free;
  logic                  pipe1_allocate;
  logic                  own_served;
  logic                  own_hit;
  logic                  own_allocate;
  logic [4:0]            own_wait;
  logic                  own_first;

  // reservation for the oldest waiting load
  logic                  hold_valid;
  logic [LQ_PTR_W-1:0]   hold_index;
  logic [4:0]            hold_count;
  logic                  hold_release;
  logic [1:0]            hold_owner;
  logic [1:0]            hold_older;
  logic [1:0]            take;
  logic                  hold_claim;
  logic                  claim_pipe;

  // row operation sequencer
  logic [2:0]        op_step;
  logic [1:0]        op_kind_q;
  logic [1:0]        op_mshr_q;
  logic [LINE_W-1:0] op_line_q;
  logic              op_line_clk;
  logic              pick_install;
  logic              pick_inv;
  logic              pick_claim;
  logic              other_waiting;
  logic              other_turn;
  logic              inv_held_any;
  logic              inv_old_any;
  logic              eviction_sending;
  logic              op_withdraw;
  logic [1:0]        claim_mshr;
  logic [1:0]        claim_last;
  logic              claim_result;
  logic              inv_result;
  logic              inv_hit;
  logic              victim_valid;
  logic              dirty;
  logic              message;
  logic              search;
  logic [LINE_W-1:0] result_line;
  logic              claim_finish;
  logic              install_finish;
  logic              inv_dirty;
  logic              search_start;
  logic              search_clk;

  // installs in fill order
  logic [3:0][1:0] install_queue;
  logic [1:0]      install_head;
  logic [1:0]      install_tail;
  logic [2:0]      install_count;

  // refill capture and credits
  logic         fill_valid_q;
  logic [1:0]   fill_mshr_q;
  logic [1:0]   fill_beat_q;
  logic [127:0] fill_data_q;
  logic         fill_tag_q;
  logic [1:0]   fill_state_q;
  logic         fill_last_q;
  logic [3:0]   fill_owed;
  logic [1:0]   fill_credit_beat;
  logic [2:0]   installs_owed;
  logic         fill_credit_send;
  logic         fill_credit_q;

  // requests
  logic [2:0] req_credits;
  logic       request_send;
  logic [1:0] request_mshr;
  logic       req_valid_q;
  logic       req_clk;

  // writeback buffer
  logic [1:0]        wb_step;
  logic [1:0]        wb_kind;
  logic [LINE_W-1:0] wb_line;
  logic [LINE_W-1:0] wb_sent_line;
  logic [3:0]        wb_granule_tags;
  logic [3:0][127:0] wb_data;
  logic [1:0]        wb_beat;
  logic [3:0]        wb_credits;
  logic              wb_send;
  logic              wb_last;
  logic              wb_release;
  logic              wb_header_clk;
  logic              wb_data_clk;

  // invalidation queue
  logic [1:0][LINE_W-1:0] inv_line;
  logic [1:0]             inv_downgrade;
  logic [1:0]             inv_valid;
  logic                   inv_older;
  logic [1:0][3:0]        inv_age;
  logic [1:0]             inv_held;
  logic [1:0]             inv_protected;
  logic [1:0]             inv_ready;
  logic                   inv_arrive_entry;
  logic                   inv_pick_entry;
  logic                   inv_last;
  logic                   inv_credit_q;

  // find free MSHRs and line matches
  // An MSHR that protects its installed line no longer matches, since its line is in the cache.
  always_comb begin
    for (int m = 0; m < MSHRS; m++) begin
      mshr_free[m] = mshr_step[m] == MSHR_FREE;
      mshr_protect[m] = mshr_step[m] == MSHR_PROTECT;
      mshr_busy[m] = !mshr_free[m] && !mshr_protect[m];
      claim_ready[m] = mshr_step[m] == MSHR_CLAIM;
      match[0][m] = mshr_busy[m] && mshr_line[m] == miss_line[0];
      match[1][m] = mshr_busy[m] && mshr_line[m] == miss_line[1];
      own_match[m] = mshr_busy[m] && mshr_line[m] == own_line;
    end

    first_free_exists = 1'b0;
    first_free = 2'd0;
    second_free_exists = 1'b0;
    second_free = 2'd0;
    for (int m = MSHRS - 1; m >= 0; m--) begin
      if (mshr_free[m]) begin
        second_free_exists = first_free_exists;
        second_free = first_free;
        first_free_exists = 1'b1;
        first_free = 2'(m);
      end
    end
  end

  // pick the misses that may allocate
  // A freed MSHR goes first to a drain whose ownership request has waited 16 cycles, then to the
  // oldest load that found none free, or to a load older than that one. Age is the distance from the
  // load queue head, so a flushed or reused index counts as young.
  for (genvar p = 0; p < 2; p++) begin : g_take
    assign hold_owner[p] = miss_lq_index[p] == hold_index;
    assign hold_older[p] = LQ_PTR_W'(miss_lq_index[p] - lq_head) < LQ_PTR_W'(hold_index - lq_head);
    assign take[p] = miss_valid[p] && !own_first && (!hold_valid || hold_owner[p] || hold_older[p]);
  end

  assign own_first = own_valid && own_wait[4];

  // merge or allocate the two pipes' misses
  // Two misses in one cycle are to different lines, since both pipes reached LS4 on different tag banks.
  // Pipe 1 takes the second free MSHR whenever pipe 0 may allocate, even for a miss that merges, so the
  // line that each MSHR loads is chosen without waiting for the line compares.
  assign pipe0_hit = |match[0];
  assign pipe0_allocate = take[0] && !pipe0_hit && first_free_exists;
  assign miss_wait[0] = miss_valid[0] && !pipe0_hit && !(take[0] && first_free_exists);
  assign miss_mshr[0] = pipe0_hit ? {match[0][2] | match[0][3], match[0][1] | match[0][3]} : first_free;

  assign pipe1_hit = |match[1];
  assign pipe1_free_exists = take[0] ? second_free_exists : first_free_exists;
  assign pipe1_free = take[0] ? second_free : first_free;
  assign pipe1_allocate = take[1] && !pipe1_hit && pipe1_free_exists;
  assign miss_wait[1] = miss_valid[1] && !pipe1_hit && !(take[1] && pipe1_free_exists);
  assign miss_mshr[1] = pipe1_hit ? {match[1][2] | match[1][3], match[1][1] | match[1][3]} : pipe1_free;

  // merge the drain's ownership request at once, allocate when no load may
  // A merge must not wait for a free cycle, because the MSHR stops matching when its install ends and
  // the drain would then allocate a GetM for a line that the cache already holds in E.
  assign own_served = own_valid && !take[0] && !take[1];
  assign own_hit = |own_match;
  assign own_accept = (own_valid && own_hit) || (own_served && first_free_exists);
  assign own_allocate = own_served && !own_hit && first_free_exists;
  assign own_mshr = own_hit ? {own_match[2] | own_match[3], own_match[1] | own_match[3]} : first_free;

  always_comb begin
    for (int m = 0; m < MSHRS; m++) begin
      allocate[m] = (pipe0_allocate && first_free == 2'(m))
        || (pipe1_allocate && pipe1_free == 2'(m))
        || (own_allocate && first_free == 2'(m));
      if (first_free != 2'(m)) begin
        allocate_line[m] = miss_line[1];
      end else if (take[0]) begin
        allocate_line[m] = miss_line[0];
      end else if (take[1]) begin
        allocate_line[m] = miss_line[1];
      end else begin
        allocate_line[m] = own_line;
      end
    end
  end

  // count the drain's wait for an MSHR
  always_ff @(posedge clk) begin
    if (!rst_n || !own_valid || own_accept) begin
      own_wait <= 5'd0;
    end else if (!own_wait[4]) begin
      own_wait <= own_wait + 5'd1;
    end
  end

  // hold a reservation for the oldest load that found no MSHR
  // The owner keeps it until it allocates or merges. A free MSHR kept for 32 cycles ends it, because the
  // owner may have been flushed or may now hit, and the release wakes the loads that it held back.
  assign claim_pipe = miss_wait[1] && (!miss_wait[0]
    || LQ_PTR_W'(miss_lq_index[1] - lq_head) < LQ_PTR_W'(miss_lq_index[0] - lq_head));
  assign hold_release = hold_valid
    && ((miss_valid[0] && hold_owner[0] && !miss_wait[0])
        || (miss_valid[1] && hold_owner[1] && !miss_wait[1])
        || (first_free_exists && hold_count == 5'd31));

  assign hold_claim = |miss_wait && (!hold_valid || hold_release || hold_owner[claim_pipe] || hold_older[claim_pipe]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (hold_claim) begin
      hold_valid <= 1'b1;
    end else if (hold_release) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_claim) begin
      hold_index <= miss_lq_index[claim_pipe];
      hold_count <= 5'd0;
    end else if (hold_valid && first_free_exists) begin
      hold_count <= hold_count + 5'd1;
    end
  end

  // hold each MSHR's line and kind from allocation
  for (genvar m = 0; m < MSHRS; m++) begin : g_mshr
    logic              line_clk;
    logic [LINE_W-1:0] line;
    logic              getm;

    lsu_clock_gate u_gate (
      .clk        (clk),
      .enable     (allocate[m]),
      .test_enable(test_enable),
      .gated_clk  (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line <= allocate_line[m];
      getm <= own_allocate;
    end

    assign mshr_line[m] = line;
    assign mshr_getm[m] = getm;
  end

  // step each MSHR through claim, request, fill, install and protection
  always_ff @(posedge clk) begin
    for (int m = 0; m < MSHRS; m++) begin
      if (!rst_n) begin
        mshr_step[m] <= MSHR_FREE;
      end else begin
        case (mshr_step[m])
          MSHR_FREE: begin
            if (allocate[m]) begin
              mshr_step[m] <= MSHR_CLAIM;
            end
          end
          MSHR_CLAIM: begin
            if (claim_finish && op_mshr_q == 2'(m)) begin
              mshr_step[m] <= MSHR_REQUEST;
            end
          end
          MSHR_REQUEST: begin
            if (request_send && request_mshr == 2'(m)) begin
              mshr_step[m] <= MSHR_FILL;
            end
          end
          MSHR_FILL: begin
            if (fill_valid_q && fill_last_q && fill_mshr_q == 2'(m)) begin
              mshr_step[m] <= MSHR_INSTALL;
            end
          end
          MSHR_INSTALL: begin
            if (install_finish && op_mshr_q == 2'(m)) begin
              mshr_step[m] <= MSHR_DONE;
            end
          end
          MSHR_DONE: begin
            mshr_step[m] <= MSHR_PROTECT;
          end
          MSHR_PROTECT: begin
            if (protect_end[m]) begin
              mshr_step[m] <= MSHR_FREE;
            end
          end
          default: begin
            mshr_step[m] <= MSHR_FREE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MSHRS; m++) begin
      if (op_step == OP_RESULT && claim_result && op_mshr_q == 2'(m)) begin
        mshr_way[m] <= op_result_way;
      end
      if (fill_valid_q && fill_mshr_q == 2'(m)) begin
        mshr_grant_state[m] <= fill_state_q;
        mshr_granule_tags[m][fill_beat_q] <= fill_tag_q;
      end
    end
  end

  assign mshr_done[0] = mshr_step[0] == MSHR_DONE;
  assign mshr_done[1] = mshr_step[1] == MSHR_DONE;
  assign mshr_done[2] = mshr_step[2] == MSHR_DONE;
  assign mshr_done[3] = mshr_step[3] == MSHR_DONE;

  // note the MSHRs that the drain waits for, allocated or merged
  always_ff @(posedge clk) begin
    for (int m = 0; m < MSHRS; m++) begin
      if (own_valid && own_accept && own_mshr == 2'(m)) begin
        mshr_drain[m] <= 1'b1;
      end else if (allocate[m]) begin
        mshr_drain[m] <= 1'b0;
      end
    end
  end

  // protect the installed line until a load or the drain hits it
  // The MSHR stays allocated meanwhile, so its way stays out of the victim choice. The cache cannot
  // see a waiting load that is flushed, so the protection of a load's line also ends after 32 cycles.
  // A line that the drain waits for is kept until the drain's own tag check, with no time-out, since a
  // retired store is never flushed and a load hit or the time-out could let an invalidation in first.
  always_ff @(posedge clk) begin
    for (int m = 0; m < MSHRS; m++) begin
      if (mshr_done[m]) begin
        protect_count[m] <= 5'd0;
      end else if (mshr_protect[m]) begin
        protect_count[m] <= protect_count[m] + 5'd1;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < MSHRS; m++) begin
      protect_end[m] = mshr_protect[m]
        && (mshr_drain[m] ? reserved_drain_hit[m] : reserved_load_hit[m] || reserved_drain_hit[m] || protect_count[m] == 5'd31);
    end
  end

  // report the claimed and protected ways to the victim choice
  always_comb begin
    for (int m = 0; m < MSHRS; m++) begin
      reserved_valid[m] = !mshr_free[m] && !claim_ready[m];
      reserved_set[m] = mshr_line[m][6:0];
      reserved_way[m] = mshr_way[m];
    end
  end

  // pick the next row operation
  // A ready invalidation goes first, but after one invalidation a waiting install or claim takes the
  // next turn, even if it must wait for the writeback buffer, so that misses progress while the L2
  // keeps both invalidations outstanding. An invalidation that waits or has waited for a protected
  // line holds installs and claims back and takes every turn, so the sequencer is free when the
  // protection ends. Such an invalidation, or one that has waited 12 cycles, withdraws an install or
  // claim that the tag bank has not yet granted. Together these keep every credit within 64 cycles.
  // take claims in turn from the MSHR after the last one claimed
  // A fixed order would let a stream of misses in the low MSHRs hold a claim back indefinitely.
  always_comb begin
    claim_mshr = claim_last;
    for (int k = MSHRS; k >= 1; k--) begin
      if (claim_ready[claim_last + 2'(k)]) begin
        claim_mshr = claim_last + 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_last <= 2'(MSHRS - 1);
    end else if (claim_finish) begin
      claim_last <= op_mshr_q;
    end
  end

  assign inv_held_any = |(inv_valid & (inv_protected | inv_held));
  assign inv_old_any = |(inv_valid & {inv_age[1] == 4'd11, inv_age[0] == 4'd11});
  assign other_waiting = install_count != 3'd0 || |claim_ready;
  assign other_turn = inv_last && other_waiting && !inv_held_any;
  assign eviction_sending = (wb_step == WB_FILLING || wb_step == WB_SENDING) && !wb_kind[1];
  assign pick_inv = op_step == OP_IDLE && |inv_ready && !eviction_sending && !other_turn;
  assign pick_install = op_step == OP_IDLE && !pick_inv && install_count != 3'd0 && !inv_held_any;
  assign pick_claim = op_step == OP_IDLE && !pick_inv && install_count == 3'd0 && |claim_ready
    && wb_step == WB_EMPTY && !inv_held_any;
  assign op_withdraw = op_step == OP_REQUEST && op_kind_q[1] && !op_grant && (inv_held_any || inv_old_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_last <= 1'b0;
    end else if (pick_inv) begin
      inv_last <= 1'b1;
    end else if (pick_install || pick_claim) begin
      inv_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_install) begin
      op_kind_q <= KIND_INSTALL;
      op_mshr_q <= install_queue[install_head];
    end else if (pick_inv) begin
      op_kind_q <= inv_downgrade[inv_pick_entry] ? INV_DOWNGRADE : INV_INVALIDATE;
    end else if (pick_claim) begin
      op_kind_q <= KIND_CLAIM;
      op_mshr_q <= claim_mshr;
    end
  end

  lsu_clock_gate u_op_line_gate (
    .clk        (clk),
    .enable     (pick_install || pick_inv || pick_claim),
    .test_enable(test_enable),
    .gated_clk  (op_line_clk)
  );

  always_ff @(posedge op_line_clk) begin
    if (pick_inv) begin
      op_line_q <= inv_line[inv_pick_entry];
    end else if (pick_install) begin
      op_line_q <= mshr_line[install_queue[install_head]];
    end else begin
      op_line_q <= mshr_line[claim_mshr];
    end
  end

  // hold an invalidation's row read until the writeback buffer is empty
  // An invalidation can be taken while the buffer still sends an acknowledgement or waits for the
  // credits of an eviction, and its own acknowledgement follows.
  assign op_valid = op_step == OP_REQUEST && (op_kind_q[1] || wb_step == WB_EMPTY);
  assign op_kind = op_kind_q;
  assign op_set = op_line_q[6:0];
  assign op_tag = op_line_q[LINE_W-1:7];
  assign op_way = mshr_way[op_mshr_q];
  assign op_state = mshr_grant_state[op_mshr_q];
  assign op_granule_tags = mshr_granule_tags[op_mshr_q];
  assign op_release = op_step == OP_CAPTURE;

  // act on the row that the operation read
  // A claim that finds the line itself in S releases it without a message, as the upgrade's GetM follows.
  assign claim_result = op_kind_q == KIND_CLAIM;
  assign inv_result = !op_kind_q[1];
  assign inv_hit = inv_result && op_result_hit;
  assign victim_valid = claim_result && !op_result_hit && op_result_state != STATE_I;
  assign dirty = op_result_state == STATE_M && (victim_valid || inv_hit);
  assign inv_dirty = inv_hit && op_result_state == STATE_M;
  assign message = victim_valid || inv_result;
  assign search = (claim_result && op_result_state != STATE_I) || (inv_hit && op_kind_q == INV_INVALIDATE);
  assign result_line = {claim_result ? op_result_tag : op_line_q[LINE_W-1:7], op_line_q[6:0]};
  assign claim_finish = claim_result && ((op_step == OP_RESULT && !dirty) || (op_step == OP_CAPTURE && !wb_kind[0]));
  assign install_finish = op_step == OP_RESULT && op_kind_q == KIND_INSTALL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_step <= OP_IDLE;
    end else begin
      case (op_step)
        OP_IDLE: begin
          if (pick_install || pick_inv || pick_claim) begin
            op_step <= OP_REQUEST;
          end
        end
        OP_REQUEST: begin
          if (op_grant) begin
            op_step <= OP_WAIT;
          end else if (op_withdraw) begin
            op_step <= OP_IDLE;
          end
        end
        OP_WAIT: begin
          op_step <= OP_RESULT;
        end
        OP_RESULT: begin
          if (dirty) begin
            op_step <= OP_READ;
          end else if (message) begin
            op_step <= OP_CAPTURE;
          end else begin
            op_step <= OP_IDLE;
          end
        end
        OP_READ: begin
          if (line_read_valid) begin
            op_step <= OP_CAPTURE;
          end
        end
        default: begin
          op_step <= OP_IDLE;
        end
      endcase
    end
  end

  // read a dirty line out of the four banks of its half
  // The read waits while a refill beat writes that half, because refill writes never wait.
  assign line_read_valid = op_step == OP_READ && !(fill_valid_q && fill_bank[2] == op_line_q[0]);
  assign line_read_half = op_line_q[0];
  assign line_read_row = {op_line_q[6:1], op_result_way};

  // search the load queue by line
  // The search leaves from flops in the cycle after the row write, or in the row write cycle of an
  // invalidation of an M line, and so always one cycle before the first beat of its message can.
  assign search_start = search && (inv_dirty ? line_read_valid : op_step == OP_RESULT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_search_valid <= 1'b0;
    end else begin
      line_search_valid <= search_start;
    end
  end

  lsu_clock_gate u_search_gate (
    .clk        (clk),
    .enable     (search_start),
    .test_enable(test_enable),
    .gated_clk  (search_clk)
  );

  always_ff @(posedge search_clk) begin
    line_search_line <= result_line;
  end

  // queue finished fills for their installs
  // An install leaves the queue when it finishes, because a withdrawn one is picked again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_head <= 2'd0;
      install_tail <= 2'd0;
      install_count <= 3'd0;
    end else begin
      if (fill_valid_q && fill_last_q) begin
        install_tail <= install_tail + 2'd1;
      end
      if (install_finish) begin
        install_head <= install_head + 2'd1;
      end
      install_count <= install_count + 3'(fill_valid_q && fill_last_q) - 3'(install_finish);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid_q && fill_last_q) begin
      install_queue[install_tail] <= fill_mshr_q;
    end
  end

  // capture refill beats and write them in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= l2_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_mshr_q <= l2_fill_mshr;
    fill_beat_q <= l2_fill_beat;
    fill_data_q <= l2_fill_data;
    fill_tag_q <= l2_fill_tag;
    fill_state_q <= l2_fill_state;
    fill_last_q <= l2_fill_last;
  end

  assign fill_valid = fill_valid_q;
  assign fill_bank = {mshr_line[fill_mshr_q][0], fill_beat_q};
  assign fill_row = {mshr_line[fill_mshr_q][6:1], mshr_way[fill_mshr_q]};
  assign fill_data = fill_data_q;

  // return fill credits in beat order, each last beat's only after its install
  // Every fill has four beats and fills never interleave, so every fourth credit is a last beat.
  assign fill_credit_send = fill_owed != 4'd0 && (fill_credit_beat != 2'd3 || installs_owed != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_owed <= 4'd0;
      fill_credit_beat <= 2'd0;
      installs_owed <= 3'd0;
      fill_credit_q <= 1'b0;
    end else begin
      fill_owed <= fill_owed + 4'(fill_valid_q) - 4'(fill_credit_send);
      if (fill_credit_send) begin
        fill_credit_beat <= fill_credit_beat + 2'd1;
      end
      installs_owed <= installs_owed + 3'(install_finish) - 3'(fill_credit_send && fill_credit_beat == 2'd3);
      fill_credit_q <= fill_credit_send;
    end
  end

  assign l2_fill_credit = fill_credit_q;

  // send requests once the L2 has applied the line's writeback
  always_comb begin
    request_mshr = 2'd0;
    for (int m = MSHRS - 1; m >= 0; m--) begin
      request_ready[m] = mshr_step[m] == MSHR_REQUEST && !(wb_step != WB_EMPTY && wb_line == mshr_line[m])
        && !(wb_credits != 4'(WB_CREDITS) && wb_sent_line == mshr_line[m]);
      if (request_ready[m]) begin
        request_mshr = 2'(m);
      end
    end
  end

  assign request_send = |request_ready && req_credits != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= request_send;
    end
  end

  lsu_clock_gate u_req_gate (
    .clk        (clk),
    .enable     (request_send),
    .test_enable(test_enable),
    .gated_clk  (req_clk)
  );

  always_ff @(posedge req_clk) begin
    l2_req_kind <= mshr_getm[request_mshr] ? REQ_GETM : REQ_GETS;
    l2_req_addr <= mshr_line[request_mshr];
    l2_req_mshr <= request_mshr;
  end

  assign l2_req_valid = req_valid_q;

  // count request and writeback credits from the end of the tag clear
  always_ff @(posedge clk) begin
    if (!rst_n || !init_done) begin
      req_credits <= 3'(REQ_CREDITS);
      wb_credits <= 4'(WB_CREDITS);
    end else begin
      req_credits <= req_credits + 3'(l2_req_credit) - 3'(request_send);
      wb_credits <= wb_credits + 4'(l2_wb_credit) - 4'(wb_send);
    end
  end

  // load the writeback buffer
  lsu_clock_gate u_wb_header_gate (
    .clk        (clk),
    .enable     (op_step == OP_RESULT && message),
    .test_enable(test_enable),
    .gated_clk  (wb_header_clk)
  );

  always_ff @(posedge wb_header_clk) begin
    wb_kind <= {inv_result, !dirty};
    wb_line <= result_line;
    wb_granule_tags <= op_result_granule_tags;
  end

  lsu_clock_gate u_wb_data_gate (
    .clk        (clk),
    .enable     (op_step == OP_CAPTURE && !wb_kind[0]),
    .test_enable(test_enable),
    .gated_clk  (wb_data_clk)
  );

  always_ff @(posedge wb_data_clk) begin
    wb_data <= line_read_data;
  end

  // send the buffer and release it after its last beat
  // A message starts only with every writeback credit back, so the L2 has applied the one before. The
  // next message can be read into the buffer while those credits return.
  assign wb_send = wb_step == WB_SENDING && (wb_beat == 2'd0 ? wb_credits == 4'(WB_CREDITS) : wb_credits != 4'd0);
  assign wb_last = wb_kind[0] || wb_beat == 2'd3;
  assign wb_release = wb_send && wb_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_step <= WB_EMPTY;
      wb_beat <= 2'd0;
    end else begin
      case (wb_step)
        WB_EMPTY: begin
          if (op_step == OP_RESULT && message) begin
            wb_step <= WB_FILLING;
          end
        end
        WB_FILLING: begin
          if (op_step == OP_CAPTURE) begin
            wb_step <= WB_SENDING;
          end
        end
        default: begin
          if (wb_release) begin
            wb_step <= WB_EMPTY;
          end
        end
      endcase
      if (wb_send) begin
        wb_beat <= wb_last ? 2'd0 : wb_beat + 2'd1;
      end
    end
  end

  // keep the sent line until its credits are back
  always_ff @(posedge clk) begin
    if (wb_release) begin
      wb_sent_line <= wb_line;
    end
  end

  assign l2_wb_valid = wb_send;
  assign l2_wb_kind = wb_kind;
  assign l2_wb_addr = wb_line;
  assign l2_wb_beat = wb_beat;
  assign l2_wb_data = wb_data[wb_beat];
  assign l2_wb_tag = wb_granule_tags[wb_beat];

  // wake waiting loads when an MSHR or the writeback buffer frees
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_event <= 1'b0;
    end else begin
      miss_event <= |protect_end || wb_release || hold_release;
    end
  end

  // find the invalidations that wait for a protected line
  // The two entries are taken in arrival order, except that one whose line is protected lets the other
  // pass. Two invalidations of one line are always both protected or both not.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      inv_protected[e] = 1'b0;
      for (int m = 0; m < MSHRS; m++) begin
        if ((mshr_done[m] || mshr_protect[m]) && mshr_line[m] == inv_line[e]) begin
          inv_protected[e] = 1'b1;
        end
      end
      inv_ready[e] = inv_valid[e] && !inv_protected[e];
    end
  end

  assign inv_pick_entry = inv_ready[inv_older] ? inv_older : !inv_older;

  // queue invalidations and return each credit when the invalidation is taken
  // The L2 sends only with a credit, so entry 1 is free whenever entry 0 holds an invalidation.
  assign inv_arrive_entry = inv_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid <= 2'b00;
      inv_older <= 1'b0;
      inv_credit_q <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        inv_valid[e] <= (inv_valid[e] && !(pick_inv && inv_pick_entry == 1'(e)))
          || (l2_inv_valid && inv_arrive_entry == 1'(e));
      end
      if (l2_inv_valid) begin
        inv_older <= inv_valid[!inv_arrive_entry] && !(pick_inv && inv_pick_entry != inv_arrive_entry)
          ? !inv_arrive_entry : inv_arrive_entry;
      end else if (pick_inv) begin
        inv_older <= !inv_pick_entry;
      end
      inv_credit_q <= pick_inv;
    end
  end

  // count each entry's wait
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (l2_inv_valid && inv_arrive_entry == 1'(e)) begin
        inv_age[e] <= 4'd0;
        inv_held[e] <= 1'b0;
      end else if (inv_valid[e]) begin
        if (inv_age[e] != 4'd11) begin
          inv_age[e] <= inv_age[e] + 4'd1;
        end
        if (inv_protected[e]) begin
          inv_held[e] <= 1'b1;
        end
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_inv
    logic              entry_clk;
    logic [LINE_W-1:0] line;
    logic              downgrade;

    lsu_clock_gate u_gate (
      .clk        (clk),
      .enable     (l2_inv_valid && inv_arrive_entry == 1'(e)),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= l2_inv_addr;
      downgrade <= l2_inv_kind == INV_DOWNGRADE;
    end

    assign inv_line[e] = line;
    assign inv_downgrade[e] = downgrade;
  end

  assign l2_inv_credit = inv_credit_q;

endmodule
