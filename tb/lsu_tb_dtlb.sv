// DTLB model
module lsu_tb_dtlb
  import lsu_pkg::*;
  import lsu_ref_model::*;
(
  input  logic             clk,
  input  logic             active,
  input  logic             req0_valid,
  input  logic [VPN_W-1:0] req0_vpn,
  input  logic             req0_store,
  input  logic             req1_valid,
  input  logic [VPN_W-1:0] req1_vpn,
  input  logic             req1_store,
  input  logic             req2_valid,
  input  logic [VPN_W-1:0] req2_vpn,
  input  logic             req2_store,
  output logic             rsp0_hit,
  output logic [PPN_W-1:0] rsp0_ppn,
  output logic             rsp0_fault,
  output logic             rsp1_hit,
  output logic [PPN_W-1:0] rsp1_ppn,
  output logic             rsp1_fault,
  output logic             rsp2_hit,
  output logic [PPN_W-1:0] rsp2_ppn,
  output logic             rsp2_fault,
  output logic             wake
);

  localparam int ANSWER_NONE = 0;
  localparam int ANSWER_HIT = 1;
  localparam int ANSWER_FAULT = 2;
  localparam int ANSWER_MISS = 3;

  // lookups of the cycle just sampled and the answers planned for the next one
  logic             seen_valid [3];
  logic [VPN_W-1:0] seen_vpn [3];
  int               answer [3];
  logic [PPN_W-1:0] answer_ppn [3];
  bit               wake_next;
  longint           last_wake;

  // page walker, one walk at a time
  logic [VPN_W-1:0] walk_queue[$];
  bit               walking;
  logic [VPN_W-1:0] walk_vpn;
  longint           walk_end;
  int               walks_done;
  int               lookups;
  longint           wakes[$];

  initial begin
    for (int k = 0; k < 3; k++) begin
      seen_valid[k] = 0;
      seen_vpn[k] = '0;
      answer[k] = ANSWER_NONE;
      answer_ppn[k] = '0;
    end
    wake_next = 0;
    last_wake = -100;
    walking = 0;
    walk_vpn = '0;
    walk_end = 0;
    walks_done = 0;
    lookups = 0;
    rsp0_hit = 0;
    rsp0_ppn = '0;
    rsp0_fault = 0;
    rsp1_hit = 0;
    rsp1_ppn = '0;
    rsp1_fault = 0;
    rsp2_hit = 0;
    rsp2_ppn = '0;
    rsp2_fault = 0;
    wake = 0;
  end

  function automatic bit installed(logic [VPN_W-1:0] vpn);
    return pages.exists(vpn) && pages[vpn].walk_cycles == 0;
  endfunction

  function automatic bit walk_known(logic [VPN_W-1:0] vpn);
    if (walking && walk_vpn == vpn)
      return 1;
    foreach (walk_queue[i])
      if (walk_queue[i] == vpn)
        return 1;
    return 0;
  endfunction

  // drop an entry, so the next lookup of the page misses and walks again
  function automatic void evict(logic [VPN_W-1:0] vpn, int walk_cycles);
    pages[vpn].walk_cycles = walk_cycles;
  endfunction

  function automatic void reset_state();
    walk_queue.delete();
    walking = 0;
    wake_next = 0;
    for (int k = 0; k < 3; k++) begin
      seen_valid[k] = 0;
      answer[k] = ANSWER_NONE;
    end
    foreach (pages[vpn])
      if (pages[vpn].walk_cycles < 0)
        pages[vpn].walk_cycles = -pages[vpn].walk_cycles;
  endfunction

  // sample the lookups of the cycle that ends at this edge and plan the answers
  function automatic void sample();
    logic             valid [3];
    logic [VPN_W-1:0] vpn [3];
    logic             store [3];
    valid[0] = req0_valid;
    valid[1] = req1_valid;
    valid[2] = req2_valid;
    vpn[0] = req0_vpn;
    vpn[1] = req1_vpn;
    vpn[2] = req2_vpn;
    store[0] = req0_store;
    store[1] = req1_store;
    store[2] = req2_store;
    for (int k = 0; k < 3; k++) begin
      seen_valid[k] = active && valid[k];
      seen_vpn[k] = vpn[k];
      answer[k] = ANSWER_NONE;
      answer_ppn[k] = '0;
      if (!seen_valid[k])
        continue;
      lookups++;
      if (store[k] != (k == 2))
        fail($sformatf("dtlb_req%0d_store is %0d", k, store[k]));
      if (!pages.exists(vpn[k])) begin
        fail($sformatf("dtlb_req%0d looks up page %h, which no access uses", k, vpn[k]));
        continue;
      end
      if (installed(vpn[k])) begin
        answer_ppn[k] = pages[vpn[k]].ppn;
        answer[k] = (k == 2 ? pages[vpn[k]].store_fault : pages[vpn[k]].load_fault) ? ANSWER_FAULT : ANSWER_HIT;
      end else begin
        answer[k] = ANSWER_MISS;
        trace($sformatf("dtlb miss port %0d page %h", k, vpn[k]));
        if (!walk_known(vpn[k]))
          walk_queue.push_back(vpn[k]);
      end
    end

    // Finish the walk so that lookups of the next cycle hit, and pulse the wake in it.
    wake_next = 0;
    if (walking && walk_end <= cycle + 1) begin
      if (pages[walk_vpn].walk_cycles < 0)
        pages[walk_vpn].walk_cycles = 0;
      walking = 0;
      wake_next = 1;
      walks_done++;
    end
    if (!walking && walk_queue.size() > 0) begin
      walk_vpn = walk_queue.pop_front();
      walking = 1;
      walk_end = cycle + 1 + longint'(pages[walk_vpn].walk_cycles);
      pages[walk_vpn].walk_cycles = -pages[walk_vpn].walk_cycles;
    end
    if (wake_next) begin
      trace("dtlb wake next cycle");
      last_wake = cycle + 1;
      wakes.push_back(cycle + 1);
    end
  endfunction

  always @(negedge clk) begin
    rsp0_hit <= answer[0] == ANSWER_HIT;
    rsp0_fault <= answer[0] == ANSWER_FAULT;
    rsp0_ppn <= answer_ppn[0];
    rsp1_hit <= answer[1] == ANSWER_HIT;
    rsp1_fault <= answer[1] == ANSWER_FAULT;
    rsp1_ppn <= answer_ppn[1];
    rsp2_hit <= answer[2] == ANSWER_HIT;
    rsp2_fault <= answer[2] == ANSWER_FAULT;
    rsp2_ppn <= answer_ppn[2];
    wake <= wake_next;
  end

endmodule
