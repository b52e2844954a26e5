// FP32 adder, IEEE binary32 with round to nearest even and subnormals kept.
// The operand of larger magnitude stays in place and the other is shifted
// right with three extra bits, the last of them sticky. The sum is then
// normalized to bit 27 by a leading-one search that stops at the smallest
// normal exponent, and subnormal sums come out of the same shift.
module attn_fp32_add #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_sum,
  output logic                 out_overflow,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Order and align

  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic        swap;
  logic [31:0] larger;
  logic [30:0] smaller;
  logic [7:0]  larger_exponent;
  logic [7:0]  smaller_exponent;
  logic [7:0]  difference;
  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;
  logic [4:0]  trailing_a;
  logic [4:0]  trailing_b;
  logic [4:0]  smaller_trailing;
  logic [26:0] smaller_aligned;
  logic        smaller_lost;

  always_comb begin
    a_nan = (in_a[30:23] == 8'hFF) & (in_a[22:0] != '0);
    b_nan = (in_b[30:23] == 8'hFF) & (in_b[22:0] != '0);
    a_inf = (in_a[30:23] == 8'hFF) & (in_a[22:0] == '0);
    b_inf = (in_b[30:23] == 8'hFF) & (in_b[22:0] == '0);

    swap = in_b[30:0] > in_a[30:0];
    larger = swap ? in_b : in_a;
    smaller = swap ? in_a[30:0] : in_b[30:0];
    larger_exponent = (larger[30:23] == 8'd0) ? 8'd1 : larger[30:23];
    smaller_exponent = (smaller[30:23] == 8'd0) ? 8'd1 : smaller[30:23];
    difference = larger_exponent - smaller_exponent;
    larger_significand = {larger[30:23] != 8'd0, larger[22:0]};
    smaller_significand = {smaller[30:23] != 8'd0, smaller[22:0]};

    // Trailing zeros are counted before the swap to keep the sticky bit off
    // the compare path.
    trailing_a = 5'd23;
    for (int bit_index = 22; bit_index >= 0; bit_index--) begin
      if (in_a[bit_index]) begin
        trailing_a = 5'(bit_index);
      end
    end
    trailing_b = 5'd23;
    for (int bit_index = 22; bit_index >= 0; bit_index--) begin
      if (in_b[bit_index]) begin
        trailing_b = 5'(bit_index);
      end
    end
    smaller_trailing = swap ? trailing_a : trailing_b;

    smaller_aligned = {smaller_significand, 3'b000} >> difference;
    smaller_lost = (smaller_significand != '0) & (8'(smaller_trailing) + 8'd3 < difference);
    smaller_aligned[0] = smaller_aligned[0] | smaller_lost;
  end

  logic                 order_valid;
  logic [TAG_WIDTH-1:0] order_tag;
  logic                 order_sign;
  logic                 order_subtract;
  logic [7:0]           order_exponent;
  logic [23:0]          order_larger;
  logic [26:0]          order_smaller;
  logic                 order_nan;
  logic                 order_inf;
  logic                 order_inf_sign;
  logic                 order_zero_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      order_tag <= in_tag;
      order_sign <= larger[31];
      order_subtract <= in_a[31] ^ in_b[31];
      order_exponent <= larger_exponent;
      order_larger <= larger_significand;
      order_smaller <= smaller_aligned;
      order_nan <= a_nan | b_nan | (a_inf & b_inf & (in_a[31] ^ in_b[31]));
      order_inf <= a_inf | b_inf;
      order_inf_sign <= a_inf ? in_a[31] : in_b[31];
      order_zero_sign <= in_a[31] & in_b[31];
    end
  end

  // Add and find the leading one

  // A stopper bit at 27 - exponent limits the left shift, so that a result
  // below the smallest normal is left with a zero exponent field.
  logic [27:0] sum;
  logic [27:0] stopper;
  logic [27:0] search;
  logic [4:0]  lead_shift;

  always_comb begin
    if (order_subtract) begin
      sum = {1'b0, order_larger, 3'b000} - {1'b0, order_smaller};
    end else begin
      sum = {1'b0, order_larger, 3'b000} + {1'b0, order_smaller};
    end
    stopper = '0;
    if (order_exponent <= 8'd27) begin
      stopper[5'd27 - order_exponent[4:0]] = 1'b1;
    end
    search = sum | stopper;
    lead_shift = 5'd28;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (search[bit_index]) begin
        lead_shift = 5'(27 - bit_index);
      end
    end
  end

  logic                 sum_valid;
  logic [TAG_WIDTH-1:0] sum_tag;
  logic                 sum_sign;
  logic [27:0]          sum_value;
  logic                 sum_zero;
  logic [4:0]           sum_shift;
  logic [7:0]           sum_exponent;
  logic                 sum_nan;
  logic                 sum_inf;
  logic                 sum_inf_sign;
  logic                 sum_zero_sign;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= order_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (order_valid) begin
      sum_tag <= order_tag;
      sum_sign <= order_sign;
      sum_value <= sum;
      sum_zero <= sum == '0;
      sum_shift <= lead_shift;
      sum_exponent <= order_exponent;
      sum_nan <= order_nan;
      sum_inf <= order_inf;
      sum_inf_sign <= order_inf_sign;
      sum_zero_sign <= order_zero_sign;
    end
  end

  // Normalize, round and pack

  logic [27:0] normalized;
  logic [8:0]  exponent;
  logic        increment;
  logic [30:0] packed_magnitude;

  always_comb begin
    normalized = sum_value << sum_shift;
    exponent = normalized[27] ? 9'(sum_exponent) + 9'd1 - 9'(sum_shift) : 9'd0;
    increment = normalized[3] & ((normalized[2:0] != 3'b000) | normalized[4]);
    packed_magnitude = {exponent[7:0], normalized[26:4]} + 31'(increment);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      out_tag <= sum_tag;
      if (sum_nan) begin
        out_sum <= 32'h7FC0_0000;
        out_overflow <= 1'b0;
      end else if (sum_inf) begin
        out_sum <= {sum_inf_sign, 8'hFF, 23'b0};
        out_overflow <= 1'b0;
      end else if (sum_zero) begin
        out_sum <= {sum_zero_sign, 31'b0};
        out_overflow <= 1'b0;
      end else if (exponent >= 9'd255) begin
        out_sum <= {sum_sign, 8'hFF, 23'b0};
        out_overflow <= 1'b1;
      end else begin
        out_sum <= {sum_sign, packed_magnitude};
        out_overflow <= packed_magnitude[30:23] == 8'hFF;
      end
    end
  end

endmodule
