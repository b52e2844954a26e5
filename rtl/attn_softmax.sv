// Softmax of one block. After the last score the block max and the old max
// go down the two exp2 pipes first, which gives the shared scale and the
// rescale factor r. The 32 scores follow two at a time, are requantized to
// E4M3 into the P buffer and are summed exactly for the running sum.
module attn_softmax
  import attn_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scores_done,
  input  logic [31:0]              running_max,
  input  logic [31:0]              block_max,
  input  logic [31:0]              previous_max,
  input  logic                     done_block_first,
  input  logic                     done_parity,
  output logic [3:0]               read_index,
  input  logic [31:0]              read_even,
  input  logic [31:0]              read_odd,
  input  logic                     block_start,
  output logic [8*BLOCK_KEYS-1:0]  probabilities,
  output logic [7:0]               probability_scale,
  output logic [15:0]              rescale,
  output logic                     sum_valid,
  output logic [31:0]              block_sum,
  output logic                     sum_block_first,
  output logic                     sum_parity,
  output logic                     probabilities_ready
);

  logic         issuing;
  logic         issue_valid;
  logic         issue_extremes;
  logic [31:0]  issue_even;
  logic [31:0]  issue_odd;
  logic [31:0]  negated_max;

  logic         exp_valid;
  logic [15:0]  exp_even;
  logic [15:0]  exp_odd;
  logic         exp_extremes;
  logic         exp_odd_valid;
  logic         exp_odd_extremes;

  logic         pair_valid;
  logic         pair_odd_valid;
  logic [6:0]   pair_even;
  logic [6:0]   pair_odd;
  logic [3:0]   pair_index;

  logic         value_valid;
  logic         value_first;
  logic         value_last;
  logic [17:0]  value_even;
  logic [17:0]  value_odd;
  logic [22:0]  element_sum;
  logic         sum_pending;
  logic         sum_ready;
  logic [4:0]   sum_top;

  // E4M3 value in units of 2^-9
  function automatic logic [17:0] element_value(input logic [6:0] element);
    if (element[6:3] == '0) begin
      return 18'(element[2:0]);
    end
    return 18'({1'b1, element[2:0]}) << (element[6:3] - 4'd1);
  endfunction

  // Leading one of the block sum
  function automatic logic [4:0] leading_one(input logic [22:0] sum);
    logic [4:0] top;
    top = '0;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      if (sum[bit_index]) begin
        top = 5'(bit_index);
      end
    end
    return top;
  endfunction

  // Block sum to FP32
  // The value sum * 2^(code - 136) always fits FP32 exactly, also as a
  // subnormal, so no rounding is needed.
  function automatic logic [31:0] sum_to_fp32(input logic [22:0] sum, input logic [4:0] top, input logic [7:0] code);
    logic signed [9:0]   exponent;
    logic [22:0]         normalized;
    exponent = $signed({2'b00, code}) + $signed({5'b00000, top}) - 10'sd9;
    normalized = sum << (5'd22 - top);
    if (sum == '0) begin
      return '0;
    end
    if (exponent >= 10'sd1) begin
      return {1'b0, exponent[7:0], normalized[21:0], 1'b0};
    end
    return {9'b0, 23'(sum << (code[4:0] + 5'd13))};
  endfunction

  // Issue, the two extremes first, then the scores in key order
  assign negated_max = {!running_max[31], running_max[30:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      issue_valid <= 1'b0;
      read_index <= '0;
    end else begin
      issue_valid <= scores_done || issuing;
      if (scores_done) begin
        issuing <= 1'b1;
        read_index <= '0;
      end else if (issuing) begin
        read_index <= read_index + 4'd1;
        if (read_index == 4'd15) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scores_done) begin
      issue_even <= block_max;
      issue_odd <= previous_max;
      issue_extremes <= 1'b1;
    end else if (issuing) begin
      issue_even <= read_even;
      issue_odd <= read_odd;
      issue_extremes <= 1'b0;
    end
  end

  // Two exp2 pipes
  attn_exp2 #(
    .TAG_WIDTH(1)
  ) u_exp_even (
    .clk(clk),
    .rst(rst),
    .in_valid(issue_valid),
    .in_a(issue_even),
    .in_b(negated_max),
    .in_tag(issue_extremes),
    .out_valid(exp_valid),
    .out_p(exp_even),
    .out_tag(exp_extremes)
  );

  attn_exp2 #(
    .TAG_WIDTH(1)
  ) u_exp_odd (
    .clk(clk),
    .rst(rst),
    .in_valid(issue_valid),
    .in_a(issue_odd),
    .in_b(negated_max),
    .in_tag(issue_extremes),
    .out_valid(exp_odd_valid),
    .out_p(exp_odd),
    .out_tag(exp_odd_extremes)
  );

  // Shared scale and r
  always_ff @(posedge clk) begin
    if (exp_valid && exp_extremes) begin
      probability_scale <= (exp_even[14:7] > 8'd8) ? exp_even[14:7] - 8'd8 : 8'd0;
      rescale <= exp_odd;
    end
  end

  // Requantize
  attn_requantizer u_requantize_even (
    .clk(clk),
    .rst(rst),
    .in_valid(exp_valid && !exp_extremes),
    .probability(exp_even),
    .scale_code(probability_scale),
    .out_valid(pair_valid),
    .element(pair_even)
  );

  attn_requantizer u_requantize_odd (
    .clk(clk),
    .rst(rst),
    .in_valid(exp_valid && !exp_extremes),
    .probability(exp_odd),
    .scale_code(probability_scale),
    .out_valid(pair_odd_valid),
    .element(pair_odd)
  );

  // P buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_index <= '0;
    end else if (pair_valid) begin
      pair_index <= pair_index + 4'd1;
    end
  end

  // Probabilities are never negative, so only the magnitudes are stored
  for (genvar pair = 0; pair < BLOCK_KEYS / 2; pair++) begin : g_pair
    logic [6:0] stored_even;
    logic [6:0] stored_odd;

    always_ff @(posedge clk) begin
      if (pair_valid && pair_index == pair) begin
        stored_even <= pair_even;
        stored_odd <= pair_odd;
      end
    end

    assign probabilities[16*pair +: 16] = {1'b0, stored_odd, 1'b0, stored_even};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      probabilities_ready <= 1'b0;
    end else if (block_start) begin
      probabilities_ready <= 1'b0;
    end else if (pair_valid && pair_index == 4'd15) begin
      probabilities_ready <= 1'b1;
    end
  end

  // Exact block sum S_p
  always_ff @(posedge clk) begin
    if (rst) begin
      value_valid <= 1'b0;
      value_first <= 1'b0;
      value_last <= 1'b0;
      sum_pending <= 1'b0;
      sum_ready <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      value_valid <= pair_valid;
      value_first <= pair_valid && pair_index == '0;
      value_last <= pair_valid && pair_index == 4'd15;
      sum_pending <= value_last;
      sum_ready <= sum_pending;
      sum_valid <= sum_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      value_even <= element_value(pair_even);
      value_odd <= element_value(pair_odd);
    end
  end

  always_ff @(posedge clk) begin
    if (value_valid) begin
      element_sum <= (value_first ? '0 : element_sum) + 23'(value_even) + 23'(value_odd);
    end
  end

  always_ff @(posedge clk) begin
    if (sum_pending) begin
      sum_top <= leading_one(element_sum);
    end
  end

  always_ff @(posedge clk) begin
    if (sum_ready) begin
      block_sum <= sum_to_fp32(element_sum, sum_top, probability_scale);
    end
  end

  always_ff @(posedge clk) begin
    if (scores_done) begin
      sum_block_first <= done_block_first;
      sum_parity <= done_parity;
    end
  end

  // Assertions are judged only after a whole reset, since registers start at random in simulation
  logic reset_seen;

  attn_reset_seen u_reset_seen (
    .clk        (clk),
    .rst        (rst),
    .reset_seen (reset_seen)
  );

  // Both pipes run in step
  pipes_in_step: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) exp_valid == exp_odd_valid && (!exp_valid || exp_extremes == exp_odd_extremes) && pair_valid == pair_odd_valid);

endmodule
