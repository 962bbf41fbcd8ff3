// Register ring master
module lsu_tb_ring
  import lsu_pkg::*;
  import lsu_ref_model::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  node_id,
  output logic        in_valid,
  output logic        in_write,
  output logic        in_ack,
  output logic [7:0]  in_addr,
  output logic [31:0] in_data,
  input  logic        out_valid,
  input  logic        out_write,
  input  logic        out_ack,
  input  logic [7:0]  out_addr,
  input  logic [31:0] out_data
);

  typedef struct {
    bit valid;
    bit write;
    bit ack;
    logic [7:0] addr;
    logic [31:0] data;
    int id;
    bit own;
  } packet_t;

  typedef struct {
    bit ack;
    logic [31:0] data;
  } response_t;

  packet_t to_send[$];
  packet_t driven;
  packet_t taken;
  bit taken_known;
  response_t responses [int];
  int next_id;
  longint ring_cycle;

  // reset of the node as the master sees it
  longint snapshot_written;
  int reset_edges;
  int edges_since_rise;
  bit answering;
  bit answer_optional;
  bit taken_answering;
  bit taken_optional;
  int answered;
  int unanswered;
  int passed;

  // set in scan mode, which holds the node's reset inactive
  bit reset_held;

  initial begin
    driven = '{default: 0};
    taken = '{default: 0};
    taken_known = 0;
    next_id = 1;
    ring_cycle = 0;
    snapshot_written = 0;
    reset_edges = 0;
    edges_since_rise = 1000;
    answering = 0;
    answer_optional = 1;
    taken_answering = 0;
    taken_optional = 1;
    answered = 0;
    unanswered = 0;
    passed = 0;
    reset_held = 0;
    in_valid = 0;
    in_write = 0;
    in_ack = 0;
    in_addr = '0;
    in_data = '0;
  end

  // Only the node's own block answers, offsets 0x0 to 0x5 of node_id times 16.
  function automatic bit own(logic [7:0] addr);
    return addr[7:4] == node_id && addr[3:0] <= RING_ORDER_CLEARS;
  endfunction

  function automatic logic [7:0] address(logic [3:0] offset);
    return {node_id, offset};
  endfunction

  // check the packet that the node took at the previous edge
  function automatic void check_output();
    response_t response;
    bit may_answer;
    bit must_answer;
    string problem;
    if (out_valid != taken.valid) begin
      fail($sformatf("ring_out_valid %0d one ring cycle after ring_in_valid %0d", out_valid, taken.valid));
      return;
    end
    if (!taken.valid)
      return;
    if (out_write != taken.write || out_addr != taken.addr)
      fail($sformatf("ring packet to %h write %0d left as address %h write %0d", taken.addr, taken.write, out_addr, out_write));
    may_answer = !taken.ack && taken.own && (taken_answering || taken_optional);
    must_answer = !taken.ack && taken.own && taken_answering && !taken_optional;
    response.ack = out_ack;
    response.data = out_data;
    if (taken.id != 0)
      responses[taken.id] = response;
    if (!out_ack || taken.ack || !taken.own) begin
      if (must_answer)
        fail($sformatf("ring packet to %h left unanswered outside reset", taken.addr));
      if (out_ack != taken.ack || out_data != taken.data)
        fail($sformatf("ring packet to %h ack %0d data %h passed as ack %0d data %h",
                       taken.addr, taken.ack, taken.data, out_ack, out_data));
      if (taken.own && !taken.ack)
        unanswered++;
      else
        passed++;
      return;
    end
    if (!may_answer) begin
      fail($sformatf("ring packet to %h answered while the ring node is in reset", taken.addr));
      return;
    end
    answered++;
    if (taken_optional)
      return;
    if (taken.write) begin
      if (out_data != taken.data)
        fail($sformatf("ring write to %h left with data %h instead of %h", taken.addr, out_data, taken.data));
      if (taken.addr[3:0] == RING_SNAPSHOT && snapshot_state != SNAPSHOT_PENDING)
        snapshot_written = ring_cycle;
      ring_write(taken.addr[3:0], taken.data);
      return;
    end
    problem = ring_read(taken.addr[3:0], out_data);
    if (problem != "")
      fail(problem);
    if (taken.addr[3:0] == RING_SNAPSHOT && snapshot_state == SNAPSHOT_PENDING && ring_cycle - snapshot_written > 12)
      fail("snapshot not complete 12 ring cycles after its request");
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (taken_known)
      check_output();

    // track the node's reset, with three uncertain edges after each change
    if (!ring_rst_n && !reset_held) begin
      reset_edges++;
      edges_since_rise = 0;
      answer_optional = reset_edges <= 3;
      answering = 0;
      if (reset_edges >= 3)
        ring_reset();
    end else begin
      reset_edges = 0;
      edges_since_rise++;
      answer_optional = edges_since_rise <= 3;
      answering = 1;
    end

    taken = driven;
    taken.own = own(driven.addr);
    taken_answering = answering;
    taken_optional = answer_optional;
    taken_known = 1;
  end

  always @(negedge ring_clk) begin
    if (to_send.size() > 0)
      driven = to_send.pop_front();
    else
      driven = '{default: 0};
    in_valid <= driven.valid;
    in_write <= driven.write;
    in_ack <= driven.ack;
    in_addr <= driven.addr;
    in_data <= driven.data;
  end

  // queue a packet and return its id
  function automatic int send(bit write, logic [7:0] addr, logic [31:0] data, bit ack = 0);
    packet_t packet;
    packet.valid = 1;
    packet.write = write;
    packet.ack = ack;
    packet.addr = addr;
    packet.data = data;
    packet.id = next_id++;
    to_send.push_back(packet);
    return packet.id;
  endfunction

  task automatic wait_response(int id, output bit ack, output logic [31:0] data);
    int waited;
    waited = 0;
    ack = 0;
    data = '0;
    while (!responses.exists(id)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 1000) begin
        fail("ring packet never returned");
        return;
      end
    end
    ack = responses[id].ack;
    data = responses[id].data;
    responses.delete(id);
  endtask

  task automatic access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] read_data, output bit ack);
    int id;
    id = send(write, addr, data);
    wait_response(id, ack, read_data);
  endtask

  task automatic write_register(logic [3:0] offset, logic [31:0] data);
    logic [31:0] ignored;
    bit ack;
    access(1, address(offset), data, ignored, ack);
    if (!ack)
      fail($sformatf("ring write to %h unanswered", address(offset)));
  endtask

  task automatic read_register(logic [3:0] offset, output logic [31:0] data);
    bit ack;
    access(0, address(offset), 32'hDEAD_BEEF, data, ack);
    if (!ack)
      fail($sformatf("ring read of %h unanswered", address(offset)));
  endtask

  // snapshot the counters: SQ_FULL_CYCLES, BLOCKED_FWD, FALSE_PARTIAL, ORDER_CLEARS
  task automatic read_counters(output logic [31:0] counts [4]);
    logic [31:0] status;
    int polls;
    write_register(RING_SNAPSHOT, 32'h1);
    polls = 0;
    do begin
      read_register(RING_SNAPSHOT, status);
      polls++;
    end while (!status[0] && polls < 20);
    if (!status[0])
      fail("snapshot never completed");
    for (int i = 0; i < 4; i++)
      read_register(RING_SQ_FULL + 4'(i), counts[i]);
  endtask

  // write CTRL, and wait until the core uses the new enables
  task automatic set_control(logic [2:0] value);
    write_register(RING_CTRL, {29'd0, value});
    repeat (2) @(posedge ring_clk);
  endtask

endmodule
