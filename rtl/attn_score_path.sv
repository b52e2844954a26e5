// The score path adds the two block results of a key, keeps the block's 32
// scores and updates the running max and block max as each score arrives.
// The buffer is split by key parity so that each exp2 pipe reads its own bank.
module attn_score_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         result_valid,
  input  logic         result_half,
  input  logic [31:0]  result,
  input  logic         result_block_first,
  input  logic         result_parity,
  output logic         overflow_valid,
  output logic         overflow_parity,
  input  logic [3:0]   read_index,
  output logic [31:0]  read_even,
  output logic [31:0]  read_odd,
  output logic         scores_done,
  output logic [31:0]  running_max,
  output logic [31:0]  block_max,
  output logic [31:0]  previous_max,
  output logic         done_block_first,
  output logic         done_parity
);

  logic [31:0]  low_half;
  logic         score_valid;
  logic [31:0]  score;
  logic         score_overflow;
  logic [1:0]   score_tag;
  logic         score_block_first;
  logic [4:0]   score_index;
  logic [31:0]  even_scores [16];
  logic [31:0]  odd_scores [16];

  // Numeric compare a > b, false when either is NaN, with +0 equal to -0
  function automatic logic greater(input logic [31:0] a, input logic [31:0] b);
    logic         a_nan;
    logic         b_nan;
    logic [31:0]  a_key;
    logic [31:0]  b_key;
    a_nan = &a[30:23] && |a[22:0];
    b_nan = &b[30:23] && |b[22:0];
    a_key = a[31] ? ~a : {1'b1, a[30:0]};
    b_key = b[31] ? ~b : {1'b1, b[30:0]};
    if (a[30:0] == '0) begin
      a_key = 32'h8000_0000;
    end
    if (b[30:0] == '0) begin
      b_key = 32'h8000_0000;
    end
    return !a_nan && !b_nan && a_key > b_key;
  endfunction

  // Score add
  always_ff @(posedge clk) begin
    if (result_valid && !result_half) begin
      low_half <= result;
    end
  end

  attn_fp32_add #(
    .TAG_WIDTH(2)
  ) u_add (
    .clk(clk),
    .rst(rst),
    .in_valid(result_valid && result_half),
    .in_a(low_half),
    .in_b(result),
    .in_tag({result_block_first, result_parity}),
    .out_valid(score_valid),
    .out_sum(score),
    .out_overflow(score_overflow),
    .out_tag(score_tag)
  );

  assign score_block_first = score_tag[1];
  assign overflow_valid = score_valid && score_overflow;
  assign overflow_parity = score_tag[0];

  // Score buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      score_index <= '0;
    end else if (score_valid) begin
      score_index <= score_index + 5'd1;
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic [31:0] even_score;
    logic [31:0] odd_score;

    always_ff @(posedge clk) begin
      if (score_valid && score_index == 5'(2 * entry)) begin
        even_score <= score;
      end
    end

    always_ff @(posedge clk) begin
      if (score_valid && score_index == 5'(2 * entry + 1)) begin
        odd_score <= score;
      end
    end

    assign even_scores[entry] = even_score;
    assign odd_scores[entry] = odd_score;
  end

  assign read_even = even_scores[read_index];
  assign read_odd = odd_scores[read_index];

  // Running max and block max
  always_ff @(posedge clk) begin
    if (score_valid) begin
      if (score_index == '0) begin
        block_max <= score;
        previous_max <= running_max;
        if (score_block_first || greater(score, running_max)) begin
          running_max <= score;
        end
      end else begin
        if (greater(score, block_max)) begin
          block_max <= score;
        end
        if (greater(score, running_max)) begin
          running_max <= score;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scores_done <= 1'b0;
    end else begin
      scores_done <= score_valid && score_index == 5'd31;
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid && score_index == 5'd31) begin
      done_block_first <= score_block_first;
      done_parity <= score_tag[0];
    end
  end

endmodule
