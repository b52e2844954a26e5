// Result divider, acc / l rounded once to BF16. The dividend is normalized
// and compared with the divisor, which settles the first quotient bit, and a
// radix-4 loop then gives eight more bits in the four cycles between drain
// words. The two last stages round, also into the subnormal range.
module attn_divider (
  input  logic         clk,
  input  logic         rst,
  input  logic         divisor_load,
  input  logic [31:0]  divisor,
  input  logic         in_valid,
  input  logic [31:0]  dividend,
  input  logic         nan_row,
  output logic         out_valid,
  output logic [15:0]  quotient
);

  logic [22:0]         divisor_fraction;
  logic [7:0]          divisor_exponent;
  logic [25:0]         divisor_triple;

  logic [4:0]          leading_zeros;
  logic                normal_valid;
  logic                normal_sign;
  logic                normal_zero;
  logic [22:0]         normal_fraction;
  logic signed [9:0]   normal_exponent;

  logic                compare_valid;
  logic                compare_sign;
  logic                compare_zero;
  logic                compare_at_least;
  logic [22:0]         compare_fraction;
  logic signed [9:0]   compare_exponent;

  logic                first_valid;
  logic                first_sign;
  logic                first_zero;
  logic [23:0]         first_remainder;
  logic signed [9:0]   first_exponent;

  logic                loop_busy;
  logic [1:0]          loop_step;
  logic                loop_done;
  logic [25:0]         first_step;
  logic [25:0]         loop_step_result;
  logic [23:0]         loop_remainder;
  logic [7:0]          loop_quotient;
  logic                loop_sign;
  logic                loop_zero;
  logic signed [9:0]   loop_exponent;

  logic [3:0]          shift;
  logic [15:0]         significand;
  logic [15:0]         kept;
  logic                round_bit;
  logic                sticky;
  logic                round_valid;
  logic                round_sign;
  logic                round_zero;
  logic [14:0]         truncated;
  logic                increment;

  // Divisor, latched at drain start, with its triple for the loop
  always_ff @(posedge clk) begin
    if (divisor_load) begin
      divisor_fraction <= divisor[22:0];
      divisor_exponent <= divisor[30:23];
      divisor_triple <= 26'({2'b01, divisor[22:0]}) + 26'({2'b01, divisor[22:0], 1'b0});
    end
  end

  // Normalize the dividend, keeping the fraction below the leading one
  always_comb begin
    leading_zeros = '0;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      if (dividend[bit_index]) begin
        leading_zeros = 5'(22 - bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      normal_valid <= 1'b0;
      compare_valid <= 1'b0;
      first_valid <= 1'b0;
    end else begin
      normal_valid <= in_valid;
      compare_valid <= normal_valid;
      first_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      normal_sign <= dividend[31];
      normal_zero <= dividend[30:0] == '0;
      if (dividend[30:23] != '0) begin
        normal_fraction <= dividend[22:0];
        normal_exponent <= $signed({2'b00, dividend[30:23]}) - 10'sd127;
      end else begin
        normal_fraction <= dividend[22:0] << (leading_zeros + 5'd1);
        normal_exponent <= -10'sd127 - $signed({5'b00000, leading_zeros});
      end
    end
  end

  // Compare with the divisor
  // A dividend below the divisor is doubled, so the quotient lies in [1, 2).
  always_ff @(posedge clk) begin
    if (normal_valid) begin
      compare_sign <= normal_sign;
      compare_zero <= normal_zero;
      compare_at_least <= normal_fraction >= divisor_fraction;
      compare_fraction <= normal_fraction;
      compare_exponent <= normal_exponent - $signed({2'b00, divisor_exponent}) + 10'sd254;
    end
  end

  // First quotient bit
  always_ff @(posedge clk) begin
    if (compare_valid) begin
      first_sign <= compare_sign;
      first_zero <= compare_zero;
      first_remainder <= 24'((compare_at_least ? {2'b01, compare_fraction} : {1'b1, compare_fraction, 1'b0}) - {2'b01, divisor_fraction});
      first_exponent <= compare_exponent - 10'(!compare_at_least);
    end
  end

  // One radix-4 step, the three multiples of the divisor tried side by side
  function automatic logic [25:0] radix4_step(input logic [23:0] remainder, input logic [22:0] fraction, input logic [25:0] triple);
    logic [25:0] shifted;
    logic [26:0] minus_one;
    logic [26:0] minus_two;
    logic [26:0] minus_three;
    shifted = {remainder, 2'b00};
    minus_one = {1'b0, shifted} - {3'b000, 1'b1, fraction};
    minus_two = {1'b0, shifted} - {2'b00, 1'b1, fraction, 1'b0};
    minus_three = {1'b0, shifted} - {1'b0, triple};
    if (!minus_three[26]) begin
      return {2'd3, minus_three[23:0]};
    end
    if (!minus_two[26]) begin
      return {2'd2, minus_two[23:0]};
    end
    if (!minus_one[26]) begin
      return {2'd1, minus_one[23:0]};
    end
    return {2'd0, shifted[23:0]};
  endfunction

  // Radix-4 loop
  // The step that starts a word has its own copy of the logic, so the loop
  // register only needs a select behind the subtractors.
  always_ff @(posedge clk) begin
    if (rst) begin
      loop_busy <= 1'b0;
      loop_step <= '0;
      loop_done <= 1'b0;
    end else begin
      loop_done <= loop_busy && loop_step == 2'd3;
      if (first_valid) begin
        loop_busy <= 1'b1;
        loop_step <= 2'd1;
      end else if (loop_busy) begin
        loop_step <= loop_step + 2'd1;
        if (loop_step == 2'd3) begin
          loop_busy <= 1'b0;
        end
      end
    end
  end

  assign first_step = radix4_step(first_remainder, divisor_fraction, divisor_triple);
  assign loop_step_result = radix4_step(loop_remainder, divisor_fraction, divisor_triple);

  always_ff @(posedge clk) begin
    if (first_valid) begin
      loop_remainder <= first_step[23:0];
      loop_quotient <= {6'd0, first_step[25:24]};
    end else if (loop_busy) begin
      loop_remainder <= loop_step_result[23:0];
      loop_quotient <= {loop_quotient[5:0], loop_step_result[25:24]};
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      loop_sign <= first_sign;
      loop_zero <= first_zero;
      loop_exponent <= first_exponent;
    end
  end

  // Round to BF16, shifting right for a subnormal result
  always_comb begin
    if (loop_exponent >= 10'sd1) begin
      shift = 4'd1;
    end else if (loop_exponent <= -10'sd8) begin
      shift = 4'd10;
    end else begin
      shift = 4'(10'sd2 - loop_exponent);
    end
  end

  assign significand = {8'h01, loop_quotient};
  assign kept = significand >> shift;
  assign round_bit = significand[shift - 4'd1];
  assign sticky = |(significand & ((16'd1 << (shift - 4'd1)) - 16'd1)) || loop_remainder != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      round_valid <= loop_done;
      out_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (loop_done) begin
      round_sign <= loop_sign;
      round_zero <= loop_zero;
      truncated <= (loop_exponent >= 10'sd1) ? {loop_exponent[7:0], kept[6:0]} : {8'd0, kept[6:0]};
      increment <= round_bit && (sticky || kept[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      if (nan_row) begin
        quotient <= 16'h7FC0;
      end else if (round_zero) begin
        quotient <= {round_sign, 15'd0};
      end else begin
        quotient <= {round_sign, truncated + 15'(increment)};
      end
    end
  end

endmodule
