// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  // Bits compared after each chain has filled, enough that a wrong length
  // or a broken link cannot match by chance.
  localparam int WINDOW = 128;
  localparam int MAX_CYCLES = MAX_LENGTH + WINDOW;

  logic                  clk = 1'b0;
  logic                  ring_clk = 1'b0;
  logic                  scan_clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  ring_rst_n = 1'b0;
  logic                  scan_mode = 1'b1;
  logic                  scan_enable = 1'b1;
  logic [CHAINS-1:0]     scan_in = '0;
  wire  [CHAINS-1:0]     scan_out;

  int                    length [CHAINS];
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic [MAX_CYCLES-1:0] seen [CHAINS];
  logic [31:0]           lfsr [CHAINS];
  int                    cycles;
  int                    failures;

  // The functional inputs float, so that anything they reach in shift
  // mode shows up as X at scan_out.
  lsu dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .scan_clk   (scan_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .scan_mode  (scan_mode),
    .scan_enable(scan_enable),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Count the bits that leave a chain as they entered it delay cycles
  // earlier, inverted once per flop.
  function automatic int agreeing_bits(input int chain, input int delay);
    int count;
    logic expected;
    count = 0;
    for (int cycle = delay - 1; cycle < cycles; cycle++) begin
      expected = sent[chain][cycle - delay + 1] ^ delay[0];
      if (seen[chain][cycle] === expected) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    string option;
    int given;
    int found;

    // read the stitched chain lengths
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      option = $sformatf("chain_length_%0d=%%d", chain);
      given = 0;
      if (!$value$plusargs(option, given) || given < 1 || given > MAX_LENGTH) begin
        $display("scan_shift: FAIL no usable length for chain %0d", chain);
        $finish;
      end
      length[chain] = given;
      if (length[chain] + WINDOW > cycles) begin
        cycles = length[chain] + WINDOW;
      end
      lfsr[chain] = 32'h1ace_0001 + chain * 32'h9e37_79b9;
    end
    $display("scan_shift: shifting %0d cycles of scan_clk through %0d chains, resets asserted", cycles, CHAINS);

    // Shift a pseudo-random stream into every chain and record what leaves.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        sent[chain][cycle] = lfsr[chain][0];
        lfsr[chain] = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      if (cycle % 500 == 499) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end

    // Judge each chain at its stitched length, and look for the length
    // that fits where that fails.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (agreeing_bits(chain, length[chain]) == cycles - length[chain] + 1) begin
        $display("scan_shift: PASS chain %0d, the pattern leaves after %0d flops", chain, length[chain]);
      end else begin
        failures++;
        found = 0;
        for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
          if (found == 0 && agreeing_bits(chain, delay) == cycles - delay + 1) begin
            found = delay;
          end
        end
        if (found > 0) begin
          $display("scan_shift: FAIL chain %0d, the pattern leaves after %0d flops against %0d stitched", chain, found, length[chain]);
        end else begin
          $display("scan_shift: FAIL chain %0d, %0d of %0d bits differ at %0d flops and no other length fits", chain, cycles - length[chain] + 1 - agreeing_bits(chain, length[chain]), cycles - length[chain] + 1, length[chain]);
        end
      end
    end

    if (failures == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL %0d chains", failures);
    end
    $finish;
  end

endmodule
