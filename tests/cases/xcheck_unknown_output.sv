// Unknown ready after reset
module xcheck_unknown_output (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  output logic       in_ready,
  output logic       out_valid,
  output logic [7:0] out_data
);

  logic busy;

  // The busy flag has no reset, so in_ready stays unknown in a four-state simulation.
  always_ff @(posedge clk) begin
    busy <= busy && !out_valid;
  end

  assign in_ready = !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid && in_ready;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
