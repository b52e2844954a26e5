// BF16 probability to E4M3 under a shared E8M0 scale, round to nearest even, saturating
module attn_requantizer (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [15:0]  probability,
  input  logic [7:0]   scale_code,
  output logic         out_valid,
  output logic [6:0]   element
);

  logic signed [9:0]  biased;
  logic               normal;
  logic [3:0]         drop;

  logic               shift_valid;
  logic               shift_zero;
  logic               shift_normal;
  logic [3:0]         shift_exponent;
  logic [3:0]         shift_drop;
  logic [6:0]         shift_fraction;

  logic [15:0]        significand;
  logic [15:0]        kept;
  logic               round_bit;
  logic               sticky;
  logic [7:0]         truncated;
  logic [7:0]         rounded;

  // E4M3 exponent of p * 2^(127 - code), bias 7
  assign biased = $signed({2'b00, probability[14:7]}) - $signed({2'b00, scale_code}) + 10'sd7;
  assign normal = biased >= 10'sd1;

  // Bits dropped from the significand
  always_comb begin
    if (normal) begin
      drop = 4'd4;
    end else if (biased <= -10'sd4) begin
      drop = 4'd9;
    end else begin
      drop = 4'(10'sd5 - biased);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      shift_valid <= in_valid;
      out_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      shift_zero <= probability[14:7] == '0;
      shift_normal <= normal;
      shift_exponent <= biased[3:0];
      shift_drop <= drop;
      shift_fraction <= probability[6:0];
    end
  end

  // Round and saturate at 448
  assign significand = {9'h001, shift_fraction};
  assign kept = significand >> shift_drop;
  assign round_bit = significand[shift_drop - 4'd1];
  assign sticky = |(significand & ((16'd1 << (shift_drop - 4'd1)) - 16'd1));
  assign truncated = shift_normal ? {1'b0, shift_exponent, kept[2:0]} : {5'b00000, kept[2:0]};
  assign rounded = truncated + 8'(round_bit && (sticky || kept[0]));

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      if (shift_zero) begin
        element <= '0;
      end else if (rounded >= 8'h7F) begin
        element <= 7'h7E;
      end else begin
        element <= rounded[6:0];
      end
    end
  end

endmodule
