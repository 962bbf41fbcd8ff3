// Cache data bank control
module lsu_data_ctrl (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // load pipes, LS4 read and LS5 data
  input  logic [1:0]           ls4_valid,
  input  logic [1:0]           ls4_read,
  input  logic [1:0][12:4]     ls4_index,
  input  logic [1:0][1:0]      ls4_way,
  output logic [1:0]           ls4_bank_lost,
  output logic [1:0][127:0]    ls5_data,

  // refill beat write
  input  logic                 fill_valid,
  input  logic [2:0]           fill_bank,
  input  logic [7:0]           fill_row,
  input  logic [127:0]         fill_data,

  // line read for writebacks, four banks of one half
  input  logic                 line_read_valid,
  input  logic                 line_read_half,
  input  logic [7:0]           line_read_row,
  output logic [3:0][127:0]    line_read_data,

  // drain access, read-modify-write unless all 16 bytes are written
  input  logic                 drain_valid,
  input  logic                 drain_write,
  input  logic                 drain_load,
  input  logic [12:4]          drain_index,
  input  logic [1:0]           drain_way,
  input  logic [15:0]          drain_mask,
  input  logic [127:0]         drain_data,
  output logic                 drain_grant
);

  // bank ports
  logic [7:0]        bank_enable;
  logic [7:0]        bank_write;
  logic [7:0][7:0]   bank_row;
  logic [127:0]      bank_write_data;
  logic [7:0][127:0] bank_read_data;

  // arbitration
  logic [7:0]        taken;
  logic [2:0]        drain_bank;
  logic [7:0]        drain_row;

  // read data routing
  logic [1:0][6:1]   ls5_select_q;
  logic [1:0]        ls5_east_q;
  logic              half_q;
  logic              drain_read_q;
  logic [3:0][127:0] granule_data;
  logic [127:0]      old_data;
  logic [127:0]      merged_data;
  logic [127:0]      merged_q;
  logic              merged_clk;

  // instantiate the banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    lsu_data_bank u_bank (
      .clk       (clk),
      .enable    (bank_enable[b]),
      .write     (bank_write[b]),
      .row       (bank_row[b]),
      .write_data(bank_write_data),
      .read_data (bank_read_data[b])
    );
  end

  // arbitrate from flops: refill, line read, drain, then the pipes
  // The drain also waits for a refill write or line read in another bank, since all banks share
  // one write bus and the line read and drain read share one half select.
  assign drain_bank = drain_index[6:4];
  assign drain_row = {drain_index[12:7], drain_way};
  assign drain_grant = drain_valid && !fill_valid && !line_read_valid;

  // The pipes never meet in one data bank: both reached LS4 only on different tag banks.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic select_fill;
      logic select_line;
      logic select_drain;
      logic [1:0] select_pipe;

      select_fill = fill_valid && fill_bank == 3'(b);
      select_line = line_read_valid && line_read_half == 1'(b / 4);
      select_drain = drain_grant && drain_bank == 3'(b);
      taken[b] = select_fill || select_line || select_drain;
      for (int p = 0; p < 2; p++) begin
        select_pipe[p] = ls4_valid[p] && ls4_read[p] && ls4_index[p][6:4] == 3'(b) && !taken[b];
      end

      bank_enable[b] = taken[b] || |select_pipe;
      bank_write[b] = select_fill || (select_drain && drain_write);
      bank_row[b] = ({8{select_fill}} & fill_row)
        | ({8{select_line}} & line_read_row)
        | ({8{select_drain}} & drain_row)
        | ({8{select_pipe[0]}} & {ls4_index[0][12:7], ls4_way[0]})
        | ({8{select_pipe[1]}} & {ls4_index[1][12:7], ls4_way[1]});
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ls4_bank_lost[p] = ls4_valid[p] && ls4_read[p] && taken[ls4_index[p][6:4]];
    end
  end

  // select the write data, from flops on both sides
  assign bank_write_data = fill_valid ? fill_data : merged_q;

  // route bank outputs to each pipe through a 2:1 chain along the bank row
  // Each half of the row is a chain that ends at the middle, where the last mux picks the half.
  // The selects are decoded in LS4 so that each mux stage is driven straight from its own flop.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      ls5_east_q[p] <= ls4_index[p][6];
      for (int k = 1; k < 7; k++) begin
        ls5_select_q[p][k] <= ls4_index[p][6:4] == 3'(k);
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_chain
    logic [3:0][127:0] west_chain;
    logic [7:4][127:0] east_chain;

    assign west_chain[0] = bank_read_data[0];
    for (genvar k = 1; k < 4; k++) begin : g_west
      assign west_chain[k] = ls5_select_q[p][k] ? bank_read_data[k] : west_chain[k-1];
    end

    assign east_chain[7] = bank_read_data[7];
    for (genvar k = 6; k > 3; k--) begin : g_east
      assign east_chain[k] = ls5_select_q[p][k] ? bank_read_data[k] : east_chain[k+1];
    end

    assign ls5_data[p] = ls5_east_q[p] ? east_chain[4] : west_chain[3];
  end

  // pick the half that the line read or drain read used
  always_ff @(posedge clk) begin
    half_q <= line_read_valid ? line_read_half : drain_bank[2];
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      granule_data[g] = half_q ? bank_read_data[4+g] : bank_read_data[g];
    end
  end

  assign line_read_data = granule_data;

  // merge the store bytes into the old granule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_read_q <= 1'b0;
    end else begin
      drain_read_q <= drain_grant && !drain_write;
    end
  end

  assign old_data = granule_data[drain_index[5:4]];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      merged_data[8*i +: 8] = drain_mask[i] ? drain_data[8*i +: 8] : old_data[8*i +: 8];
    end
  end

  // A full store passes through the same register, loaded before its write.
  lsu_clock_gate u_merged_gate (
    .clk        (clk),
    .enable     (drain_read_q || drain_load),
    .test_enable(test_enable),
    .gated_clk  (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged_q <= merged_data;
  end

endmodule
