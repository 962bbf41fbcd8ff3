// Store address pipe
module lsu_store_pipe
  import lsu_pkg::*;
#(
  parameter int SQ_DEPTH = 16,
  localparam int SQ_PTR_W = $clog2(SQ_DEPTH) + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  init_done,

  // store address issue
  input  logic                  st_valid,
  input  logic [63:0]           st_base,
  input  logic [11:0]           st_offset,
  input  logic [2:0]            st_size,
  input  logic [63:0]           st_cap_base,
  input  logic [64:0]           st_cap_top,
  input  logic [3:0]            st_cap_perms,
  input  logic                  st_cap_tag,
  input  logic                  st_cap_sealed,
  input  logic [SQ_PTR_W-1:0]   st_sq_index,
  input  logic [LQ_PTR_W-1:0]   st_lq_index,
  output logic                  st_ready,

  // flush
  input  logic                  flush_valid,
  input  logic [SQ_PTR_W-1:0]   flush_sq_tail,

  // DTLB lookup, ST2, and answer, ST3
  output logic                  dtlb_req2_valid,
  output logic [VPN_W-1:0]      dtlb_req2_vpn,
  output logic                  dtlb_req2_store,
  input  logic                  dtlb_rsp2_hit,
  input  logic [PPN_W-1:0]      dtlb_rsp2_ppn,
  input  logic                  dtlb_rsp2_fault,

  // translation retry from the store queue
  input  logic                  retry_valid,
  input  logic [SQ_PTR_W-1:0]   retry_index,
  input  logic [VPN_W-1:0]      retry_vpn,
  input  logic [11:0]           retry_offset,
  input  logic [2:0]            retry_size,
  input  logic                  retry_store_cap,
  input  logic [LQ_PTR_W-1:0]   retry_lq_index,
  output logic                  retry_take,

  // entry write, end of ST3
  output logic                  addr_write_valid,
  output logic [SQ_PTR_W-1:0]   addr_write_index,
  output logic [11:0]           addr_write_offset,
  output logic [2:0]            addr_write_size,
  output logic [VPN_W-1:0]      addr_write_page,
  output logic                  addr_write_translated,
  output logic [3:0]            addr_write_fault,
  output logic                  addr_write_store_cap,
  output logic [LQ_PTR_W-1:0]   addr_write_lq_index,

  // broadcast to the load queue and load pipes, ST4
  output logic                  bcast_valid,
  output logic [11:0]           bcast_offset,
  output logic [2:0]            bcast_size,
  output logic [PPN_W-1:0]      bcast_ppn,
  output logic [LQ_PTR_W-1:0]   bcast_lq_tail,
  output logic [SQ_PTR_W-1:0]   bcast_sq_index,

  // store address completion, ST5
  output logic                  stres_valid,
  output logic [SQ_PTR_W-1:0]   stres_sq_index,
  output logic [3:0]            stres_fault
);

  localparam int INDEX_W = SQ_PTR_W - 1;

  typedef logic [SQ_PTR_W-1:0] pointer_t;

  // an operation is dropped when its entry lies in [flush_sq_tail, tail)
  function automatic logic removed(input logic valid, input pointer_t flush_tail, input pointer_t index);
    logic younger;
    if (index[INDEX_W] == flush_tail[INDEX_W]) begin
      younger = index[INDEX_W-1:0] >= flush_tail[INDEX_W-1:0];
    end else begin
      younger = index[INDEX_W-1:0] < flush_tail[INDEX_W-1:0];
    end
    return valid && younger;
  endfunction

  // hold back the offer of the entry that the last retry took
  // The store queue's offer is one cycle old, so in the cycle after a take it can still
  // name the taken entry. From then on the queue keeps that entry out of its offers until
  // the pass writes it again.
  logic     st1_valid;
  logic     st2_valid;
  logic     st3_valid;
  pointer_t st1_sq_index;
  pointer_t st2_sq_index;
  pointer_t st3_sq_index;
  logic     retry_busy;
  logic     retry_ready;

  assign retry_busy = st1_valid && st1_sq_index == retry_index;
  assign retry_ready = retry_valid && !retry_busy;

  // give up an issue slot for each retry
  // The slot alternates with issue, so a burst of woken stores cannot hold st_ready low.
  // No slot is reserved in a flush cycle, because the store queue withdraws its offer then
  // and the slot would go unused.
  logic retry_slot_q;
  logic retry_slot_next;
  logic st_ready_q;

  assign retry_slot_next = retry_ready && !retry_slot_q && !flush_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_slot_q <= 1'b0;
      st_ready_q <= 1'b0;
    end else begin
      retry_slot_q <= retry_slot_next;
      st_ready_q <= init_done && !retry_slot_next;
    end
  end

  assign st_ready = st_ready_q;
  assign retry_take = retry_slot_q && retry_ready;

  // ST0: capture an issued store or a retry
  // A retry passes through the address unit with its full address in base and a zero
  // offset, so ST2 drives its VPN from the same flops. Its capability fields are left
  // as issued and the fault is ignored in ST2, because the store passed its checks once.
  logic     capture;
  pointer_t capture_index;

  assign capture = (st_valid && st_ready_q) || retry_take;
  assign capture_index = retry_slot_q ? retry_index : st_sq_index;

  logic st1_clk;

  lsu_clock_gate u_st1_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(test_enable),
    .gated_clk  (st1_clk)
  );

  logic                st1_retry;
  logic [63:0]         st1_base;
  logic [11:0]         st1_offset;
  logic [2:0]          st1_size;
  logic [63:0]         st1_cap_base;
  logic [64:0]         st1_cap_top;
  logic [3:0]          st1_cap_perms;
  logic                st1_cap_tag;
  logic                st1_cap_sealed;
  logic [LQ_PTR_W-1:0] st1_lq_index;

  always_ff @(posedge st1_clk) begin
    st1_retry <= retry_slot_q;
    st1_base <= retry_slot_q ? {retry_vpn, retry_offset} : st_base;
    st1_offset <= retry_slot_q ? 12'd0 : st_offset;
    st1_size <= retry_slot_q ? retry_size : st_size;
    st1_cap_base <= st_cap_base;
    st1_cap_top <= st_cap_top;
    st1_cap_perms <= {retry_slot_q ? retry_store_cap : st_cap_perms[PERM_STORE_CAP], st_cap_perms[2:0]};
    st1_cap_tag <= st_cap_tag;
    st1_cap_sealed <= st_cap_sealed;
    st1_sq_index <= capture_index;
    st1_lq_index <= retry_slot_q ? retry_lq_index : st_lq_index;
  end

  // ST1: address add and capability check
  logic [63:0] st2_va;
  logic [3:0]  st2_check_fault;

  lsu_addr_unit u_addr_unit (
    .clk       (clk),
    .in_valid  (st1_valid),
    .is_store  (1'b1),
    .base      (st1_base),
    .offset    (st1_offset),
    .size      (st1_size),
    .cap_base  (st1_cap_base),
    .cap_top   (st1_cap_top),
    .cap_perms (st1_cap_perms),
    .cap_tag   (st1_cap_tag),
    .cap_sealed(st1_cap_sealed),
    .va        (st2_va),
    .fault     (st2_check_fault)
  );

  logic                st2_retry;
  logic [2:0]          st2_size;
  logic                st2_store_cap;
  logic [LQ_PTR_W-1:0] st2_lq_index;

  always_ff @(posedge clk) begin
    st2_retry <= st1_retry;
    st2_size <= st1_size;
    st2_store_cap <= st1_cap_perms[PERM_STORE_CAP];
    st2_sq_index <= st1_sq_index;
    st2_lq_index <= st1_lq_index;
  end

  // ST2: look up the DTLB
  // A store that fails its capability check still sends its lookup, because the request
  // leaves from flops. Its answer is ignored in ST3.
  assign dtlb_req2_valid = st2_valid;
  assign dtlb_req2_vpn = st2_va[63:12];
  assign dtlb_req2_store = 1'b1;

  logic st3_clk;

  lsu_clock_gate u_st3_gate (
    .clk        (clk),
    .enable     (st2_valid),
    .test_enable(test_enable),
    .gated_clk  (st3_clk)
  );

  logic [VPN_W-1:0]    st3_vpn;
  logic [11:0]         st3_offset;
  logic [3:0]          st3_check_fault;
  logic [2:0]          st3_size;
  logic                st3_store_cap;
  logic [LQ_PTR_W-1:0] st3_lq_index;

  always_ff @(posedge st3_clk) begin
    st3_vpn <= st2_va[63:12];
    st3_offset <= st2_va[11:0];
    st3_check_fault <= st2_retry ? FAULT_NONE : st2_check_fault;
    st3_size <= st2_size;
    st3_store_cap <= st2_store_cap;
    st3_sq_index <= st2_sq_index;
    st3_lq_index <= st2_lq_index;
  end

  // ST3: take the DTLB answer
  logic       check_failed;
  logic       translated;
  logic       missed;
  logic [3:0] fault;

  assign check_failed = st3_check_fault != FAULT_NONE;
  assign translated = !check_failed && dtlb_rsp2_hit && !dtlb_rsp2_fault;
  assign missed = !check_failed && !dtlb_rsp2_hit && !dtlb_rsp2_fault;

  always_comb begin
    if (check_failed) begin
      fault = st3_check_fault;
    end else if (dtlb_rsp2_fault) begin
      fault = FAULT_TRANSLATION;
    end else begin
      fault = FAULT_NONE;
    end
  end

  // write the entry
  assign addr_write_valid = st3_valid;
  assign addr_write_index = st3_sq_index;
  assign addr_write_offset = st3_offset;
  assign addr_write_size = st3_size;
  assign addr_write_page = {st3_vpn[VPN_W-1:PPN_W], dtlb_rsp2_hit ? dtlb_rsp2_ppn : st3_vpn[PPN_W-1:0]};
  assign addr_write_translated = translated;
  assign addr_write_fault = fault;
  assign addr_write_store_cap = st3_store_cap;
  assign addr_write_lq_index = st3_lq_index;

  // ST4: broadcast a translated store, report every store that did not miss
  logic st4_clk;

  lsu_clock_gate u_st4_gate (
    .clk        (clk),
    .enable     (st3_valid),
    .test_enable(test_enable),
    .gated_clk  (st4_clk)
  );

  logic                st4_broadcast;
  logic                st4_report;
  logic [11:0]         st4_offset;
  logic [2:0]          st4_size;
  logic [PPN_W-1:0]    st4_ppn;
  logic [LQ_PTR_W-1:0] st4_lq_index;
  pointer_t            st4_sq_index;
  logic [3:0]          st4_fault;

  always_ff @(posedge st4_clk) begin
    st4_offset <= st3_offset;
    st4_size <= st3_size;
    st4_ppn <= dtlb_rsp2_ppn;
    st4_lq_index <= st3_lq_index;
    st4_sq_index <= st3_sq_index;
    st4_fault <= fault;
  end

  assign bcast_valid = st4_broadcast;
  assign bcast_offset = st4_offset;
  assign bcast_size = st4_size;
  assign bcast_ppn = st4_ppn;
  assign bcast_lq_tail = st4_lq_index;
  assign bcast_sq_index = st4_sq_index;

  // ST5: report to the reorder buffer
  // The fault code reads 0 whenever no report is made.
  logic       st4_live;
  logic       st5_report;
  pointer_t   st5_sq_index;
  logic [3:0] st5_fault;

  assign st4_live = st4_report && !removed(flush_valid, flush_sq_tail, st4_sq_index);

  always_ff @(posedge clk) begin
    st5_sq_index <= st4_sq_index;
    st5_fault <= st4_live ? st4_fault : FAULT_NONE;
  end

  assign stres_valid = st5_report;
  assign stres_sq_index = st5_sq_index;
  assign stres_fault = st5_fault;

  // advance the valid bits, dropping flushed operations
  logic st3_live;

  assign st3_live = st3_valid && !removed(flush_valid, flush_sq_tail, st3_sq_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st1_valid <= 1'b0;
      st2_valid <= 1'b0;
      st3_valid <= 1'b0;
      st4_broadcast <= 1'b0;
      st4_report <= 1'b0;
      st5_report <= 1'b0;
    end else begin
      st1_valid <= capture && !removed(flush_valid, flush_sq_tail, capture_index);
      st2_valid <= st1_valid && !removed(flush_valid, flush_sq_tail, st1_sq_index);
      st3_valid <= st2_valid && !removed(flush_valid, flush_sq_tail, st2_sq_index);
      st4_broadcast <= st3_live && translated;
      st4_report <= st3_live && !missed;
      st5_report <= st4_live;
    end
  end

endmodule
