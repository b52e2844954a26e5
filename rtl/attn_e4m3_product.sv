// One lane of E4M3 products for the dot unit
module attn_e4m3_product (
  input  logic [7:0] in_a,
  input  logic [7:0] in_b,
  output logic [7:0] out_product,
  output logic       out_negative,
  output logic [4:0] out_shift,
  output logic       out_nan
);

  logic [3:0] exponent_a;
  logic [3:0] exponent_b;
  logic [3:0] significand_a;
  logic [3:0] significand_b;
  logic [7:0] magnitude;

  // The product is returned in one's complement when negative. The dot
  // unit shifts it with the sign as fill and adds the count of negative
  // lanes once per beat, which is cheaper than a negation in every lane.
  always_comb begin
    exponent_a = (in_a[6:3] == 4'd0) ? 4'd1 : in_a[6:3];
    exponent_b = (in_b[6:3] == 4'd0) ? 4'd1 : in_b[6:3];
    significand_a = {in_a[6:3] != 4'd0, in_a[2:0]};
    significand_b = {in_b[6:3] != 4'd0, in_b[2:0]};
    magnitude = significand_a * significand_b;

    out_negative = in_a[7] ^ in_b[7];
    out_product = magnitude ^ {8{out_negative}};
    out_shift = 5'(exponent_a) + 5'(exponent_b) - 5'd2;
    out_nan = (in_a[6:0] == 7'h7F) | (in_b[6:0] == 7'h7F);
  end

endmodule
