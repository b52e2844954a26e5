// One exp2 pipe. A rounded FP32 subtract gives x = a + b, which is never
// positive, and p = 2^x is then taken to BF16 from a 32-entry table and a
// first-degree interpolation. x is floored to a multiple of 2^-10 and clamped
// at -128, and results below 2^-126 are flushed to zero.
module attn_exp2 #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic [31:0]           in_a,
  input  logic [31:0]           in_b,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  output logic                  out_valid,
  output logic [15:0]           out_p,
  output logic [TAG_WIDTH-1:0]  out_tag
);

  // Table of 2^(k/32) * 32768 less its leading one, with the step to the next entry
  function automatic logic [25:0] table_entry(input logic [4:0] index);
    case (index)
      5'd0: return {15'd0, 11'd718};
      5'd1: return {15'd718, 11'd733};
      5'd2: return {15'd1451, 11'd749};
      5'd3: return {15'd2200, 11'd766};
      5'd4: return {15'd2966, 11'd782};
      5'd5: return {15'd3748, 11'd800};
      5'd6: return {15'd4548, 11'd817};
      5'd7: return {15'd5365, 11'd835};
      5'd8: return {15'd6200, 11'd853};
      5'd9: return {15'd7053, 11'd872};
      5'd10: return {15'd7925, 11'd891};
      5'd11: return {15'd8816, 11'd911};
      5'd12: return {15'd9727, 11'd930};
      5'd13: return {15'd10657, 11'd951};
      5'd14: return {15'd11608, 11'd972};
      5'd15: return {15'd12580, 11'd993};
      5'd16: return {15'd13573, 11'd1015};
      5'd17: return {15'd14588, 11'd1037};
      5'd18: return {15'd15625, 11'd1059};
      5'd19: return {15'd16684, 11'd1083};
      5'd20: return {15'd17767, 11'd1107};
      5'd21: return {15'd18874, 11'd1131};
      5'd22: return {15'd20005, 11'd1155};
      5'd23: return {15'd21160, 11'd1181};
      5'd24: return {15'd22341, 11'd1207};
      5'd25: return {15'd23548, 11'd1233};
      5'd26: return {15'd24781, 11'd1260};
      5'd27: return {15'd26041, 11'd1288};
      5'd28: return {15'd27329, 11'd1316};
      5'd29: return {15'd28645, 11'd1344};
      5'd30: return {15'd29989, 11'd1375};
      5'd31: return {15'd31364, 11'd1404};
      default: return '0;
    endcase
  endfunction

  logic                  difference_valid;
  logic [31:0]           difference;
  logic [TAG_WIDTH-1:0]  difference_tag;
  logic [7:0]            difference_exponent;
  logic [23:0]           significand;
  logic [4:0]            shift;

  logic                  align_valid;
  logic [16:0]           whole;
  logic                  inexact;
  logic [TAG_WIDTH-1:0]  align_tag;

  logic                  fixed_valid;
  logic [17:0]           fixed;
  logic [TAG_WIDTH-1:0]  fixed_tag;

  logic                  lookup_valid;
  logic [14:0]           base;
  logic [10:0]           slope;
  logic [4:0]            position;
  logic [7:0]            lookup_biased;
  logic                  lookup_flush;
  logic [TAG_WIDTH-1:0]  lookup_tag;

  logic                  interpolate_valid;
  logic [14:0]           interpolated;
  logic [7:0]            interpolate_biased;
  logic                  interpolate_flush;
  logic [TAG_WIDTH-1:0]  interpolate_tag;

  logic                  round_up;
  logic [8:0]            rounded;

  // Subtract
  attn_fp32_add #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_subtract (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_a(in_a),
    .in_b(in_b),
    .in_tag(in_tag),
    .out_valid(difference_valid),
    .out_sum(difference),
    .out_overflow(),
    .out_tag(difference_tag)
  );

  // Align |x| * 1024 to an integer and a sticky bit
  // The special cases are folded into the two fields so that the next stage
  // only negates. NaN and infinities take the clamp, so a NaN row gives p = 0.
  assign difference_exponent = difference[30:23];
  assign significand = {1'b1, difference[22:0]};
  assign shift = 5'(8'd140 - difference_exponent);

  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (difference_valid) begin
      if (difference_exponent >= 8'd134) begin
        whole <= 17'h1_FFFF;
        inexact <= 1'b1;
      end else if (difference_exponent <= 8'd116) begin
        whole <= '0;
        inexact <= difference[30:0] != '0;
      end else begin
        whole <= 17'(significand >> shift);
        inexact <= |(significand & ((24'd1 << shift) - 24'd1));
      end
      align_tag <= difference_tag;
    end
  end

  // Fixed point, floor(x * 1024) as an 18-bit two's complement value
  always_ff @(posedge clk) begin
    if (rst) begin
      fixed_valid <= 1'b0;
    end else begin
      fixed_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (align_valid) begin
      fixed <= ~{1'b0, whole} + 18'(!inexact);
      fixed_tag <= align_tag;
    end
  end

  // Table
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= fixed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fixed_valid) begin
      {base, slope} <= table_entry(fixed[9:5]);
      position <= fixed[4:0];
      lookup_biased <= fixed[17:10] + 8'd127;
      lookup_flush <= fixed[17] && fixed[16:10] <= 7'h01;
      lookup_tag <= fixed_tag;
    end
  end

  // Interpolation, written as one sum so that it maps to one adder tree
  always_ff @(posedge clk) begin
    if (rst) begin
      interpolate_valid <= 1'b0;
    end else begin
      interpolate_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      interpolated <= 15'(({base, 5'd0} + 20'(slope) * 20'(position) + 20'd16) >> 5);
      interpolate_biased <= lookup_biased;
      interpolate_flush <= lookup_flush;
      interpolate_tag <= lookup_tag;
    end
  end

  // Round to BF16
  // The interpolated value lies in [1, 2), so its leading one is not stored.
  assign round_up = interpolated[7] && (|interpolated[6:0] || interpolated[8]);
  assign rounded = {2'b01, interpolated[14:8]} + 9'(round_up);
  assign out_p[15] = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= interpolate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (interpolate_valid) begin
      if (interpolate_flush) begin
        out_p[14:0] <= '0;
      end else begin
        out_p[14:0] <= {interpolate_biased + 8'(rounded[8]), rounded[6:0]};
      end
      out_tag <= interpolate_tag;
    end
  end

endmodule
