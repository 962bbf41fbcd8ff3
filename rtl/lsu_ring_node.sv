// Register ring node
module lsu_ring_node
  import lsu_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  input  logic [3:0]  ring_node_id,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,

  output logic        fwd_enable,
  output logic        spec_load_enable,
  output logic        count_enable,

  output logic        snapshot_request,
  input  logic        snapshot_ack,
  input  logic [31:0] snapshot_sq_full,
  input  logic [31:0] snapshot_blocked_fwd,
  input  logic [31:0] snapshot_false_partial,
  input  logic [31:0] snapshot_order_clears
);

  // decode own packets
  // The node answers only outside reset, so packets keep moving while the ring domain is reset.
  logic [3:0] offset;
  logic own_address;
  logic answer;
  logic answer_write;

  assign offset = ring_in_addr[3:0];
  assign own_address = (ring_in_addr[7:4] == ring_node_id) && (offset <= RING_ORDER_CLEARS);
  assign answer = ring_rst_n && ring_in_valid && !ring_in_ack && own_address;
  assign answer_write = answer && ring_in_write;

  // synchronize the snapshot acknowledge
  logic ack_sync;
  logic acknowledged;

  lsu_sync u_ack_sync (
    .clk     (ring_clk),
    .async_in(snapshot_ack),
    .sync_out(ack_sync)
  );

  assign acknowledged = (ack_sync == snapshot_request);

  // write the control register
  logic [2:0] control;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control <= 3'b111;
    end else if (answer_write && (offset == RING_CTRL)) begin
      control <= ring_in_data[2:0];
    end
  end

  // issue snapshot requests
  // A ring reset while the request is 1 sends the core one unrequested toggle. A write that
  // meets it before the acknowledge returns is held and issued afterwards, so that the first
  // snapshot after a reset always completes. A write during a requested snapshot is ignored.
  logic snapshot_write;
  logic snapshot_issue;
  logic snapshot_requested;
  logic request_waiting;
  logic snapshot_ready;

  assign snapshot_write = answer_write && (offset == RING_SNAPSHOT);
  assign snapshot_issue = acknowledged && (snapshot_write || request_waiting);
  assign snapshot_ready = snapshot_requested && acknowledged;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_request <= 1'b0;
      snapshot_requested <= 1'b0;
      request_waiting <= 1'b0;
    end else if (snapshot_issue) begin
      snapshot_request <= !snapshot_request;
      snapshot_requested <= 1'b1;
      request_waiting <= 1'b0;
    end else if (snapshot_write && !snapshot_requested) begin
      request_waiting <= 1'b1;
    end
  end

  // select the read data
  // The holding register is sampled only once the acknowledge has come back, so its bits are
  // stable whenever they are selected.
  logic [31:0] read_data;

  always_comb begin
    case (offset)
      RING_CTRL:          read_data = {29'd0, control};
      RING_SNAPSHOT:      read_data = {31'd0, snapshot_ready};
      RING_SQ_FULL:       read_data = snapshot_ready ? snapshot_sq_full : 32'd0;
      RING_BLOCKED_FWD:   read_data = snapshot_ready ? snapshot_blocked_fwd : 32'd0;
      RING_FALSE_PARTIAL: read_data = snapshot_ready ? snapshot_false_partial : 32'd0;
      RING_ORDER_CLEARS:  read_data = snapshot_ready ? snapshot_order_clears : 32'd0;
      default:            read_data = 32'd0;
    endcase
  end

  // pass the packet on
  // The pass-through register has no reset, so a ring reset never drops a packet.
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_write <= ring_in_write;
    ring_out_ack <= ring_in_ack || answer;
    ring_out_addr <= ring_in_addr;
    ring_out_data <= (answer && !ring_in_write) ? read_data : ring_in_data;
  end

  // synchronize the enables into the core clock
  logic [2:0] control_sync;

  lsu_sync #(
    .WIDTH(3)
  ) u_control_sync (
    .clk     (clk),
    .async_in(control),
    .sync_out(control_sync)
  );

  assign fwd_enable = control_sync[0];
  assign spec_load_enable = control_sync[1];
  assign count_enable = control_sync[2];

endmodule
