// Operand A register of the dot unit, a Q chunk on key beats and a P chunk on value beats
module attn_operand_select
  import attn_pkg::*;
(
  input  logic                          clk,
  input  logic                          capture,
  input  logic                          arrival_value,
  input  logic [$clog2(KEY_BEATS)-1:0]  arrival_count,
  input  logic                          next_block_first,
  input  logic                          next_parity,
  input  logic [8*HEAD_DIM-1:0]         query,
  input  logic [15:0]                   query_scales,
  input  logic [8*BLOCK_KEYS-1:0]       probabilities,
  input  logic [7:0]                    probability_scale,
  output logic [8*LANES-1:0]            operand,
  output logic [7:0]                    operand_scale,
  output logic                          operand_first,
  output logic                          operand_last,
  output logic                          operand_value,
  output logic                          operand_half,
  output logic                          operand_block_first,
  output logic                          operand_parity
);

  localparam int KEY_CHUNKS = HEAD_DIM / LANES;
  localparam int CHUNK_WIDTH = $clog2(KEY_CHUNKS);
  localparam int BEAT_WIDTH = $clog2(BLOCK_BEATS);

  logic [CHUNK_WIDTH-1:0]  chunk;
  logic [BEAT_WIDTH-1:0]   beat;
  logic                    half;
  logic [8*LANES-1:0]      query_chunk;
  logic [8*LANES-1:0]      probability_chunk;
  logic [7:0]              query_scale;

  // A key has two MX blocks of BLOCK_BEATS chunks each, a V row has one
  assign chunk = arrival_count[CHUNK_WIDTH-1:0];
  assign beat = arrival_count[BEAT_WIDTH-1:0];
  assign half = chunk[CHUNK_WIDTH-1];
  assign query_chunk = query[8*LANES*chunk +: 8*LANES];
  assign probability_chunk = probabilities[8*LANES*beat +: 8*LANES];
  assign query_scale = half ? query_scales[15:8] : query_scales[7:0];

  always_ff @(posedge clk) begin
    if (capture) begin
      operand <= arrival_value ? probability_chunk : query_chunk;
      operand_scale <= arrival_value ? probability_scale : query_scale;
      operand_first <= beat == '0;
      operand_last <= &beat;
      operand_value <= arrival_value;
      operand_half <= half;
      operand_block_first <= next_block_first;
      operand_parity <= next_parity;
    end
  end

endmodule
