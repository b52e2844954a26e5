// Resident query row, written from the side channel
module attn_q_store
  import attn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [2:0]             tile_id,
  input  logic                   word_valid,
  input  logic [2:0]             word_row,
  input  logic [31:0]            word_data,
  output logic [8*HEAD_DIM-1:0]  query,
  output logic [15:0]            query_scales
);

  localparam int ELEMENT_WORDS = HEAD_DIM / 4;

  logic       take;
  logic [4:0] word_count;

  assign take = word_valid && word_row == tile_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= '0;
    end else if (take) begin
      word_count <= (word_count == 5'(ELEMENT_WORDS)) ? '0 : word_count + 5'd1;
    end
  end

  // Element words
  for (genvar word = 0; word < ELEMENT_WORDS; word++) begin : g_word
    always_ff @(posedge clk) begin
      if (take && word_count == word) begin
        query[32*word +: 32] <= word_data;
      end
    end
  end

  // Scale word
  always_ff @(posedge clk) begin
    if (take && word_count == 5'(ELEMENT_WORDS)) begin
      query_scales <= word_data[15:0];
    end
  end

endmodule
