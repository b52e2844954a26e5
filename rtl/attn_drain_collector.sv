// Drain collector. Drain beat d carries dim d of all eight rows, one beat every
// DRAIN_STEP cycles. Once beat d+1 of a pair is in, the eight words {row r dim d+1,
// row r dim d} go into the results SRAM at 32r + d/2 on eight consecutive cycles.
// The next even beat arrives while rows 4 to 7 of a pair are still being written, and
// the upper half of even beats therefore alternates between two registers.
module attn_drain_collector (
  input  logic         clk,
  input  logic         reset,

  input  logic         drain_start,
  input  logic         drain_valid,
  input  logic [127:0] drain_data,

  output logic         write_enable,
  output logic [7:0]   write_address,
  output logic [31:0]  write_data,
  output logic         results_ready,
  output logic         busy
);

  logic [5:0]   beat;
  logic         pending;
  logic         writing;
  logic [2:0]   row;
  logic [4:0]   pair;
  logic [63:0]  even_low;
  logic [63:0]  even_high0;
  logic [63:0]  even_high1;
  logic [127:0] odd;
  logic [15:0]  even_word;

  // beat capture
  always_ff @(posedge clk) begin
    if (drain_valid && !beat[0]) begin
      even_low <= drain_data[63:0];
      if (beat[1])
        even_high1 <= drain_data[127:64];
      else
        even_high0 <= drain_data[127:64];
    end
    if (drain_valid && beat[0])
      odd <= drain_data;
  end

  // word writes
  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= 6'd0;
      pending <= 1'b0;
      writing <= 1'b0;
      row <= 3'd0;
      pair <= 5'd0;
    end else begin
      if (drain_valid)
        beat <= beat + 6'd1;

      if (drain_valid && beat[0]) begin
        writing <= 1'b1;
        row <= 3'd0;
        pair <= beat[5:1];
      end else if (writing) begin
        row <= row + 3'd1;
        if (row == 3'd7)
          writing <= 1'b0;
      end

      if (drain_start)
        pending <= 1'b1;
      else if (results_ready)
        pending <= 1'b0;
    end
  end

  always_comb begin
    if (!row[2])
      even_word = even_low[16*row[1:0] +: 16];
    else if (pair[0])
      even_word = even_high1[16*row[1:0] +: 16];
    else
      even_word = even_high0[16*row[1:0] +: 16];
  end

  assign write_enable = writing;
  assign write_address = {row, pair};
  assign write_data = {odd[16*row +: 16], even_word};
  assign results_ready = writing && row == 3'd7 && pair == 5'd31;
  assign busy = pending || beat != 6'd0 || writing;

endmodule
