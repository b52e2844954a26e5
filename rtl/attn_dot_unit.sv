// Block dot product of two MXFP8 vectors, summed exactly and rounded once to FP32.
// Each lane's product is placed in a fixed-point window of 2^-18 units and the
// lanes are added in carry-save form, then a block's beats are accumulated in a
// 42-bit register. The sum is normalized, scaled by both E8M0 exponents and
// rounded to nearest even, with subnormal results kept.
module attn_dot_unit
  import attn_pkg::*;
#(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [8*LANES-1:0]   in_a,
  input  logic [8*LANES-1:0]   in_b,
  input  logic [7:0]           in_scale_a,
  input  logic [7:0]           in_scale_b,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_result,
  output logic                 out_nan,
  output logic                 out_overflow,
  output logic [TAG_WIDTH-1:0] out_tag
);

  function automatic int log2_ceil(int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  // Lane operands are the product plus 2^36. Every row is then unsigned, and a
  // block of 32 products carries an offset of exactly 2^41 at any lane count.
  localparam int LANE_WIDTH = 37;
  localparam int BEAT_WIDTH = LANE_WIDTH + log2_ceil(LANES);
  localparam int ACC_WIDTH = 42;
  localparam int MAGNITUDE_WIDTH = ACC_WIDTH - 1;
  localparam int COUNT_WIDTH = log2_ceil(LANES + 1);
  localparam int PARTIAL_ROWS = rows_after(LANES, 3);

  // Decode and multiply

  logic [LANES-1:0][7:0] lane_product;
  logic [LANES-1:0]      lane_negative;
  logic [LANES-1:0][4:0] lane_shift;
  logic [LANES-1:0]      lane_nan;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    attn_e4m3_product u_product (
      .in_a         (in_a[8*lane +: 8]),
      .in_b         (in_b[8*lane +: 8]),
      .out_product  (lane_product[lane]),
      .out_negative (lane_negative[lane]),
      .out_shift    (lane_shift[lane]),
      .out_nan      (lane_nan[lane])
    );
  end

  logic beat_nan;
  logic scale_nan;
  logic block_nan;

  always_comb begin
    beat_nan = |lane_nan;
    scale_nan = (in_scale_a == 8'hFF) | (in_scale_b == 8'hFF);
  end

  logic                        product_valid;
  logic                        product_first;
  logic                        product_last;
  logic [LANES-1:0][7:0]       product_value;
  logic [LANES-1:0]            product_negative;
  logic [LANES-1:0][4:0]       product_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      product_first <= in_first;
      product_last <= in_last;
      product_value <= lane_product;
      product_negative <= lane_negative;
      product_shift <= lane_shift;
      block_nan <= (block_nan & ~in_first) | beat_nan;
    end
  end

  // Tag, NaN flag and subnormal shift ride in four holding registers rather
  // than a full pipeline, which is enough because blocks are at least two
  // cycles apart. They load as the last beat passes the input, the partial
  // sums, the accumulator and the alignment stage.

  logic [TAG_WIDTH-1:0] held_in_tag;
  logic                 held_in_nan;
  logic signed [9:0]    held_in_subnormal_shift;

  always_ff @(posedge clk) begin
    if (in_valid & in_last) begin
      held_in_tag <= in_tag;
      held_in_nan <= (block_nan & ~in_first) | beat_nan | scale_nan;
      held_in_subnormal_shift <= 10'sd146 - signed'(10'(in_scale_a)) - signed'(10'(in_scale_b));
    end
  end

  // Align and compress

  logic [LANES-1:0][BEAT_WIDTH-1:0]      lane_rows;
  logic [LANE_WIDTH-2:0]                 aligned;
  logic [COUNT_WIDTH-1:0]                negative_count;

  // Adding the count of negative lanes completes their two's complements.
  always_comb begin
    negative_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      negative_count = negative_count + COUNT_WIDTH'(product_negative[lane]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      aligned = {{(LANE_WIDTH - 9){product_negative[lane]}}, product_value[lane]};
      for (int level = 0; level < 5; level++) begin
        if (product_shift[lane][level]) begin
          aligned = (aligned << (1 << level))
                  | ({(LANE_WIDTH - 1){product_negative[lane]}} >> (LANE_WIDTH - 1 - (1 << level)));
        end
      end
      lane_rows[lane] = BEAT_WIDTH'({~product_negative[lane], aligned});
    end
  end

  logic                                   partial_valid;
  logic                                   partial_first;
  logic                                   partial_last;
  logic [PARTIAL_ROWS-1:0][BEAT_WIDTH-1:0] partial_rows;
  logic [COUNT_WIDTH-1:0]                 partial_count;

  attn_carry_save #(
    .ROWS_IN     (LANES),
    .ROWS_OUT    (PARTIAL_ROWS),
    .INPUT_WIDTH (LANE_WIDTH),
    .WIDTH       (BEAT_WIDTH)
  ) u_lane_tree (
    .clk      (clk),
    .enable   (product_valid),
    .in_rows  (lane_rows),
    .out_rows (partial_rows)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      partial_first <= product_first;
      partial_last <= product_last;
      partial_count <= negative_count;
    end
  end

  logic [TAG_WIDTH-1:0] held_partial_tag;
  logic                 held_partial_nan;
  logic signed [9:0]    held_partial_subnormal_shift;

  always_ff @(posedge clk) begin
    if (partial_valid & partial_last) begin
      held_partial_tag <= held_in_tag;
      held_partial_nan <= held_in_nan;
      held_partial_subnormal_shift <= held_in_subnormal_shift;
    end
  end

  // Finish the beat in carry-save form

  logic                       beat_valid;
  logic                       beat_first;
  logic                       beat_last;
  logic [1:0][BEAT_WIDTH-1:0] beat_rows;

  attn_carry_save #(
    .ROWS_IN     (PARTIAL_ROWS + 1),
    .ROWS_OUT    (2),
    .INPUT_WIDTH (BEAT_WIDTH),
    .WIDTH       (BEAT_WIDTH)
  ) u_partial_tree (
    .clk      (clk),
    .enable   (partial_valid),
    .in_rows  ({BEAT_WIDTH'(partial_count), partial_rows}),
    .out_rows (beat_rows)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      beat_first <= partial_first;
      beat_last <= partial_last;
    end
  end

  // Accumulate the block

  logic                 acc_valid;
  logic [ACC_WIDTH-1:0] acc;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= beat_valid & beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      acc <= (beat_first ? '0 : acc) + ACC_WIDTH'(beat_rows[0]) + ACC_WIDTH'(beat_rows[1]);
    end
  end

  logic [TAG_WIDTH-1:0] held_acc_tag;
  logic                 held_acc_nan;
  logic signed [9:0]    held_acc_subnormal_shift;

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      held_acc_tag <= held_partial_tag;
      held_acc_nan <= held_partial_nan;
      held_acc_subnormal_shift <= held_partial_subnormal_shift;
    end
  end

  // Magnitude and bit positions

  // The sum is acc - 2^41. For a negative sum the leading one is found in
  // the one's complement, which is one below the magnitude, and the true
  // position is the larger of that and the trailing zero count.
  logic                       sum_negative;
  logic [MAGNITUDE_WIDTH-1:0] sum_ones;
  logic [5:0]                 sum_leading;
  logic [5:0]                 sum_trailing;

  always_comb begin
    sum_negative = ~acc[ACC_WIDTH-1];
    sum_ones = acc[MAGNITUDE_WIDTH-1:0] ^ {MAGNITUDE_WIDTH{sum_negative}};
    sum_leading = '0;
    for (int bit_index = 0; bit_index < MAGNITUDE_WIDTH; bit_index++) begin
      if (sum_ones[bit_index]) begin
        sum_leading = 6'(bit_index);
      end
    end
    sum_trailing = '0;
    for (int bit_index = MAGNITUDE_WIDTH - 1; bit_index >= 0; bit_index--) begin
      if (acc[bit_index]) begin
        sum_trailing = 6'(bit_index);
      end
    end
  end

  logic                       position_valid;
  logic [MAGNITUDE_WIDTH-1:0] position_magnitude;
  logic                       position_negative;
  logic                       position_zero;
  logic [5:0]                 position_leading;
  logic [5:0]                 position_trailing;

  always_ff @(posedge clk) begin
    if (rst) begin
      position_valid <= 1'b0;
    end else begin
      position_valid <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      position_magnitude <= sum_ones + MAGNITUDE_WIDTH'(sum_negative);
      position_negative <= sum_negative;
      position_zero <= acc[ACC_WIDTH-1] & (acc[MAGNITUDE_WIDTH-1:0] == '0);
      position_leading <= sum_leading;
      position_trailing <= sum_trailing;
    end
  end

  // Exponent and shift

  // The leading one is shifted onto the hidden bit, or less far for a
  // subnormal result, whose shift is 146 - sa - sb.
  logic [5:0]        top_bit;
  logic              normal;
  logic [6:0]        right_shift;
  logic signed [9:0] exponent;
  logic              sticky;

  always_comb begin
    top_bit = (position_leading > position_trailing) ? position_leading : position_trailing;
    normal = signed'({4'b0, top_bit}) >= held_acc_subnormal_shift;
    if (normal) begin
      right_shift = 7'(top_bit);
    end else if (held_acc_subnormal_shift > 10'sd65) begin
      right_shift = 7'd65;
    end else begin
      right_shift = held_acc_subnormal_shift[6:0];
    end
    if (normal & ~position_zero) begin
      exponent = signed'({4'b0, top_bit}) - held_acc_subnormal_shift + 10'sd1;
    end else begin
      exponent = '0;
    end
    sticky = 7'(position_trailing) + 7'd25 <= right_shift;
  end

  logic                       align_valid;
  logic [MAGNITUDE_WIDTH-1:0] align_magnitude;
  logic [6:0]                 align_shift;
  logic [7:0]                 align_exponent;
  logic                       align_huge;
  logic                       align_sticky;
  logic                       align_negative;

  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= position_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (position_valid) begin
      align_magnitude <= position_magnitude;
      align_shift <= right_shift;
      align_exponent <= exponent[7:0];
      align_huge <= exponent >= 10'sd255;
      align_sticky <= sticky;
      align_negative <= position_negative;
    end
  end

  logic [TAG_WIDTH-1:0] held_align_tag;
  logic                 held_align_nan;

  always_ff @(posedge clk) begin
    if (align_valid) begin
      held_align_tag <= held_acc_tag;
      held_align_nan <= held_acc_nan;
    end
  end

  // Shift into place

  logic [23:0] window;

  always_comb begin
    window = 24'({align_magnitude, 24'b0} >> align_shift);
  end

  logic        round_valid;
  logic [22:0] round_fraction;
  logic        round_bit;
  logic        round_sticky;
  logic [7:0]  round_exponent;
  logic        round_huge;
  logic        round_negative;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (align_valid) begin
      round_fraction <= window[23:1];
      round_bit <= window[0];
      round_sticky <= align_sticky;
      round_exponent <= align_exponent;
      round_huge <= align_huge;
      round_negative <= align_negative;
    end
  end

  // Round and pack

  logic        increment;
  logic [30:0] packed_magnitude;

  always_comb begin
    increment = round_bit & (round_sticky | round_fraction[0]);
    packed_magnitude = {round_exponent, round_fraction} + 31'(increment);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      if (round_huge) begin
        out_result <= {round_negative, 8'hFF, 23'b0};
      end else begin
        out_result <= {round_negative, packed_magnitude};
      end
      out_overflow <= round_huge | (packed_magnitude[30:23] == 8'hFF);
    end
  end

  always_comb begin
    out_tag = held_align_tag;
    out_nan = held_align_nan;
  end

  // Assertions are judged only after a whole reset, since registers start at random in simulation
  logic reset_seen;

  attn_reset_seen u_reset_seen (
    .clk        (clk),
    .rst        (rst),
    .reset_seen (reset_seen)
  );

  // Input protocol

  assert property (@(posedge clk) disable iff (!reset_seen)
    ~rst & in_valid & in_last |=> rst | ~(in_valid & in_last));

  assert property (@(posedge clk) disable iff (!reset_seen)
    ~rst & in_valid & ~in_last |=> rst | (in_valid & ~in_first));

endmodule
