// Ouse-LSU top
module lsu
  import lsu_pkg::*;
#(
  parameter int SQ_DEPTH = 16,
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
  output logic                 ring_out_valid,
  output logic                 ring_out_write,
  output logic                 ring_out_ack,
  output logic [7:0]           ring_out_addr,
  output logic [31:0]          ring_out_data
);

endmodule
