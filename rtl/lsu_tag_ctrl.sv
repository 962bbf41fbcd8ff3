// Cache tag control
module lsu_tag_ctrl
  import lsu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  output logic                   init_done,

  // load pipes, LS3 tag read
  input  logic [1:0]             ls3_valid,
  input  logic [1:0][12:4]       ls3_index,
  output logic [1:0]             ls3_grant,

  // load pipes, LS4 compare
  input  logic [1:0]             ls4_valid,
  input  logic [1:0][TAG_W-1:0]  ls4_tag,
  input  logic [1:0]             ls4_bank_lost,
  output logic [1:0]             ls4_read,
  output logic [1:0][12:4]       ls4_index,
  output logic [1:0][1:0]        ls4_way,
  output logic [1:0]             ls4_hit,
  output logic [1:0]             ls4_granule_tag,
  output logic [1:0]             ls4_retry,

  // miss unit row operations (claim, install, invalidate, downgrade)
  input  logic                   op_valid,
  input  logic [1:0]             op_kind,
  input  logic [6:0]             op_set,
  input  logic [TAG_W-1:0]       op_tag,
  input  logic [1:0]             op_way,
  input  logic [1:0]             op_state,
  input  logic [3:0]             op_granule_tags,
  input  logic                   op_release,
  output logic                   op_grant,
  output logic                   op_result_hit,
  output logic [1:0]             op_result_way,
  output logic [1:0]             op_result_state,
  output logic [TAG_W-1:0]       op_result_tag,
  output logic [3:0]             op_result_granule_tags,
  input  logic [MSHRS-1:0]       reserved_valid,
  input  logic [MSHRS-1:0][6:0]  reserved_set,
  input  logic [MSHRS-1:0][1:0]  reserved_way,
  output logic [MSHRS-1:0]       reserved_load_hit,
  output logic [MSHRS-1:0]       reserved_drain_hit,

  // drain check and row hold
  input  logic                   check_valid,
  input  logic                   check_overdue,
  input  logic [47:4]            check_pa,
  input  logic                   check_granule_tag,
  output logic                   check_grant,
  output logic                   check_writable,
  output logic [1:0]             check_way,
  input  logic                   check_release
);

  localparam int FIELD_W = TAG_W + 6;
  localparam int ROW_BITS = 4 * FIELD_W;
  localparam logic [1:0] OP_CLAIM = 2'd2;
  localparam logic [1:0] OP_INSTALL = 2'd3;

  typedef struct packed {
    logic [3:0]       granule_tags;
    logic [1:0]       state;
    logic [TAG_W-1:0] tag;
  } way_field_t;

  typedef way_field_t [3:0] row_t;

  // bank ports, row bits 255:164 unused
  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0][5:0]   bank_row;
  logic [1:0][255:0] bank_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][255:0] bank_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  row_t [1:0]        bank_fields;

  // tag clear after reset
  logic [6:0] init_count;

  // operation phases: 1 row arrives, 2 row write, 3 drain row hold
  logic [1:0]       op_phase;
  logic [1:0]       check_phase;
  logic             op_bank;
  logic             check_bank;
  logic             op_hit_q;
  logic [1:0]       op_way_q;
  logic             op_write_q;
  logic             op_wait_q;
  logic             check_writable_q;
  logic [1:0]       check_way_q;
  logic             check_write_q;
  logic             check_bank_q;
  logic [TAG_W-1:0] check_tag_q;

  // arbitration
  logic [1:0] locked;
  logic [1:0] boosted;
  logic [1:0] taken;
  logic       op_ready;
  logic       check_ready;
  logic       op_start;
  logic       op_write_now;
  logic       check_write_now;
  logic       check_free;
  logic       check_first;
  logic       check_last;
  logic [1:0] pipe_bank;

  // row registers and compare
  row_t [1:0]             row_q;
  logic [1:0]             row_clk;
  logic [1:0][TAG_W-1:0]  compare_tag;
  logic [1:0]             compare_op_q;
  logic [1:0]             compare_check_q;
  logic [1:0]             compare_pipe0_q;
  logic [1:0][3:0]        way_hit;
  logic [1:0]             hit_any;
  logic [1:0][1:0]        hit_way;
  way_field_t [1:0]       hit_field;
  logic [1:0]             ls4_read_q;
  logic [1:0][12:4]       ls4_index_q;
  logic [1:0]             ls4_bank;
  logic [1:0]             row_written;

  // victim choice
  logic [3:0]        reserved_ways;
  logic [3:0]        reserved_ways_q;
  logic [1:0]        replace_pointer_q;
  logic [3:0]        free_ways;
  logic [1:0]        first_free_way;
  logic [1:0]        rotate_way;
  logic [1:0]        victim_way;
  logic [1:0]        op_way_next;
  logic              op_write_next;
  logic [127:0][1:0] replace_q;
  logic [127:0]      replace_clk;
  logic              replace_update;
  way_field_t        op_field;
  way_field_t        check_field;
  way_field_t        result_field;

  // load that keeps losing its tag read
  logic [1:0]       lost_q;
  logic [1:0]       attempt;
  logic [1:0]       loss;
  logic [1:0]       seen;
  logic             track_valid;
  logic [TAG_W-1:0] track_tag;
  logic [12:4]      track_index;
  logic [1:0]       track_count;
  logic [4:0]       track_age;
  logic             track_pipe;
  logic             boost;

  // instantiate the banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    lsu_tag_bank u_bank (
      .clk       (clk),
      .enable    (bank_enable[b]),
      .write     (bank_write[b]),
      .row       (bank_row[b]),
      .write_data(bank_write_data[b]),
      .read_data (bank_read_data[b])
    );

    assign bank_fields[b] = bank_read_data[b][ROW_BITS-1:0];
  end

  // count the tag clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
    end else if (!init_count[6]) begin
      init_count <= init_count + 7'd1;
    end
  end

  assign init_done = init_count[6];

  // lock the bank of each read-modify-write
  assign op_bank = op_set[0];
  assign check_bank = check_pa[6];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      locked[b] = (op_phase != 2'd0 && op_bank == 1'(b)) || (check_phase != 2'd0 && check_bank == 1'(b));
    end
  end

  assign op_write_now = op_phase == 2'd2 && op_write_q && (!op_wait_q || op_release);
  assign check_write_now = check_phase == 2'd2 && check_write_q;

  // arbitrate from flops: row writes, a boosted load, installs and claims, an overdue drain,
  // invalidations
  assign boosted[0] = boost && !track_index[6];
  assign boosted[1] = boost && track_index[6];
  assign op_ready = op_valid && init_done && !locked[op_bank] && !boosted[op_bank];
  assign check_ready = check_valid && init_done && !locked[check_bank] && !boosted[check_bank];
  assign op_start = op_ready && !(!op_kind[1] && check_ready && check_overdue && check_bank == op_bank);
  assign check_free = check_ready && !(op_start && op_bank == check_bank);
  assign check_first = check_free && check_overdue;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      taken[b] = !init_done
        || ((op_start || op_write_now) && op_bank == 1'(b))
        || ((check_first || check_write_now) && check_bank == 1'(b));
    end
  end

  // grant pipe 0, then pipe 1, then a young drain
  assign pipe_bank[0] = ls3_index[0][6];
  assign pipe_bank[1] = ls3_index[1][6];
  assign ls3_grant[0] = ls3_valid[0] && !taken[pipe_bank[0]];
  assign ls3_grant[1] = ls3_valid[1] && !taken[pipe_bank[1]] && !(ls3_valid[0] && pipe_bank[0] == pipe_bank[1]);
  assign check_last = check_free && !check_overdue
    && !(ls3_valid[0] && pipe_bank[0] == check_bank)
    && !(ls3_valid[1] && pipe_bank[1] == check_bank);
  assign check_grant = check_first || check_last;
  assign op_grant = op_start;

  // drive the bank ports
  // The late PA[12] of a load only passes the final AND-OR of the row select.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic select_op;
      logic select_check;
      logic select_pipe0;
      logic select_pipe1;
      logic op_owns;
      logic [1:0] write_way;
      row_t new_row;

      select_op = (op_start || op_write_now) && op_bank == 1'(b);
      select_check = (check_grant || check_write_now) && check_bank == 1'(b);
      select_pipe0 = ls3_grant[0] && pipe_bank[0] == 1'(b);
      select_pipe1 = ls3_grant[1] && pipe_bank[1] == 1'(b);
      bank_enable[b] = !init_done || select_op || select_check || select_pipe0 || select_pipe1;
      bank_write[b] = !init_done || (op_write_now && op_bank == 1'(b)) || (check_write_now && check_bank == 1'(b));
      bank_row[b] = ({6{!init_done}} & init_count[5:0])
        | ({6{select_op}} & op_set[6:1])
        | ({6{select_check}} & check_pa[12:7])
        | ({6{select_pipe0}} & ls3_index[0][12:7])
        | ({6{select_pipe1}} & ls3_index[1][12:7]);

      op_owns = op_phase == 2'd2 && op_bank == 1'(b);
      write_way = op_owns ? op_way_q : check_way_q;
      new_row = row_q[b];
      new_row[write_way] = op_owns ? op_field : check_field;
      bank_write_data[b] = '0;
      if (init_done) begin
        bank_write_data[b][ROW_BITS-1:0] = new_row;
      end
    end
  end

  // capture the row of a read-modify-write
  for (genvar b = 0; b < 2; b++) begin : g_row
    logic capture;
    row_t entry;

    assign capture = (op_phase == 2'd1 && op_bank == 1'(b)) || (check_phase == 2'd1 && check_bank_q == 1'(b));

    lsu_clock_gate u_gate (
      .clk        (clk),
      .enable     (capture),
      .test_enable(test_enable),
      .gated_clk  (row_clk[b])
    );

    always_ff @(posedge row_clk[b]) begin
      entry <= bank_fields[b];
    end

    assign row_q[b] = entry;
  end

  // compare each bank against the tag of its reader
  // The reader of each bank and the drain's tag are held in flops from the read, so neither the
  // store queue head mux nor the high-fanout operation bank bit lies on the LS4 path.
  always_ff @(posedge clk) begin
    if (check_grant) begin
      check_bank_q <= check_bank;
      check_tag_q <= check_pa[47:13];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      compare_op_q[b] <= op_start && op_bank == 1'(b);
      compare_check_q[b] <= check_grant && check_bank == 1'(b);
      compare_pipe0_q[b] <= ls3_grant[0] && pipe_bank[0] == 1'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ls4_read_q <= '0;
    end else begin
      ls4_read_q <= ls3_grant;
    end
  end

  always_ff @(posedge clk) begin
    ls4_index_q <= ls3_index;
  end

  assign ls4_bank[0] = ls4_index_q[0][6];
  assign ls4_bank[1] = ls4_index_q[1][6];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (compare_op_q[b]) begin
        compare_tag[b] = op_tag;
      end else if (compare_check_q[b]) begin
        compare_tag[b] = check_tag_q;
      end else if (compare_pipe0_q[b]) begin
        compare_tag[b] = ls4_tag[0];
      end else begin
        compare_tag[b] = ls4_tag[1];
      end

      hit_field[b] = '0;
      for (int w = 0; w < 4; w++) begin
        way_hit[b][w] = bank_fields[b][w].tag == compare_tag[b] && bank_fields[b][w].state != STATE_I;
        hit_field[b] = hit_field[b] | (bank_fields[b][w] & {FIELD_W{way_hit[b][w]}});
      end

      hit_any[b] = |way_hit[b];
      hit_way[b] = {way_hit[b][2] | way_hit[b][3], way_hit[b][1] | way_hit[b][3]};
    end
  end

  // answer the pipes in LS4
  // A row write in the compare cycle means the load read the old row, so it replays.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      row_written[p] = (op_write_now && op_bank == ls4_bank[p] && op_set[6:1] == ls4_index_q[p][12:7])
        || (check_write_now && check_bank == ls4_bank[p] && check_pa[12:7] == ls4_index_q[p][12:7]);
      ls4_way[p] = hit_way[ls4_bank[p]];
      ls4_granule_tag[p] = hit_field[ls4_bank[p]].granule_tags[ls4_index_q[p][5:4]];
      ls4_retry[p] = ls4_valid[p] && (!ls4_read_q[p] || row_written[p] || ls4_bank_lost[p]);
      ls4_hit[p] = ls4_valid[p] && ls4_read_q[p] && !row_written[p] && !ls4_bank_lost[p] && hit_any[ls4_bank[p]];
    end
  end

  assign ls4_read = ls4_read_q;
  assign ls4_index = ls4_index_q;

  // find the ways of the set that MSHRs have claimed
  always_comb begin
    reserved_ways = '0;
    for (int m = 0; m < MSHRS; m++) begin
      if (reserved_valid[m] && reserved_set[m] == op_set) begin
        reserved_ways[reserved_way[m]] = 1'b1;
      end
    end
  end

  // look up the set's held ways and pointer while its row is read
  always_ff @(posedge clk) begin
    if (op_start) begin
      reserved_ways_q <= reserved_ways;
      replace_pointer_q <= replace_q[op_set];
    end
  end

  // choose a victim: the line itself, a free way, then round robin
  // At most three other MSHRs hold a way, so the rotation always finds one.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      free_ways[w] = bank_fields[op_bank][w].state == STATE_I && !reserved_ways_q[w];
    end

    first_free_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (free_ways[w]) begin
        first_free_way = 2'(w);
      end
    end

    rotate_way = replace_pointer_q;
    for (int k = 3; k >= 0; k--) begin
      if (!reserved_ways_q[replace_pointer_q + 2'(k)]) begin
        rotate_way = replace_pointer_q + 2'(k);
      end
    end

    if (hit_any[op_bank]) begin
      victim_way = hit_way[op_bank];
    end else if (|free_ways) begin
      victim_way = first_free_way;
    end else begin
      victim_way = rotate_way;
    end
  end

  // decide the row write of a miss unit operation
  always_comb begin
    case (op_kind)
      OP_CLAIM: begin
        op_way_next = victim_way;
        op_write_next = 1'b1;
      end
      OP_INSTALL: begin
        op_way_next = op_way;
        op_write_next = 1'b1;
      end
      INV_DOWNGRADE: begin
        op_way_next = hit_way[op_bank];
        op_write_next = hit_any[op_bank] && hit_field[op_bank].state[1];
      end
      default: begin
        op_way_next = hit_way[op_bank];
        op_write_next = hit_any[op_bank];
      end
    endcase
  end

  // An invalidation of an M line writes its row only after the miss unit has read the line out.
  always_ff @(posedge clk) begin
    if (op_phase == 2'd1) begin
      op_hit_q <= hit_any[op_bank];
      op_way_q <= op_way_next;
      op_write_q <= op_write_next;
      op_wait_q <= !op_kind[1] && hit_any[op_bank] && hit_field[op_bank].state == STATE_M;
    end
  end

  // build the new way fields
  assign result_field = row_q[op_bank][op_way_q];

  always_comb begin
    case (op_kind)
      OP_INSTALL: begin
        op_field.granule_tags = op_granule_tags;
        op_field.state = op_state;
        op_field.tag = op_tag;
      end
      INV_DOWNGRADE: begin
        op_field = result_field;
        op_field.state = STATE_S;
      end
      default: begin
        op_field = '0;
      end
    endcase
  end

  always_comb begin
    check_field = row_q[check_bank_q][check_way_q];
    check_field.state = STATE_M;
    check_field.granule_tags[check_pa[5:4]] = check_granule_tag;
  end

  assign op_result_hit = op_hit_q;
  assign op_result_way = op_way_q;
  assign op_result_state = result_field.state;
  assign op_result_tag = result_field.tag;
  assign op_result_granule_tags = result_field.granule_tags;

  // decide the drain's row write
  always_ff @(posedge clk) begin
    if (check_phase == 2'd1) begin
      check_way_q <= hit_way[check_bank_q];
      check_writable_q <= hit_any[check_bank_q] && hit_field[check_bank_q].state[1];
      check_write_q <= hit_any[check_bank_q] && hit_field[check_bank_q].state[1]
        && (hit_field[check_bank_q].state == STATE_E
            || hit_field[check_bank_q].granule_tags[check_pa[5:4]] != check_granule_tag);
    end
  end

  assign check_writable = check_writable_q;
  assign check_way = check_way_q;

  // step the operation phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_phase <= 2'd0;
    end else if (op_phase == 2'd0) begin
      op_phase <= op_start ? 2'd1 : 2'd0;
    end else if (op_phase == 2'd1) begin
      op_phase <= 2'd2;
    end else if (!op_wait_q || op_release) begin
      op_phase <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_phase <= 2'd0;
    end else begin
      case (check_phase)
        2'd0: check_phase <= check_grant ? 2'd1 : 2'd0;
        2'd1: check_phase <= 2'd2;
        2'd2: check_phase <= check_writable_q ? 2'd3 : 2'd0;
        default: check_phase <= check_release ? 2'd0 : 2'd3;
      endcase
    end
  end

  // report load and drain hits on the ways that MSHRs hold, which end an install's protection
  always_ff @(posedge clk) begin
    for (int m = 0; m < MSHRS; m++) begin
      reserved_load_hit[m] <= (ls4_hit[0] && ls4_index_q[0][12:6] == reserved_set[m] && ls4_way[0] == reserved_way[m])
        || (ls4_hit[1] && ls4_index_q[1][12:6] == reserved_set[m] && ls4_way[1] == reserved_way[m]);
      reserved_drain_hit[m] <= check_phase == 2'd1 && hit_any[check_bank_q] && check_pa[12:6] == reserved_set[m]
        && hit_way[check_bank_q] == reserved_way[m];
    end
  end

  // count the tag read losses and retries of one load, known by its line and granule
  // A load that has lost three times holds off new read-modify-writes in its bank until it has compared
  // again, for at most 16 cycles from its latest loss. Any compare releases the tracker, a miss as well
  // as a hit, because a missed load waits for its MSHR and would otherwise keep the tracker from the
  // loads that still compete for the bank. A load that stays away for 16 cycles (flushed, or waiting in
  // the load queue) releases it too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_q <= '0;
    end else begin
      lost_q <= ls3_valid & ~ls3_grant;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      attempt[p] = lost_q[p] || ls4_valid[p];
      loss[p] = lost_q[p] || ls4_retry[p];
      seen[p] = track_valid && attempt[p] && ls4_tag[p] == track_tag && ls4_index_q[p] == track_index;
    end
  end

  assign track_pipe = !(seen[0] || (!track_valid && loss[0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
    end else if (seen[track_pipe] && !loss[track_pipe]) begin
      track_valid <= 1'b0;
    end else if (track_valid && !seen[track_pipe] && track_age[4]) begin
      track_valid <= 1'b0;
    end else if (loss[track_pipe]) begin
      track_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (loss[track_pipe] && (seen[track_pipe] || !track_valid)) begin
      track_tag <= ls4_tag[track_pipe];
      track_index <= ls4_index_q[track_pipe];
      if (!track_valid) begin
        track_count <= 2'd1;
      end else if (track_count != 2'd3) begin
        track_count <= track_count + 2'd1;
      end
      track_age <= 5'd0;
    end else if (track_valid && !track_age[4]) begin
      track_age <= track_age + 5'd1;
    end
  end

  assign boost = track_valid && track_count == 2'd3 && !track_age[4];

  // keep one round-robin pointer per set
  // The tag clear also clears the pointers, through their own clock gates.
  assign replace_update = op_phase == 2'd2 && op_kind == OP_CLAIM;

  for (genvar s = 0; s < 128; s++) begin : g_replace
    logic replace_enable;
    logic [1:0] pointer;

    assign replace_enable = !init_done || (replace_update && op_set == 7'(s));

    lsu_clock_gate u_gate (
      .clk        (clk),
      .enable     (replace_enable),
      .test_enable(test_enable),
      .gated_clk  (replace_clk[s])
    );

    always_ff @(posedge replace_clk[s]) begin
      pointer <= init_done ? op_way_q + 2'd1 : 2'd0;
    end

    assign replace_q[s] = pointer;
  end

endmodule
