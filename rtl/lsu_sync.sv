// Two-flop synchronizer
module lsu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1_reg;
  logic [WIDTH-1:0] stage2_reg;

  always_ff @(posedge clk) begin
    stage1_reg <= async_in;
    stage2_reg <= stage1_reg;
  end

  assign sync_out = stage2_reg;

endmodule
