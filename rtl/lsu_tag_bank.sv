// Tag bank wrapper
module lsu_tag_bank (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   row,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  fakeram7_64x256 u_ram (
    .rd_out (read_data),
    .addr_in(row),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (enable)
  );

endmodule
