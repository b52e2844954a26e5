// Accumulator and running-sum update, acc = acc * r + o and l = l * r + S_p,
// on one shared multiplier and adder. V rows use them during the value phase
// and the running sum once in the gap, so the two never meet. A group's first
// block adds its term to -0 instead of the product, which gives the term
// exactly and keeps a stale Inf or NaN word out of the result.
module attn_update (
  input  logic         clk,
  input  logic         rst,
  input  logic         row_issue,
  input  logic         row_valid,
  input  logic [31:0]  row_result,
  input  logic         row_block_first,
  input  logic         row_parity,
  output logic         read_strobe,
  input  logic [31:0]  read_data,
  output logic         write_valid,
  output logic [31:0]  write_data,
  input  logic         sum_valid,
  input  logic [31:0]  block_sum,
  input  logic         sum_block_first,
  input  logic         sum_parity,
  input  logic [15:0]  rescale,
  output logic [31:0]  running_sum,
  output logic         overflow_valid,
  output logic         overflow_parity
);

  localparam int DOT_LATENCY = 8;
  localparam int MUL_LATENCY = 2;
  localparam int READ_LEAD = DOT_LATENCY - MUL_LATENCY - 2;

  logic [READ_LEAD-1:0]  issue_delay;
  logic                  read_pending;
  logic                  multiply_valid;
  logic [31:0]           multiply_a;
  logic                  multiply_is_sum;
  logic                  product_valid;
  logic [31:0]           product;
  logic                  product_is_sum;
  logic                  sum_add;
  logic                  add_valid;
  logic [31:0]           add_a;
  logic [31:0]           add_b;
  logic [1:0]            add_tag;
  logic                  result_valid;
  logic [31:0]           result;
  logic                  result_overflow;
  logic [1:0]            result_tag;

  // Read acc so that acc * r meets o at the adder
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_delay <= '0;
      read_pending <= 1'b0;
    end else begin
      issue_delay <= {issue_delay[READ_LEAD-2:0], row_issue};
      read_pending <= read_strobe;
    end
  end

  assign read_strobe = issue_delay[READ_LEAD-1];

  // Multiply by r
  // Operands are registered, so the multiplier and adder see no select in
  // front of their first stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= read_pending || sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending || sum_valid) begin
      multiply_a <= sum_valid ? running_sum : read_data;
      multiply_is_sum <= sum_valid;
    end
  end

  attn_fp32_mul_bf16 #(
    .TAG_WIDTH(1)
  ) u_multiply (
    .clk(clk),
    .rst(rst),
    .in_valid(multiply_valid),
    .in_a(multiply_a),
    .in_b(rescale),
    .in_tag(multiply_is_sum),
    .out_valid(product_valid),
    .out_product(product),
    .out_overflow(),
    .out_tag(product_is_sum)
  );

  // Add the new term
  assign sum_add = product_valid && product_is_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= row_valid || sum_add;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid || sum_add) begin
      if (sum_add ? sum_block_first : row_block_first) begin
        add_a <= 32'h8000_0000;
      end else begin
        add_a <= product;
      end
      add_b <= sum_add ? block_sum : row_result;
      add_tag <= {sum_add, sum_add ? sum_parity : row_parity};
    end
  end

  attn_fp32_add #(
    .TAG_WIDTH(2)
  ) u_add (
    .clk(clk),
    .rst(rst),
    .in_valid(add_valid),
    .in_a(add_a),
    .in_b(add_b),
    .in_tag(add_tag),
    .out_valid(result_valid),
    .out_sum(result),
    .out_overflow(result_overflow),
    .out_tag(result_tag)
  );

  assign write_valid = result_valid && !result_tag[1];
  assign write_data = result;
  assign overflow_valid = result_valid && result_overflow;
  assign overflow_parity = result_tag[0];

  always_ff @(posedge clk) begin
    if (result_valid && result_tag[1]) begin
      running_sum <= result;
    end
  end

  // Assertions are judged only after a whole reset, since registers start at random in simulation
  logic reset_seen;

  attn_reset_seen u_reset_seen (
    .clk        (clk),
    .rst        (rst),
    .reset_seen (reset_seen)
  );

  // Schedule
  one_user_of_multiplier: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(read_pending && sum_valid));
  product_meets_row: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) row_valid && !row_block_first |-> product_valid && !product_is_sum);
  one_user_of_adder: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(row_valid && sum_add));

endmodule
