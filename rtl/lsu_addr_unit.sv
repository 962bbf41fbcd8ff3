// Address unit
module lsu_addr_unit
  import lsu_pkg::*;
(
  input  logic        clk,
  input  logic        in_valid,
  input  logic        is_store,
  input  logic [63:0] base,
  input  logic [11:0] offset,
  input  logic [2:0]  size,
  input  logic [63:0] cap_base,
  input  logic [64:0] cap_top,
  input  logic [3:0]  cap_perms,
  input  logic        cap_tag,
  input  logic        cap_sealed,
  output logic [63:0] va,
  output logic [3:0]  fault
);

  // Return the carry out of a + b through a binary tree of generate and propagate terms.
  function automatic logic carry_out(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] generate_bits;
    logic [63:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a | b;
    for (int span = 1; span < 64; span = span * 2) begin
      for (int low = 0; low < 64; low = low + 2 * span) begin
        generate_bits[low + 2 * span - 1] = generate_bits[low + 2 * span - 1]
                                            | (propagate_bits[low + 2 * span - 1] & generate_bits[low + span - 1]);
        propagate_bits[low + 2 * span - 1] = propagate_bits[low + 2 * span - 1] & propagate_bits[low + span - 1];
      end
    end
    return generate_bits[63];
  endfunction

  logic [63:0] offset_ext;
  logic [63:0] va_next;
  logic        wrap;
  logic [4:0]  length;
  logic [66:0] length_neg;

  // add base and offset
  assign offset_ext = {{52{offset[11]}}, offset};
  assign va_next = base + offset_ext;
  assign wrap = carry_out(base, offset_ext);

  // decode the access length
  // Reserved size codes shift out to a length of 0. They fault as misaligned after the bounds check.
  assign length = 5'd1 << size;
  assign length_neg = -{62'd0, length};

  // The bounds are checked against base + offset in carry-save form, in parallel with the
  // address add. The unsigned sum base + offset_ext exceeds va by 2^64 when wrap is set,
  // which the decision on the top bits corrects.

  // compress base + offset - cap_base
  logic [65:0] lower_a;
  logic [65:0] lower_b;
  logic [65:0] lower_c;
  logic [65:0] lower_sum;
  logic [65:0] lower_carry;
  logic        lower_carry_low;
  logic [1:0]  lower_high;

  assign lower_a = {2'b00, base};
  assign lower_b = {2'b00, offset_ext};
  assign lower_c = ~{2'b00, cap_base};
  assign lower_sum = lower_a ^ lower_b ^ lower_c;
  assign lower_carry = {(lower_a[64:0] & lower_b[64:0])
                         | (lower_a[64:0] & lower_c[64:0])
                         | (lower_b[64:0] & lower_c[64:0]), 1'b1};

  // compress cap_top - base - offset - length
  logic [66:0] upper_a;
  logic [66:0] upper_b;
  logic [66:0] upper_c;
  logic [66:0] upper_sum1;
  logic [66:0] upper_carry1;
  logic [66:0] upper_sum;
  logic [66:0] upper_carry;
  logic        upper_carry_low;
  logic [2:0]  upper_high;

  assign upper_a = {2'b00, cap_top};
  assign upper_b = ~{3'b000, base};
  assign upper_c = ~{3'b000, offset_ext};
  assign upper_sum1 = upper_a ^ upper_b ^ upper_c;
  assign upper_carry1 = {(upper_a[65:0] & upper_b[65:0])
                          | (upper_a[65:0] & upper_c[65:0])
                          | (upper_b[65:0] & upper_c[65:0]), 1'b1};
  assign upper_sum = upper_sum1 ^ upper_carry1 ^ length_neg;
  assign upper_carry = {(upper_sum1[65:0] & upper_carry1[65:0])
                         | (upper_sum1[65:0] & length_neg[65:0])
                         | (upper_carry1[65:0] & length_neg[65:0]), 1'b1};

  // resolve the top bits
  // Only bits 65:64 and 66:64 of the two differences matter. Both values of the top bits are
  // formed ahead of the carry out of the low 64 bits, which then selects one.
  logic [1:0] lower_high_base;
  logic [2:0] upper_high_base;

  assign lower_carry_low = carry_out(lower_sum[63:0], lower_carry[63:0]);
  assign lower_high_base = lower_sum[65:64] + lower_carry[65:64];
  assign lower_high = lower_carry_low ? lower_high_base + 2'd1 : lower_high_base;
  assign upper_carry_low = carry_out(upper_sum[63:0], upper_carry[63:0]);
  assign upper_high_base = upper_sum[66:64] + upper_carry[66:64];
  assign upper_high = upper_carry_low ? upper_high_base + 3'd1 : upper_high_base;

  // check bounds
  logic lower_ok;
  logic upper_ok;

  assign lower_ok = wrap ? (lower_high == 2'b01) : !lower_high[1];
  assign upper_ok = !upper_high[2] || (wrap && upper_high[1] && upper_high[0]);

  // check permission and granule crossing
  logic       perm_ok;
  logic [3:0] granule_offset;
  logic [5:0] granule_end;
  logic       misaligned;

  assign perm_ok = is_store ? cap_perms[PERM_STORE] : cap_perms[PERM_LOAD];
  assign granule_offset = base[3:0] + offset[3:0];
  assign granule_end = {2'b00, granule_offset} + {1'b0, length};
  assign misaligned = (size > SIZE_16) || (granule_end > 6'd16);

  // pick the fault by priority
  logic [3:0] fault_next;

  always_comb begin
    if (!cap_tag) begin
      fault_next = FAULT_TAG;
    end else if (cap_sealed) begin
      fault_next = FAULT_SEALED;
    end else if (!perm_ok) begin
      fault_next = FAULT_PERM;
    end else if (!(lower_ok && upper_ok)) begin
      fault_next = FAULT_BOUNDS;
    end else if (misaligned) begin
      fault_next = FAULT_MISALIGNED;
    end else begin
      fault_next = FAULT_NONE;
    end
  end

  // register the result
  // An empty slot reports no fault, so unknown data in an idle stage never reaches a fault output.
  always_ff @(posedge clk) begin
    va <= va_next;
    fault <= in_valid ? fault_next : FAULT_NONE;
  end

endmodule
