// Event counters
module lsu_event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        count_enable,
  input  logic        event_sq_full,
  input  logic [1:0]  event_blocked_fwd,
  input  logic [1:0]  event_false_partial,
  input  logic        event_order_clear,
  input  logic        snapshot_request,
  output logic        snapshot_ack,
  output logic [31:0] snapshot_sq_full,
  output logic [31:0] snapshot_blocked_fwd,
  output logic [31:0] snapshot_false_partial,
  output logic [31:0] snapshot_order_clears
);

  localparam int COUNTERS = 4;

  // sum the events of each cycle
  logic [COUNTERS-1:0][1:0] increment;

  assign increment[0] = {1'b0, event_sq_full};
  assign increment[1] = {1'b0, event_blocked_fwd[0]} + {1'b0, event_blocked_fwd[1]};
  assign increment[2] = {1'b0, event_false_partial[0]} + {1'b0, event_false_partial[1]};
  assign increment[3] = {1'b0, event_order_clear};

  // count, clocked only on an event or in reset
  logic [COUNTERS-1:0][31:0] count;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clk;
    logic [31:0] value;

    lsu_clock_gate u_gate (
      .clk        (clk),
      .enable     (!rst_n || (count_enable && (increment[i] != 2'd0))),
      .test_enable(test_enable),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + {30'd0, increment[i]};
      end
    end

    assign count[i] = value;
  end

  // synchronize the snapshot request
  logic request_sync;
  logic ack_reg;
  logic capture;

  lsu_sync u_request_sync (
    .clk     (clk),
    .async_in(snapshot_request),
    .sync_out(request_sync)
  );

  // The acknowledge has no reset. It takes the synchronized request on the edge that loads the
  // holding register, so a core reset alone neither starts a snapshot nor disturbs the last one.
  always_ff @(posedge clk) begin
    ack_reg <= request_sync;
  end

  assign capture = request_sync ^ ack_reg;
  assign snapshot_ack = ack_reg;

  // copy the counters into the holding register
  logic holding_clk;
  logic [COUNTERS-1:0][31:0] holding;

  lsu_clock_gate u_holding_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(test_enable),
    .gated_clk  (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= count;
  end

  assign snapshot_sq_full = holding[0];
  assign snapshot_blocked_fwd = holding[1];
  assign snapshot_false_partial = holding[2];
  assign snapshot_order_clears = holding[3];

endmodule
