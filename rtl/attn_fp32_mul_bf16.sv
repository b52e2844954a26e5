// FP32 times BF16 with one rounding to FP32, nearest even, subnormals kept.
// The 24 x 8 significand product is formed in the first stage beside the
// positions of both leading ones, which fix the shift to within one bit. The
// second stage shifts the product onto the hidden bit, or onto the smallest
// normal exponent for a subnormal result, settles that last bit from the
// product's top bit and rounds.
module attn_fp32_mul_bf16 #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [31:0]          in_a,
  input  logic [15:0]          in_b,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_product,
  output logic                 out_overflow,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Multiply and place

  logic              a_nan;
  logic              b_nan;
  logic              a_inf;
  logic              b_inf;
  logic              a_zero;
  logic              b_zero;
  logic [7:0]        exponent_a;
  logic [7:0]        exponent_b;
  logic [23:0]       significand_a;
  logic [7:0]        significand_b;
  logic [4:0]        leading_a;
  logic [2:0]        leading_b;
  logic [4:0]        trailing_a;
  logic [2:0]        trailing_b;
  logic [4:0]        leading_sum;
  logic signed [9:0] subnormal_shift;
  logic signed [9:0] headroom;
  logic [5:0]        right_shift;
  logic [8:0]        base_exponent;

  always_comb begin
    a_nan = (in_a[30:23] == 8'hFF) & (in_a[22:0] != '0);
    b_nan = (in_b[14:7] == 8'hFF) & (in_b[6:0] != '0);
    a_inf = (in_a[30:23] == 8'hFF) & (in_a[22:0] == '0);
    b_inf = (in_b[14:7] == 8'hFF) & (in_b[6:0] == '0);
    a_zero = in_a[30:0] == '0;
    b_zero = in_b[14:0] == '0;

    exponent_a = (in_a[30:23] == 8'd0) ? 8'd1 : in_a[30:23];
    exponent_b = (in_b[14:7] == 8'd0) ? 8'd1 : in_b[14:7];
    significand_a = {in_a[30:23] != 8'd0, in_a[22:0]};
    significand_b = {in_b[14:7] != 8'd0, in_b[6:0]};

    leading_a = '0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (significand_a[bit_index]) begin
        leading_a = 5'(bit_index);
      end
    end
    leading_b = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (significand_b[bit_index]) begin
        leading_b = 3'(bit_index);
      end
    end
    trailing_a = '0;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      if (significand_a[bit_index]) begin
        trailing_a = 5'(bit_index);
      end
    end
    trailing_b = '0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (significand_b[bit_index]) begin
        trailing_b = 3'(bit_index);
      end
    end

    // The product is p * 2^(ea + eb - 284), which puts the hidden bit of the
    // smallest normal result at bit 158 - ea - eb of p.
    leading_sum = leading_a + 5'(leading_b);
    subnormal_shift = 10'sd158 - signed'(10'(exponent_a)) - signed'(10'(exponent_b));
    headroom = signed'(10'(leading_sum)) - subnormal_shift;
    if (headroom >= 10'sd0) begin
      right_shift = 6'(leading_sum);
      base_exponent = headroom[8:0];
    end else begin
      right_shift = (subnormal_shift > 10'sd63) ? 6'd63 : subnormal_shift[5:0];
      base_exponent = '0;
    end
  end

  logic                 product_valid;
  logic [TAG_WIDTH-1:0] product_tag;
  logic                 product_sign;
  logic [31:0]          product_value;
  logic [5:0]           product_shift;
  logic [8:0]           product_exponent;
  logic [4:0]           product_trailing;
  logic                 product_nan;
  logic                 product_inf;
  logic                 product_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      product_tag <= in_tag;
      product_sign <= in_a[31] ^ in_b[15];
      product_value <= significand_a * significand_b;
      product_shift <= right_shift;
      product_exponent <= base_exponent;
      product_trailing <= trailing_a + 5'(trailing_b);
      product_nan <= a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
      product_inf <= a_inf | b_inf;
      product_zero <= a_zero | b_zero;
    end
  end

  // Shift, round and pack

  // The window holds the product from 25 bits below the expected hidden bit
  // to one above it. When that top bit is set the product is one bit longer
  // than the leading ones predicted, and everything moves up by one.
  logic [26:0] window;
  logic        top;
  logic        hidden;
  logic [22:0] fraction;
  logic        round_bit;
  logic        sticky;
  logic [9:0]  exponent;
  logic        increment;
  logic [30:0] packed_magnitude;

  always_comb begin
    window = 27'({product_value, 25'b0} >> product_shift);
    top = window[26];
    hidden = window[26] | window[25];
    sticky = 7'(product_trailing) + 7'd25 < 7'(product_shift);
    if (top) begin
      fraction = window[25:3];
      round_bit = window[2];
      sticky = sticky | window[1] | window[0];
    end else begin
      fraction = window[24:2];
      round_bit = window[1];
      sticky = sticky | window[0];
    end
    exponent = hidden ? 10'(product_exponent) + 10'd1 + 10'(top) : 10'd0;
    increment = round_bit & (sticky | fraction[0]);
    packed_magnitude = {exponent[7:0], fraction} + 31'(increment);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      out_tag <= product_tag;
      if (product_nan) begin
        out_product <= 32'h7FC0_0000;
        out_overflow <= 1'b0;
      end else if (product_inf) begin
        out_product <= {product_sign, 8'hFF, 23'b0};
        out_overflow <= 1'b0;
      end else if (product_zero) begin
        out_product <= {product_sign, 31'b0};
        out_overflow <= 1'b0;
      end else if (exponent >= 10'd255) begin
        out_product <= {product_sign, 8'hFF, 23'b0};
        out_overflow <= 1'b1;
      end else begin
        out_product <= {product_sign, packed_magnitude};
        out_overflow <= packed_magnitude[30:23] == 8'hFF;
      end
    end
  end

endmodule
