// Attention tile with one resident query row. Every key on the stream is
// scored against the row, the block's scores go through a running softmax,
// and the dot unit then multiplies the requantized probabilities by V into
// 64 FP32 accumulator words. At the end of a group the words are divided by
// the running sum and inserted into the tile's lane of the drain bus.
module attn_tile
  import attn_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic [2:0]          tile_id,
  input  logic                stream_in_valid,
  input  logic                stream_in_kind,
  input  logic                stream_in_first,
  input  logic                stream_in_last,
  input  logic [7:0]          stream_in_scale,
  input  logic [8*LANES-1:0]  stream_in_data,
  input  logic                stream_in_qvalid,
  input  logic [2:0]          stream_in_qrow,
  input  logic [31:0]         stream_in_qdata,
  output logic                stream_out_valid,
  output logic                stream_out_kind,
  output logic                stream_out_first,
  output logic                stream_out_last,
  output logic [7:0]          stream_out_scale,
  output logic [8*LANES-1:0]  stream_out_data,
  output logic                stream_out_qvalid,
  output logic [2:0]          stream_out_qrow,
  output logic [31:0]         stream_out_qdata,
  input  logic                drain_in_valid,
  input  logic [127:0]        drain_in_data,
  output logic                drain_out_valid,
  output logic [127:0]        drain_out_data,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  localparam int COUNT_WIDTH = $clog2(KEY_BEATS);

  logic                      rst;

  logic [8*HEAD_DIM-1:0]     query;
  logic [15:0]               query_scales;

  logic                      arrival_value;
  logic [COUNT_WIDTH-1:0]    arrival_count;
  logic                      next_block_first;
  logic                      next_parity;
  logic                      block_start;
  logic                      drain_start;
  logic                      drain_parity;
  logic [1:0]                nan_flags;

  logic [8*LANES-1:0]        operand;
  logic [7:0]                operand_scale;
  logic                      operand_first;
  logic                      operand_last;
  logic                      operand_value;
  logic                      operand_half;
  logic                      operand_block_first;
  logic                      operand_parity;

  logic                      dot_valid;
  logic [31:0]               dot_result;
  logic                      dot_nan;
  logic                      dot_overflow;
  logic [3:0]                dot_tag;
  logic                      dot_value;

  logic                      score_overflow_valid;
  logic                      score_overflow_parity;
  logic [3:0]                read_index;
  logic [31:0]               read_even;
  logic [31:0]               read_odd;
  logic                      scores_done;
  logic [31:0]               running_max;
  logic [31:0]               block_max;
  logic [31:0]               previous_max;
  logic                      done_block_first;
  logic                      done_parity;

  logic [8*BLOCK_KEYS-1:0]   probabilities;
  logic [7:0]                probability_scale;
  logic [15:0]               rescale;
  logic                      sum_valid;
  logic [31:0]               block_sum;
  logic                      sum_block_first;
  logic                      sum_parity;
  logic                      probabilities_ready;

  logic                      update_read;
  logic                      write_valid;
  logic [31:0]               write_data;
  logic [31:0]               running_sum;
  logic                      update_overflow_valid;
  logic                      update_overflow_parity;
  logic [31:0]               read_data;

  logic                      drain_read;
  logic                      dividend_valid;
  logic                      quotient_valid;
  logic [15:0]               quotient;

  // Reset, registered on entry
  always_ff @(posedge clk_core) begin
    rst <= !rst_n;
  end

  // Stream feedthrough
  attn_stream_register u_stream (
    .clk(clk_core),
    .rst(rst),
    .in_valid(stream_in_valid),
    .in_kind(stream_in_kind),
    .in_first(stream_in_first),
    .in_last(stream_in_last),
    .in_scale(stream_in_scale),
    .in_data(stream_in_data),
    .in_qvalid(stream_in_qvalid),
    .in_qrow(stream_in_qrow),
    .in_qdata(stream_in_qdata),
    .out_valid(stream_out_valid),
    .out_kind(stream_out_kind),
    .out_first(stream_out_first),
    .out_last(stream_out_last),
    .out_scale(stream_out_scale),
    .out_data(stream_out_data),
    .out_qvalid(stream_out_qvalid),
    .out_qrow(stream_out_qrow),
    .out_qdata(stream_out_qdata)
  );

  // Query row
  attn_q_store u_query (
    .clk(clk_core),
    .rst(rst),
    .tile_id(tile_id),
    .word_valid(stream_out_qvalid),
    .word_row(stream_out_qrow),
    .word_data(stream_out_qdata),
    .query(query),
    .query_scales(query_scales)
  );

  // Control
  attn_tile_control #(
    .EVENTS(3)
  ) u_control (
    .clk(clk_core),
    .rst(rst),
    .arrival_valid(stream_in_valid),
    .beat_valid(stream_out_valid),
    .beat_kind(stream_out_kind),
    .beat_first(stream_out_first),
    .beat_last(stream_out_last),
    .arrival_value(arrival_value),
    .arrival_count(arrival_count),
    .next_block_first(next_block_first),
    .next_parity(next_parity),
    .block_start(block_start),
    .drain_start(drain_start),
    .drain_parity(drain_parity),
    .event_valid({update_overflow_valid, score_overflow_valid, dot_valid && (dot_nan || dot_overflow)}),
    .event_parity({update_overflow_parity, score_overflow_parity, dot_tag[0]}),
    .nan_flags(nan_flags)
  );

  // Dot unit operands
  attn_operand_select u_operand (
    .clk(clk_core),
    .capture(stream_in_valid),
    .arrival_value(arrival_value),
    .arrival_count(arrival_count),
    .next_block_first(next_block_first),
    .next_parity(next_parity),
    .query(query),
    .query_scales(query_scales),
    .probabilities(probabilities),
    .probability_scale(probability_scale),
    .operand(operand),
    .operand_scale(operand_scale),
    .operand_first(operand_first),
    .operand_last(operand_last),
    .operand_value(operand_value),
    .operand_half(operand_half),
    .operand_block_first(operand_block_first),
    .operand_parity(operand_parity)
  );

  attn_dot_unit #(
    .TAG_WIDTH(4)
  ) u_dot (
    .clk(clk_core),
    .rst(rst),
    .in_valid(stream_out_valid),
    .in_first(operand_first),
    .in_last(operand_last),
    .in_a(operand),
    .in_b(stream_out_data),
    .in_scale_a(operand_scale),
    .in_scale_b(stream_out_scale),
    .in_tag({operand_value, operand_half, operand_block_first, operand_parity}),
    .out_valid(dot_valid),
    .out_result(dot_result),
    .out_nan(dot_nan),
    .out_overflow(dot_overflow),
    .out_tag(dot_tag)
  );

  assign dot_value = dot_tag[3];

  // Scores
  attn_score_path u_score (
    .clk(clk_core),
    .rst(rst),
    .result_valid(dot_valid && !dot_value),
    .result_half(dot_tag[2]),
    .result(dot_result),
    .result_block_first(dot_tag[1]),
    .result_parity(dot_tag[0]),
    .overflow_valid(score_overflow_valid),
    .overflow_parity(score_overflow_parity),
    .read_index(read_index),
    .read_even(read_even),
    .read_odd(read_odd),
    .scores_done(scores_done),
    .running_max(running_max),
    .block_max(block_max),
    .previous_max(previous_max),
    .done_block_first(done_block_first),
    .done_parity(done_parity)
  );

  // Softmax
  attn_softmax u_softmax (
    .clk(clk_core),
    .rst(rst),
    .scores_done(scores_done),
    .running_max(running_max),
    .block_max(block_max),
    .previous_max(previous_max),
    .done_block_first(done_block_first),
    .done_parity(done_parity),
    .read_index(read_index),
    .read_even(read_even),
    .read_odd(read_odd),
    .block_start(block_start),
    .probabilities(probabilities),
    .probability_scale(probability_scale),
    .rescale(rescale),
    .sum_valid(sum_valid),
    .block_sum(block_sum),
    .sum_block_first(sum_block_first),
    .sum_parity(sum_parity),
    .probabilities_ready(probabilities_ready)
  );

  // Accumulate
  attn_update u_update (
    .clk(clk_core),
    .rst(rst),
    .row_issue(stream_out_valid && operand_value && operand_last && !operand_block_first),
    .row_valid(dot_valid && dot_value),
    .row_result(dot_result),
    .row_block_first(dot_tag[1]),
    .row_parity(dot_tag[0]),
    .read_strobe(update_read),
    .read_data(read_data),
    .write_valid(write_valid),
    .write_data(write_data),
    .sum_valid(sum_valid),
    .block_sum(block_sum),
    .sum_block_first(sum_block_first),
    .sum_parity(sum_parity),
    .rescale(rescale),
    .running_sum(running_sum),
    .overflow_valid(update_overflow_valid),
    .overflow_parity(update_overflow_parity)
  );

  attn_accumulator u_accumulator (
    .clk(clk_core),
    .rst(rst),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_data(write_data),
    .read_strobe(update_read || drain_read),
    .read_data(read_data)
  );

  // Drain
  attn_drain_control u_drain_control (
    .clk(clk_core),
    .rst(rst),
    .drain_start(drain_start),
    .read_strobe(drain_read),
    .dividend_valid(dividend_valid)
  );

  attn_divider u_divider (
    .clk(clk_core),
    .rst(rst),
    .divisor_load(drain_start),
    .divisor(running_sum),
    .in_valid(dividend_valid),
    .dividend(read_data),
    .nan_row(nan_flags[drain_parity]),
    .out_valid(quotient_valid),
    .quotient(quotient)
  );

  attn_drain_register u_drain (
    .clk(clk_core),
    .rst(rst),
    .tile_id(tile_id),
    .in_valid(drain_in_valid),
    .in_data(drain_in_data),
    .insert_valid(quotient_valid),
    .insert_word(quotient),
    .out_valid(drain_out_valid),
    .out_data(drain_out_data)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Feedthrough takes exactly one cycle
  logic [127:0] own_lane;

  assign own_lane = 128'hFFFF << (16 * tile_id);

  // Assertions are judged only after a whole reset, since registers start at random in simulation
  logic reset_seen;

  attn_reset_seen u_reset_seen (
    .clk        (clk_core),
    .rst        (rst),
    .reset_seen (reset_seen)
  );

  stream_valid_one_cycle: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen) !$past(rst) |-> stream_out_valid == $past(stream_in_valid) && stream_out_qvalid == $past(stream_in_qvalid));
  stream_beat_one_cycle: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen) stream_out_valid |-> {stream_out_kind, stream_out_first, stream_out_last, stream_out_scale, stream_out_data} == $past({stream_in_kind, stream_in_first, stream_in_last, stream_in_scale, stream_in_data}));
  stream_query_one_cycle: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen) stream_out_qvalid |-> {stream_out_qrow, stream_out_qdata} == $past({stream_in_qrow, stream_in_qdata}));
  drain_valid_one_cycle: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen) !$past(rst) |-> drain_out_valid == ($past(drain_in_valid) || $past(quotient_valid)));
  drain_lanes_one_cycle: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen) drain_out_valid |-> ((drain_out_data ^ $past(drain_in_data)) & ~($past(quotient_valid) ? own_lane : '0)) == '0);
  drain_own_lane: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen) $past(quotient_valid) |-> (drain_out_data & own_lane) == (128'($past(quotient)) << (16 * tile_id)));

  // Probabilities are complete before the operand register takes the first value chunk
  probabilities_ready_for_values: assert property (@(posedge clk_core) disable iff (rst !== 1'b0 || !reset_seen) stream_out_valid && operand_value |-> $past(probabilities_ready));

endmodule
