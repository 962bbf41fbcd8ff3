// Ouse-LSU top
module lsu
  import lsu_pkg::*;
#(
  parameter int SQ_DEPTH = 12,
  localparam int SQ_PTR_W = $clog2(SQ_DEPTH) + 1
) (
  // clocks, resets, test
  input  logic                 clk,
  input  logic                 ring_clk,
  input  logic                 scan_clk,
  input  logic                 rst_n,
  input  logic                 ring_rst_n,
  input  logic                 scan_mode,
  input  logic                 scan_enable,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out,

  // load issue 0
  input  logic                 ld0_valid,
  input  logic [63:0]          ld0_base,
  input  logic [11:0]          ld0_offset,
  input  logic [2:0]           ld0_size,
  input  logic                 ld0_signed,
  input  logic [63:0]          ld0_cap_base,
  input  logic [64:0]          ld0_cap_top,
  input  logic [3:0]           ld0_cap_perms,
  input  logic                 ld0_cap_tag,
  input  logic                 ld0_cap_sealed,
  input  logic [LQ_PTR_W-1:0]  ld0_lq_index,
  input  logic [SQ_PTR_W-1:0]  ld0_sq_index,
  output logic                 ld0_ready,

  // load issue 1
  input  logic                 ld1_valid,
  input  logic [63:0]          ld1_base,
  input  logic [11:0]          ld1_offset,
  input  logic [2:0]           ld1_size,
  input  logic                 ld1_signed,
  input  logic [63:0]          ld1_cap_base,
  input  logic [64:0]          ld1_cap_top,
  input  logic [3:0]           ld1_cap_perms,
  input  logic                 ld1_cap_tag,
  input  logic                 ld1_cap_sealed,
  input  logic [LQ_PTR_W-1:0]  ld1_lq_index,
  input  logic [SQ_PTR_W-1:0]  ld1_sq_index,
  output logic                 ld1_ready,

  // store address issue
  input  logic                 st_valid,
  input  logic [63:0]          st_base,
  input  logic [11:0]          st_offset,
  input  logic [2:0]           st_size,
  input  logic [63:0]          st_cap_base,
  input  logic [64:0]          st_cap_top,
  input  logic [3:0]           st_cap_perms,
  input  logic                 st_cap_tag,
  input  logic                 st_cap_sealed,
  input  logic [SQ_PTR_W-1:0]  st_sq_index,
  input  logic [LQ_PTR_W-1:0]  st_lq_index,
  output logic                 st_ready,

  // store data
  input  logic                 sd_valid,
  input  logic [SQ_PTR_W-1:0]  sd_sq_index,
  input  logic [127:0]         sd_data,
  input  logic                 sd_tag,
  output logic                 sd_ready,

  // load results
  output logic                 ldres0_valid,
  output logic [LQ_PTR_W-1:0]  ldres0_lq_index,
  output logic [127:0]         ldres0_data,
  output logic                 ldres0_tag,
  output logic [3:0]           ldres0_fault,
  output logic                 ldres1_valid,
  output logic [LQ_PTR_W-1:0]  ldres1_lq_index,
  output logic [127:0]         ldres1_data,
  output logic                 ldres1_tag,
  output logic [3:0]           ldres1_fault,

  // store address completion
  output logic                 stres_valid,
  output logic [SQ_PTR_W-1:0]  stres_sq_index,
  output logic [3:0]           stres_fault,

  // DTLB lookups and answers
  output logic                 dtlb_req0_valid,
  output logic [VPN_W-1:0]     dtlb_req0_vpn,
  output logic                 dtlb_req0_store,
  output logic                 dtlb_req1_valid,
  output logic [VPN_W-1:0]     dtlb_req1_vpn,
  output logic                 dtlb_req1_store,
  output logic                 dtlb_req2_valid,
  output logic [VPN_W-1:0]     dtlb_req2_vpn,
  output logic                 dtlb_req2_store,
  input  logic                 dtlb_rsp0_hit,
  input  logic [PPN_W-1:0]     dtlb_rsp0_ppn,
  input  logic                 dtlb_rsp0_fault,
  input  logic                 dtlb_rsp1_hit,
  input  logic [PPN_W-1:0]     dtlb_rsp1_ppn,
  input  logic                 dtlb_rsp1_fault,
  input  logic                 dtlb_rsp2_hit,
  input  logic [PPN_W-1:0]     dtlb_rsp2_ppn,
  input  logic                 dtlb_rsp2_fault,
  input  logic                 dtlb_wake,

  // L2 request
  output logic                 l2_req_valid,
  output logic [1:0]           l2_req_kind,
  output logic [LINE_W-1:0]    l2_req_addr,
  output logic [1:0]           l2_req_mshr,
  input  logic                 l2_req_credit,

  // L2 refill
  input  logic                 l2_fill_valid,
  input  logic [1:0]           l2_fill_mshr,
  input  logic [1:0]           l2_fill_beat,
  input  logic [127:0]         l2_fill_data,
  input  logic                 l2_fill_tag,
  input  logic [1:0]           l2_fill_state,
  input  logic                 l2_fill_last,
  output logic                 l2_fill_credit,

  // L2 writeback
  output logic                 l2_wb_valid,
  output logic [1:0]           l2_wb_kind,
  output logic [LINE_W-1:0]    l2_wb_addr,
  output logic [1:0]           l2_wb_beat,
  output logic [127:0]         l2_wb_data,
  output logic                 l2_wb_tag,
  input  logic                 l2_wb_credit,

  // L2 invalidation
  input  logic                 l2_inv_valid,
  input  logic [1:0]           l2_inv_kind,
  input  logic [LINE_W-1:0]    l2_inv_addr,
  output logic                 l2_inv_credit,

  // reorder buffer
  input  logic [1:0]           rob_lq_alloc,
  input  logic [1:0]           rob_sq_alloc,
  output logic                 rob_lq_ready,
  output logic                 rob_sq_ready,
  input  logic [1:0]           rob_lq_retire,
  input  logic [1:0]           rob_sq_retire,
  input  logic                 rob_flush_valid,
  input  logic [LQ_PTR_W-1:0]  rob_flush_lq_index,
  input  logic [SQ_PTR_W-1:0]  rob_flush_sq_index,
  output logic                 rob_violation_valid,
  output logic [LQ_PTR_W-1:0]  rob_violation_lq_index,
  output logic                 rob_sq_empty,

  // register ring
  input  logic                 ring_in_valid,
  input  logic                 ring_in_write,
  input  logic                 ring_in_ack,
  input  logic [7:0]           ring_in_addr,
  input  logic [31:0]          ring_in_data,
  input  logic [3:0]           ring_node_id,
  output logic                 ring_out_valid,
  output logic                 ring_out_write,
  output logic                 ring_out_ack,
  output logic [7:0]           ring_out_addr,
  output logic [31:0]          ring_out_data
);

  // clock selection for scan shift
  logic core_clk;
  logic ring_clock;

  lsu_clock_mux u_core_clock_mux (
    .func_clk (clk),
    .test_clk (scan_clk),
    .select   (scan_mode),
    .clk_out  (core_clk)
  );

  lsu_clock_mux u_ring_clock_mux (
    .func_clk (ring_clk),
    .test_clk (scan_clk),
    .select   (scan_mode),
    .clk_out  (ring_clock)
  );

  // reset synchronizers
  logic core_rst_n;
  logic ring_domain_rst_n;

  lsu_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n)
  );

  lsu_reset_sync u_ring_reset_sync (
    .clk         (ring_clock),
    .async_rst_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (ring_domain_rst_n)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // control register enables, in the core domain
  logic fwd_enable;
  logic spec_load_enable;
  logic count_enable;
  logic init_done;

  // store queue search and wakes
  logic [1:0]                search_valid;
  logic [1:0][11:0]          search_offset;
  logic [1:0][2:0]           search_size;
  logic [1:0][SQ_PTR_W-1:0]  search_sq_tail;
  logic [1:0]                fwd_match;
  logic [1:0][SQ_PTR_W-1:0]  fwd_index;
  logic [1:0]                fwd_contained;
  logic [1:0]                fwd_cap_ok;
  logic [1:0]                fwd_older_unknown;
  logic [1:0]                fwd_translated;
  logic [1:0][PPN_W-1:0]     fwd_ppn;
  logic [1:0]                fwd_data_valid;
  logic [1:0][127:0]         fwd_data;
  logic [1:0]                fwd_tag;
  logic                      sd_write_valid;
  logic [SQ_PTR_W-1:0]       sd_write_index;
  logic [SQ_PTR_W-1:0]       sq_head;

  // store pipe to store queue
  logic                      addr_write_valid;
  logic [SQ_PTR_W-1:0]       addr_write_index;
  logic [11:0]               addr_write_offset;
  logic [2:0]                addr_write_size;
  logic [VPN_W-1:0]          addr_write_page;
  logic                      addr_write_translated;
  logic [3:0]                addr_write_fault;
  logic                      addr_write_store_cap;
  logic [LQ_PTR_W-1:0]       addr_write_lq_index;
  logic                      retry_valid;
  logic [SQ_PTR_W-1:0]       retry_index;
  logic [VPN_W-1:0]          retry_vpn;
  logic [11:0]               retry_offset;
  logic [2:0]                retry_size;
  logic                      retry_store_cap;
  logic [LQ_PTR_W-1:0]       retry_lq_index;
  logic                      retry_take;

  // store broadcast
  logic                      bcast_valid;
  logic [11:0]               bcast_offset;
  logic [2:0]                bcast_size;
  logic [PPN_W-1:0]          bcast_ppn;
  logic [LQ_PTR_W-1:0]       bcast_lq_tail;
  logic [SQ_PTR_W-1:0]       bcast_sq_index;

  // drain head
  logic                      drain_valid;
  logic [PA_W-1:4]           drain_pa;
  logic [15:0]               drain_mask;
  logic [127:0]              drain_data;
  logic                      drain_tag_write;
  logic                      drain_done;

  // load pipes to the cache
  logic [1:0]                ls3_valid;
  logic [1:0][12:4]          ls3_index;
  logic [1:0]                ls3_grant;
  logic [1:0]                ls4_valid;
  logic [1:0][TAG_W-1:0]     ls4_tag;
  logic [1:0]                ls4_hit;
  logic [1:0]                ls4_granule_tag;
  logic [1:0]                ls4_retry;
  logic [1:0][127:0]         ls5_data;
  logic [1:0]                miss_valid;
  logic [1:0][LINE_W-1:0]    miss_line;
  logic [1:0][LQ_PTR_W-1:0]  miss_lq_index;
  logic [1:0][1:0]           miss_mshr;
  logic [1:0]                miss_wait;
  logic [MSHRS-1:0]          mshr_done;
  logic                      miss_event;
  logic                      line_search_valid;
  logic [LINE_W-1:0]         line_search_line;

  // load queue and load pipes
  logic [1:0]                    ld_ready;
  logic [LQ_PTR_W-1:0]           lq_tail;
  logic [LQ_PTR_W-1:0]           lq_head;
  logic                          replay_valid;
  logic [LQ_PTR_W-1:0]           replay_lq_index;
  logic [VPN_W-1:0]              replay_page;
  logic                          replay_translated;
  logic [11:0]                   replay_offset;
  logic [2:0]                    replay_size;
  logic                          replay_signed;
  logic                          replay_cap_load;
  logic [SQ_PTR_W-1:0]           replay_sq_index;
  logic [1:0]                    entry_write_valid;
  logic [1:0][LQ_PTR_W-2:0]      entry_write_index;
  logic [1:0][VPN_W-1:0]         entry_write_page;
  logic [1:0]                    entry_write_translated;
  logic [1:0][11:0]              entry_write_offset;
  logic [1:0][2:0]               entry_write_size;
  logic [1:0]                    entry_write_signed;
  logic [1:0]                    entry_write_cap_load;
  logic [1:0][SQ_PTR_W-1:0]      entry_write_sq_index;
  logic [1:0]                    resolve_valid;
  logic [1:0][LQ_PTR_W-2:0]      resolve_index;
  logic [1:0]                    resolve_returned;
  logic [1:0]                    resolve_faulted;
  logic [1:0]                    resolve_forwarded;
  logic [1:0]                    resolve_ready;
  logic [1:0]                    resolve_wait_translation;
  logic [1:0]                    resolve_wait_store_data;
  logic [1:0]                    resolve_wait_store_drain;
  logic [1:0]                    resolve_wait_store_address;
  logic [1:0]                    resolve_wait_mshr;
  logic [1:0]                    resolve_wait_miss_event;
  logic [1:0][SQ_PTR_W-1:0]      resolve_link;
  logic [1:0]                    violation_valid;
  logic [1:0][LQ_PTR_W-2:0]      violation_index;

  // events
  logic                      event_sq_full;
  logic [1:0]                event_blocked_fwd;
  logic [1:0]                event_false_partial;
  logic                      event_order_clear;

  // counter snapshot handshake
  logic                      snapshot_request;
  logic                      snapshot_ack;
  logic [31:0]               snapshot_sq_full;
  logic [31:0]               snapshot_blocked_fwd;
  logic [31:0]               snapshot_false_partial;
  logic [31:0]               snapshot_order_clears;

  // load issue ports as arrays
  logic [1:0]                    ld_valid;
  logic [1:0][63:0]              ld_base;
  logic [1:0][11:0]              ld_offset;
  logic [1:0][2:0]               ld_size;
  logic [1:0]                    ld_signed;
  logic [1:0][63:0]              ld_cap_base;
  logic [1:0][64:0]              ld_cap_top;
  logic [1:0][3:0]               ld_cap_perms;
  logic [1:0]                    ld_cap_tag;
  logic [1:0]                    ld_cap_sealed;
  logic [1:0][LQ_PTR_W-1:0]      ld_lq_index;
  logic [1:0][SQ_PTR_W-1:0]      ld_sq_index;
  logic [1:0]                    dtlb_req_valid;
  logic [1:0][VPN_W-1:0]         dtlb_req_vpn;
  logic [1:0]                    dtlb_req_store;
  logic [1:0]                    dtlb_rsp_hit;
  logic [1:0][PPN_W-1:0]         dtlb_rsp_ppn;
  logic [1:0]                    dtlb_rsp_fault;
  logic [1:0]                    ldres_valid;
  logic [1:0][LQ_PTR_W-1:0]      ldres_lq_index;
  logic [1:0][127:0]             ldres_data;
  logic [1:0]                    ldres_tag;
  logic [1:0][3:0]               ldres_fault;

  assign ld_valid = {ld1_valid, ld0_valid};
  assign ld_base = {ld1_base, ld0_base};
  assign ld_offset = {ld1_offset, ld0_offset};
  assign ld_size = {ld1_size, ld0_size};
  assign ld_signed = {ld1_signed, ld0_signed};
  assign ld_cap_base = {ld1_cap_base, ld0_cap_base};
  assign ld_cap_top = {ld1_cap_top, ld0_cap_top};
  assign ld_cap_perms = {ld1_cap_perms, ld0_cap_perms};
  assign ld_cap_tag = {ld1_cap_tag, ld0_cap_tag};
  assign ld_cap_sealed = {ld1_cap_sealed, ld0_cap_sealed};
  assign ld_lq_index = {ld1_lq_index, ld0_lq_index};
  assign ld_sq_index = {ld1_sq_index, ld0_sq_index};
  assign dtlb_rsp_hit = {dtlb_rsp1_hit, dtlb_rsp0_hit};
  assign dtlb_rsp_ppn = {dtlb_rsp1_ppn, dtlb_rsp0_ppn};
  assign dtlb_rsp_fault = {dtlb_rsp1_fault, dtlb_rsp0_fault};

  assign ld0_ready = ld_ready[0];
  assign ld1_ready = ld_ready[1];
  assign dtlb_req0_valid = dtlb_req_valid[0];
  assign dtlb_req0_vpn = dtlb_req_vpn[0];
  assign dtlb_req0_store = dtlb_req_store[0];
  assign dtlb_req1_valid = dtlb_req_valid[1];
  assign dtlb_req1_vpn = dtlb_req_vpn[1];
  assign dtlb_req1_store = dtlb_req_store[1];
  assign ldres0_valid = ldres_valid[0];
  assign ldres0_lq_index = ldres_lq_index[0];
  assign ldres0_data = ldres_data[0];
  assign ldres0_tag = ldres_tag[0];
  assign ldres0_fault = ldres_fault[0];
  assign ldres1_valid = ldres_valid[1];
  assign ldres1_lq_index = ldres_lq_index[1];
  assign ldres1_data = ldres_data[1];
  assign ldres1_tag = ldres_tag[1];
  assign ldres1_fault = ldres_fault[1];

  // load pipes; the load queue replays into pipe 0
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_load_pipe
    lsu_load_pipe #(
      .SQ_DEPTH (SQ_DEPTH)
    ) u_load_pipe (
      .clk                        (core_clk),
      .rst_n                      (core_rst_n),
      .test_enable                (scan_enable),
      .fwd_enable                 (fwd_enable),
      .spec_load_enable           (spec_load_enable),
      .ld_valid                   (ld_valid[pipe]),
      .ld_base                    (ld_base[pipe]),
      .ld_offset                  (ld_offset[pipe]),
      .ld_size                    (ld_size[pipe]),
      .ld_signed                  (ld_signed[pipe]),
      .ld_cap_base                (ld_cap_base[pipe]),
      .ld_cap_top                 (ld_cap_top[pipe]),
      .ld_cap_perms               (ld_cap_perms[pipe]),
      .ld_cap_tag                 (ld_cap_tag[pipe]),
      .ld_cap_sealed              (ld_cap_sealed[pipe]),
      .ld_lq_index                (ld_lq_index[pipe]),
      .ld_sq_index                (ld_sq_index[pipe]),
      .ld_ready                   (ld_ready[pipe]),
      .replay_valid               (pipe == 0 ? replay_valid : 1'b0),
      .replay_lq_index            (replay_lq_index),
      .replay_page                (replay_page),
      .replay_translated          (replay_translated),
      .replay_offset              (replay_offset),
      .replay_size                (replay_size),
      .replay_signed              (replay_signed),
      .replay_cap_load            (replay_cap_load),
      .replay_sq_index            (replay_sq_index),
      .lq_tail                    (lq_tail),
      .rob_flush_valid            (rob_flush_valid),
      .rob_flush_lq_index         (rob_flush_lq_index),
      .dtlb_req_valid             (dtlb_req_valid[pipe]),
      .dtlb_req_vpn               (dtlb_req_vpn[pipe]),
      .dtlb_req_store             (dtlb_req_store[pipe]),
      .dtlb_rsp_hit               (dtlb_rsp_hit[pipe]),
      .dtlb_rsp_ppn               (dtlb_rsp_ppn[pipe]),
      .dtlb_rsp_fault             (dtlb_rsp_fault[pipe]),
      .dtlb_wake                  (dtlb_wake),
      .search_valid               (search_valid[pipe]),
      .search_offset              (search_offset[pipe]),
      .search_size                (search_size[pipe]),
      .search_sq_tail             (search_sq_tail[pipe]),
      .fwd_match                  (fwd_match[pipe]),
      .fwd_index                  (fwd_index[pipe]),
      .fwd_contained              (fwd_contained[pipe]),
      .fwd_cap_ok                 (fwd_cap_ok[pipe]),
      .fwd_older_unknown          (fwd_older_unknown[pipe]),
      .fwd_translated             (fwd_translated[pipe]),
      .fwd_ppn                    (fwd_ppn[pipe]),
      .fwd_data_valid             (fwd_data_valid[pipe]),
      .fwd_data                   (fwd_data[pipe]),
      .fwd_tag                    (fwd_tag[pipe]),
      .sd_write_valid             (sd_write_valid),
      .sd_write_index             (sd_write_index),
      .bcast_valid                (bcast_valid),
      .bcast_offset               (bcast_offset),
      .bcast_size                 (bcast_size),
      .bcast_ppn                  (bcast_ppn),
      .bcast_lq_tail              (bcast_lq_tail),
      .bcast_sq_index             (bcast_sq_index),
      .ls3_valid                  (ls3_valid[pipe]),
      .ls3_index                  (ls3_index[pipe]),
      .ls3_grant                  (ls3_grant[pipe]),
      .ls4_valid                  (ls4_valid[pipe]),
      .ls4_tag                    (ls4_tag[pipe]),
      .ls4_hit                    (ls4_hit[pipe]),
      .ls4_granule_tag            (ls4_granule_tag[pipe]),
      .ls4_retry                  (ls4_retry[pipe]),
      .ls5_data                   (ls5_data[pipe]),
      .miss_valid                 (miss_valid[pipe]),
      .miss_line                  (miss_line[pipe]),
      .miss_lq_index              (miss_lq_index[pipe]),
      .miss_mshr                  (miss_mshr[pipe]),
      .miss_wait                  (miss_wait[pipe]),
      .mshr_done                  (mshr_done),
      .miss_event                 (miss_event),
      .line_search_valid          (line_search_valid),
      .line_search_line           (line_search_line),
      .entry_write_valid          (entry_write_valid[pipe]),
      .entry_write_index          (entry_write_index[pipe]),
      .entry_write_page           (entry_write_page[pipe]),
      .entry_write_translated     (entry_write_translated[pipe]),
      .entry_write_offset         (entry_write_offset[pipe]),
      .entry_write_size           (entry_write_size[pipe]),
      .entry_write_signed         (entry_write_signed[pipe]),
      .entry_write_cap_load       (entry_write_cap_load[pipe]),
      .entry_write_sq_index       (entry_write_sq_index[pipe]),
      .resolve_valid              (resolve_valid[pipe]),
      .resolve_index              (resolve_index[pipe]),
      .resolve_returned           (resolve_returned[pipe]),
      .resolve_faulted            (resolve_faulted[pipe]),
      .resolve_forwarded          (resolve_forwarded[pipe]),
      .resolve_ready              (resolve_ready[pipe]),
      .resolve_wait_translation   (resolve_wait_translation[pipe]),
      .resolve_wait_store_data    (resolve_wait_store_data[pipe]),
      .resolve_wait_store_drain   (resolve_wait_store_drain[pipe]),
      .resolve_wait_store_address (resolve_wait_store_address[pipe]),
      .resolve_wait_mshr          (resolve_wait_mshr[pipe]),
      .resolve_wait_miss_event    (resolve_wait_miss_event[pipe]),
      .resolve_link               (resolve_link[pipe]),
      .violation_valid            (violation_valid[pipe]),
      .violation_index            (violation_index[pipe]),
      .ldres_valid                (ldres_valid[pipe]),
      .ldres_lq_index             (ldres_lq_index[pipe]),
      .ldres_data                 (ldres_data[pipe]),
      .ldres_tag                  (ldres_tag[pipe]),
      .ldres_fault                (ldres_fault[pipe]),
      .event_blocked_fwd          (event_blocked_fwd[pipe]),
      .event_false_partial        (event_false_partial[pipe])
    );
  end

  lsu_load_queue #(
    .SQ_DEPTH (SQ_DEPTH)
  ) u_load_queue (
    .clk                        (core_clk),
    .rst_n                      (core_rst_n),
    .test_enable                (scan_enable),
    .init_done                  (init_done),
    .rob_lq_alloc               (rob_lq_alloc),
    .rob_lq_retire              (rob_lq_retire),
    .rob_flush_valid            (rob_flush_valid),
    .rob_flush_lq_index         (rob_flush_lq_index),
    .rob_lq_ready               (rob_lq_ready),
    .rob_violation_valid        (rob_violation_valid),
    .rob_violation_lq_index     (rob_violation_lq_index),
    .event_order_clear          (event_order_clear),
    .ld_ready                   (ld_ready),
    .lq_tail                    (lq_tail),
    .lq_head                    (lq_head),
    .replay_valid               (replay_valid),
    .replay_lq_index            (replay_lq_index),
    .replay_page                (replay_page),
    .replay_translated          (replay_translated),
    .replay_offset              (replay_offset),
    .replay_size                (replay_size),
    .replay_signed              (replay_signed),
    .replay_cap_load            (replay_cap_load),
    .replay_sq_index            (replay_sq_index),
    .entry_write_valid          (entry_write_valid),
    .entry_write_index          (entry_write_index),
    .entry_write_page           (entry_write_page),
    .entry_write_translated     (entry_write_translated),
    .entry_write_offset         (entry_write_offset),
    .entry_write_size           (entry_write_size),
    .entry_write_signed         (entry_write_signed),
    .entry_write_cap_load       (entry_write_cap_load),
    .entry_write_sq_index       (entry_write_sq_index),
    .resolve_valid              (resolve_valid),
    .resolve_index              (resolve_index),
    .resolve_returned           (resolve_returned),
    .resolve_faulted            (resolve_faulted),
    .resolve_forwarded          (resolve_forwarded),
    .resolve_ready              (resolve_ready),
    .resolve_wait_translation   (resolve_wait_translation),
    .resolve_wait_store_data    (resolve_wait_store_data),
    .resolve_wait_store_drain   (resolve_wait_store_drain),
    .resolve_wait_store_address (resolve_wait_store_address),
    .resolve_wait_mshr          (resolve_wait_mshr),
    .resolve_wait_miss_event    (resolve_wait_miss_event),
    .resolve_link               (resolve_link),
    .violation_valid            (violation_valid),
    .violation_index            (violation_index),
    .sd_write_valid             (sd_write_valid),
    .sd_write_index             (sd_write_index),
    .sq_head                    (sq_head),
    .bcast_valid                (bcast_valid),
    .bcast_offset               (bcast_offset),
    .bcast_size                 (bcast_size),
    .bcast_ppn                  (bcast_ppn),
    .bcast_lq_tail              (bcast_lq_tail),
    .bcast_sq_index             (bcast_sq_index),
    .mshr_done                  (mshr_done),
    .miss_event                 (miss_event),
    .line_search_valid          (line_search_valid),
    .line_search_line           (line_search_line),
    .dtlb_wake                  (dtlb_wake)
  );

  // store pipe and store queue
  lsu_store_pipe #(
    .SQ_DEPTH (SQ_DEPTH)
  ) u_store_pipe (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .test_enable           (scan_enable),
    .init_done             (init_done),
    .st_valid              (st_valid),
    .st_base               (st_base),
    .st_offset             (st_offset),
    .st_size               (st_size),
    .st_cap_base           (st_cap_base),
    .st_cap_top            (st_cap_top),
    .st_cap_perms          (st_cap_perms),
    .st_cap_tag            (st_cap_tag),
    .st_cap_sealed         (st_cap_sealed),
    .st_sq_index           (st_sq_index),
    .st_lq_index           (st_lq_index),
    .st_ready              (st_ready),
    .flush_valid           (rob_flush_valid),
    .flush_sq_tail         (rob_flush_sq_index),
    .dtlb_req2_valid       (dtlb_req2_valid),
    .dtlb_req2_vpn         (dtlb_req2_vpn),
    .dtlb_req2_store       (dtlb_req2_store),
    .dtlb_rsp2_hit         (dtlb_rsp2_hit),
    .dtlb_rsp2_ppn         (dtlb_rsp2_ppn),
    .dtlb_rsp2_fault       (dtlb_rsp2_fault),
    .retry_valid           (retry_valid),
    .retry_index           (retry_index),
    .retry_vpn             (retry_vpn),
    .retry_offset          (retry_offset),
    .retry_size            (retry_size),
    .retry_store_cap       (retry_store_cap),
    .retry_lq_index        (retry_lq_index),
    .retry_take            (retry_take),
    .addr_write_valid      (addr_write_valid),
    .addr_write_index      (addr_write_index),
    .addr_write_offset     (addr_write_offset),
    .addr_write_size       (addr_write_size),
    .addr_write_page       (addr_write_page),
    .addr_write_translated (addr_write_translated),
    .addr_write_fault      (addr_write_fault),
    .addr_write_store_cap  (addr_write_store_cap),
    .addr_write_lq_index   (addr_write_lq_index),
    .bcast_valid           (bcast_valid),
    .bcast_offset          (bcast_offset),
    .bcast_size            (bcast_size),
    .bcast_ppn             (bcast_ppn),
    .bcast_lq_tail         (bcast_lq_tail),
    .bcast_sq_index        (bcast_sq_index),
    .stres_valid           (stres_valid),
    .stres_sq_index        (stres_sq_index),
    .stres_fault           (stres_fault)
  );

  lsu_store_queue #(
    .SQ_DEPTH (SQ_DEPTH)
  ) u_store_queue (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .test_enable           (scan_enable),
    .init_done             (init_done),
    .rob_sq_alloc          (rob_sq_alloc),
    .rob_sq_retire         (rob_sq_retire),
    .flush_valid           (rob_flush_valid),
    .flush_sq_tail         (rob_flush_sq_index),
    .rob_sq_ready          (rob_sq_ready),
    .rob_sq_empty          (rob_sq_empty),
    .event_sq_full         (event_sq_full),
    .addr_write_valid      (addr_write_valid),
    .addr_write_index      (addr_write_index),
    .addr_write_offset     (addr_write_offset),
    .addr_write_size       (addr_write_size),
    .addr_write_page       (addr_write_page),
    .addr_write_translated (addr_write_translated),
    .addr_write_fault      (addr_write_fault),
    .addr_write_store_cap  (addr_write_store_cap),
    .addr_write_lq_index   (addr_write_lq_index),
    .dtlb_wake             (dtlb_wake),
    .retry_valid           (retry_valid),
    .retry_index           (retry_index),
    .retry_vpn             (retry_vpn),
    .retry_offset          (retry_offset),
    .retry_size            (retry_size),
    .retry_store_cap       (retry_store_cap),
    .retry_lq_index        (retry_lq_index),
    .retry_take            (retry_take),
    .sd_valid              (sd_valid),
    .sd_sq_index           (sd_sq_index),
    .sd_data               (sd_data),
    .sd_tag                (sd_tag),
    .sd_ready              (sd_ready),
    .search_valid          (search_valid),
    .search_offset         (search_offset),
    .search_size           (search_size),
    .search_sq_tail        (search_sq_tail),
    .fwd_match             (fwd_match),
    .fwd_index             (fwd_index),
    .fwd_contained         (fwd_contained),
    .fwd_cap_ok            (fwd_cap_ok),
    .fwd_older_unknown     (fwd_older_unknown),
    .fwd_translated        (fwd_translated),
    .fwd_ppn               (fwd_ppn),
    .fwd_data_valid        (fwd_data_valid),
    .fwd_data              (fwd_data),
    .fwd_tag               (fwd_tag),
    .sd_write_valid        (sd_write_valid),
    .sd_write_index        (sd_write_index),
    .sq_head               (sq_head),
    .drain_valid           (drain_valid),
    .drain_pa              (drain_pa),
    .drain_mask            (drain_mask),
    .drain_data            (drain_data),
    .drain_tag_write       (drain_tag_write),
    .drain_done            (drain_done)
  );

  // cache, miss unit and drain
  lsu_cache u_cache (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_enable),
    .ls3_valid         (ls3_valid),
    .ls3_index         (ls3_index),
    .ls3_grant         (ls3_grant),
    .ls4_valid         (ls4_valid),
    .ls4_tag           (ls4_tag),
    .ls4_hit           (ls4_hit),
    .ls4_granule_tag   (ls4_granule_tag),
    .ls4_retry         (ls4_retry),
    .ls5_data          (ls5_data),
    .miss_valid        (miss_valid),
    .miss_line         (miss_line),
    .miss_lq_index     (miss_lq_index),
    .lq_head           (lq_head),
    .miss_mshr         (miss_mshr),
    .miss_wait         (miss_wait),
    .mshr_done         (mshr_done),
    .miss_event        (miss_event),
    .line_search_valid (line_search_valid),
    .line_search_line  (line_search_line),
    .init_done         (init_done),
    .drain_valid       (drain_valid),
    .drain_pa          (drain_pa),
    .drain_mask        (drain_mask),
    .drain_data        (drain_data),
    .drain_tag_write   (drain_tag_write),
    .drain_done        (drain_done),
    .l2_req_valid      (l2_req_valid),
    .l2_req_kind       (l2_req_kind),
    .l2_req_addr       (l2_req_addr),
    .l2_req_mshr       (l2_req_mshr),
    .l2_req_credit     (l2_req_credit),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_mshr      (l2_fill_mshr),
    .l2_fill_beat      (l2_fill_beat),
    .l2_fill_data      (l2_fill_data),
    .l2_fill_tag       (l2_fill_tag),
    .l2_fill_state     (l2_fill_state),
    .l2_fill_last      (l2_fill_last),
    .l2_fill_credit    (l2_fill_credit),
    .l2_wb_valid       (l2_wb_valid),
    .l2_wb_kind        (l2_wb_kind),
    .l2_wb_addr        (l2_wb_addr),
    .l2_wb_beat        (l2_wb_beat),
    .l2_wb_data        (l2_wb_data),
    .l2_wb_tag         (l2_wb_tag),
    .l2_wb_credit      (l2_wb_credit),
    .l2_inv_valid      (l2_inv_valid),
    .l2_inv_kind       (l2_inv_kind),
    .l2_inv_addr       (l2_inv_addr),
    .l2_inv_credit     (l2_inv_credit)
  );

  // event counters and register ring
  lsu_event_counters u_event_counters (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .test_enable            (scan_enable),
    .count_enable           (count_enable),
    .event_sq_full          (event_sq_full),
    .event_blocked_fwd      (event_blocked_fwd),
    .event_false_partial    (event_false_partial),
    .event_order_clear      (event_order_clear),
    .snapshot_request       (snapshot_request),
    .snapshot_ack           (snapshot_ack),
    .snapshot_sq_full       (snapshot_sq_full),
    .snapshot_blocked_fwd   (snapshot_blocked_fwd),
    .snapshot_false_partial (snapshot_false_partial),
    .snapshot_order_clears  (snapshot_order_clears)
  );

  lsu_ring_node u_ring_node (
    .clk                    (core_clk),
    .ring_clk               (ring_clock),
    .ring_rst_n             (ring_domain_rst_n),
    .ring_in_valid          (ring_in_valid),
    .ring_in_write          (ring_in_write),
    .ring_in_ack            (ring_in_ack),
    .ring_in_addr           (ring_in_addr),
    .ring_in_data           (ring_in_data),
    .ring_node_id           (ring_node_id),
    .ring_out_valid         (ring_out_valid),
    .ring_out_write         (ring_out_write),
    .ring_out_ack           (ring_out_ack),
    .ring_out_addr          (ring_out_addr),
    .ring_out_data          (ring_out_data),
    .fwd_enable             (fwd_enable),
    .spec_load_enable       (spec_load_enable),
    .count_enable           (count_enable),
    .snapshot_request       (snapshot_request),
    .snapshot_ack           (snapshot_ack),
    .snapshot_sq_full       (snapshot_sq_full),
    .snapshot_blocked_fwd   (snapshot_blocked_fwd),
    .snapshot_false_partial (snapshot_false_partial),
    .snapshot_order_clears  (snapshot_order_clears)
  );

endmodule
