// Data cache
module lsu_cache
  import lsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // load pipes, LS3
  input  logic [1:0]              ls3_valid,
  input  logic [1:0][12:4]        ls3_index,
  output logic [1:0]              ls3_grant,

  // load pipes, LS4
  input  logic [1:0]              ls4_valid,
  input  logic [1:0][TAG_W-1:0]   ls4_tag,
  output logic [1:0]              ls4_hit,
  output logic [1:0]              ls4_granule_tag,
  output logic [1:0]              ls4_retry,

  // load pipes, LS5
  output logic [1:0][127:0]       ls5_data,
  input  logic [1:0]              miss_valid,
  input  logic [1:0][LINE_W-1:0]  miss_line,
  input  logic [1:0][LQ_PTR_W-1:0] miss_lq_index,
  input  logic [LQ_PTR_W-1:0]     lq_head,
  output logic [1:0][1:0]         miss_mshr,
  output logic [1:0]              miss_wait,
  output logic [MSHRS-1:0]        mshr_done,
  output logic                    miss_event,

  // line searches into the load queue and pipes
  output logic                    line_search_valid,
  output logic [LINE_W-1:0]       line_search_line,
  output logic                    init_done,

  // store queue head
  input  logic                    drain_valid,
  input  logic [47:4]             drain_pa,
  input  logic [15:0]             drain_mask,
  input  logic [127:0]            drain_data,
  input  logic                    drain_tag_write,
  output logic                    drain_done,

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

  // load pipe state between tag and data control
  logic [1:0]       ls4_read;
  logic [1:0][12:4] ls4_index;
  logic [1:0][1:0]  ls4_way;
  logic [1:0]       ls4_bank_lost;

  // miss unit row operations
  logic                  op_valid;
  logic [1:0]            op_kind;
  logic [6:0]            op_set;
  logic [TAG_W-1:0]      op_tag;
  logic [1:0]            op_way;
  logic [1:0]            op_state;
  logic [3:0]            op_granule_tags;
  logic                  op_release;
  logic                  op_grant;
  logic                  op_result_hit;
  logic [1:0]            op_result_way;
  logic [1:0]            op_result_state;
  logic [TAG_W-1:0]      op_result_tag;
  logic [3:0]            op_result_granule_tags;
  logic [MSHRS-1:0]      reserved_valid;
  logic [MSHRS-1:0][6:0] reserved_set;
  logic [MSHRS-1:0][1:0] reserved_way;
  logic [MSHRS-1:0]      reserved_load_hit;
  logic [MSHRS-1:0]      reserved_drain_hit;

  // refill writes and line reads
  logic              fill_valid;
  logic [2:0]        fill_bank;
  logic [7:0]        fill_row;
  logic [127:0]      fill_data;
  logic              line_read_valid;
  logic              line_read_half;
  logic [7:0]        line_read_row;
  logic [3:0][127:0] line_read_data;

  // drain sequencing
  logic       check_valid;
  logic       check_overdue;
  logic       check_grant;
  logic       check_writable;
  logic [1:0] check_way;
  logic       check_release;
  logic       access_valid;
  logic       access_write;
  logic       access_load;
  logic       access_grant;
  logic       own_valid;
  logic       own_accept;
  logic [1:0] own_mshr;

  lsu_tag_ctrl u_tag_ctrl (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (test_enable),
    .init_done             (init_done),
    .ls3_valid             (ls3_valid),
    .ls3_index             (ls3_index),
    .ls3_grant             (ls3_grant),
    .ls4_valid             (ls4_valid),
    .ls4_tag               (ls4_tag),
    .ls4_bank_lost         (ls4_bank_lost),
    .ls4_read              (ls4_read),
    .ls4_index             (ls4_index),
    .ls4_way               (ls4_way),
    .ls4_hit               (ls4_hit),
    .ls4_granule_tag       (ls4_granule_tag),
    .ls4_retry             (ls4_retry),
    .op_valid              (op_valid),
    .op_kind               (op_kind),
    .op_set                (op_set),
    .op_tag                (op_tag),
    .op_way                (op_way),
    .op_state              (op_state),
    .op_granule_tags       (op_granule_tags),
    .op_release            (op_release),
    .op_grant              (op_grant),
    .op_result_hit         (op_result_hit),
    .op_result_way         (op_result_way),
    .op_result_state       (op_result_state),
    .op_result_tag         (op_result_tag),
    .op_result_granule_tags(op_result_granule_tags),
    .reserved_valid        (reserved_valid),
    .reserved_set          (reserved_set),
    .reserved_way          (reserved_way),
    .reserved_load_hit     (reserved_load_hit),
    .reserved_drain_hit    (reserved_drain_hit),
    .check_valid           (check_valid),
    .check_overdue         (check_overdue),
    .check_pa              (drain_pa),
    .check_granule_tag     (drain_tag_write),
    .check_grant           (check_grant),
    .check_writable        (check_writable),
    .check_way             (check_way),
    .check_release         (check_release)
  );

  lsu_data_ctrl u_data_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .ls4_valid      (ls4_valid),
    .ls4_read       (ls4_read),
    .ls4_index      (ls4_index),
    .ls4_way        (ls4_way),
    .ls4_bank_lost  (ls4_bank_lost),
    .ls5_data       (ls5_data),
    .fill_valid     (fill_valid),
    .fill_bank      (fill_bank),
    .fill_row       (fill_row),
    .fill_data      (fill_data),
    .line_read_valid(line_read_valid),
    .line_read_half (line_read_half),
    .line_read_row  (line_read_row),
    .line_read_data (line_read_data),
    .drain_valid    (access_valid),
    .drain_write    (access_write),
    .drain_load     (access_load),
    .drain_index    (drain_pa[12:4]),
    .drain_way      (check_way),
    .drain_mask     (drain_mask),
    .drain_data     (drain_data),
    .drain_grant    (access_grant)
  );

  lsu_miss_unit u_miss_unit (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_enable           (test_enable),
    .init_done             (init_done),
    .miss_valid            (miss_valid),
    .miss_line             (miss_line),
    .miss_lq_index         (miss_lq_index),
    .lq_head               (lq_head),
    .miss_mshr             (miss_mshr),
    .miss_wait             (miss_wait),
    .mshr_done             (mshr_done),
    .miss_event            (miss_event),
    .line_search_valid     (line_search_valid),
    .line_search_line      (line_search_line),
    .own_valid             (own_valid),
    .own_line              (drain_pa[47:6]),
    .own_accept            (own_accept),
    .own_mshr              (own_mshr),
    .op_valid              (op_valid),
    .op_kind               (op_kind),
    .op_set                (op_set),
    .op_tag                (op_tag),
    .op_way                (op_way),
    .op_state              (op_state),
    .op_granule_tags       (op_granule_tags),
    .op_release            (op_release),
    .op_grant              (op_grant),
    .op_result_hit         (op_result_hit),
    .op_result_way         (op_result_way),
    .op_result_state       (op_result_state),
    .op_result_tag         (op_result_tag),
    .op_result_granule_tags(op_result_granule_tags),
    .reserved_valid        (reserved_valid),
    .reserved_set          (reserved_set),
    .reserved_way          (reserved_way),
    .reserved_load_hit     (reserved_load_hit),
    .reserved_drain_hit    (reserved_drain_hit),
    .fill_valid            (fill_valid),
    .fill_bank             (fill_bank),
    .fill_row              (fill_row),
    .fill_data             (fill_data),
    .line_read_valid       (line_read_valid),
    .line_read_half        (line_read_half),
    .line_read_row         (line_read_row),
    .line_read_data        (line_read_data),
    .l2_req_valid          (l2_req_valid),
    .l2_req_kind           (l2_req_kind),
    .l2_req_addr           (l2_req_addr),
    .l2_req_mshr           (l2_req_mshr),
    .l2_req_credit         (l2_req_credit),
    .l2_fill_valid         (l2_fill_valid),
    .l2_fill_mshr          (l2_fill_mshr),
    .l2_fill_beat          (l2_fill_beat),
    .l2_fill_data          (l2_fill_data),
    .l2_fill_tag           (l2_fill_tag),
    .l2_fill_state         (l2_fill_state),
    .l2_fill_last          (l2_fill_last),
    .l2_fill_credit        (l2_fill_credit),
    .l2_wb_valid           (l2_wb_valid),
    .l2_wb_kind            (l2_wb_kind),
    .l2_wb_addr            (l2_wb_addr),
    .l2_wb_beat            (l2_wb_beat),
    .l2_wb_data            (l2_wb_data),
    .l2_wb_tag             (l2_wb_tag),
    .l2_wb_credit          (l2_wb_credit),
    .l2_inv_valid          (l2_inv_valid),
    .l2_inv_kind           (l2_inv_kind),
    .l2_inv_addr           (l2_inv_addr),
    .l2_inv_credit         (l2_inv_credit)
  );

  lsu_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .drain_valid   (drain_valid),
    .drain_mask    (drain_mask),
    .drain_done    (drain_done),
    .check_valid   (check_valid),
    .check_overdue (check_overdue),
    .check_grant   (check_grant),
    .check_writable(check_writable),
    .check_release (check_release),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_load   (access_load),
    .access_grant  (access_grant),
    .own_valid     (own_valid),
    .own_accept    (own_accept),
    .own_mshr      (own_mshr),
    .mshr_done     (mshr_done)
  );

endmodule
