// Beat counting, group parity and the NaN flags of the tile
module attn_tile_control
  import attn_pkg::*;
#(
  parameter int EVENTS = 3
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          arrival_valid,
  input  logic                          beat_valid,
  input  logic                          beat_kind,
  input  logic                          beat_first,
  input  logic                          beat_last,
  output logic                          arrival_value,
  output logic [$clog2(KEY_BEATS)-1:0]  arrival_count,
  output logic                          next_block_first,
  output logic                          next_parity,
  output logic                          block_start,
  output logic                          drain_start,
  output logic                          drain_parity,
  input  logic [EVENTS-1:0]             event_valid,
  input  logic [EVENTS-1:0]             event_parity,
  output logic [1:0]                    nan_flags
);

  localparam int COUNT_WIDTH = $clog2(KEY_BEATS);

  logic                    phase_value;
  logic [COUNT_WIDTH-1:0]  count;
  logic                    arrival_end;
  logic                    group_start;
  logic                    group_end;
  logic                    parity;
  logic                    block_first;

  // Beat position
  // The position of the beat at the input port is counted on its own, so
  // the operand register is selected from flops and loaded on the same edge
  // as the stream register. The position then moves along with the beat.
  assign arrival_end = arrival_value ? arrival_count == COUNT_WIDTH'(VALUE_BEATS - 1) : arrival_count == COUNT_WIDTH'(KEY_BEATS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_value <= 1'b0;
      arrival_count <= '0;
      phase_value <= 1'b0;
      count <= '0;
    end else if (arrival_valid) begin
      arrival_value <= arrival_end ? !arrival_value : arrival_value;
      arrival_count <= arrival_end ? '0 : arrival_count + 1'b1;
      phase_value <= arrival_value;
      count <= arrival_count;
    end
  end

  // Block and group starts
  assign block_start = beat_valid && !phase_value && count == '0;
  assign group_start = block_start && beat_first;
  assign group_end = beat_valid && phase_value && count == COUNT_WIDTH'(VALUE_BEATS - 1) && beat_last;
  assign next_parity = parity ^ group_start;
  assign next_block_first = block_start ? beat_first : block_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
      block_first <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      parity <= next_parity;
      block_first <= next_block_first;
      drain_start <= group_end;
    end
  end

  always_ff @(posedge clk) begin
    if (group_end) begin
      drain_parity <= parity;
    end
  end

  // NaN flags by group parity
  // A group's first key beat clears the flag of its parity. Events of the
  // previous group of that parity have all left the pipeline long before.
  for (genvar flag = 0; flag < 2; flag++) begin : g_flag
    logic set;
    logic clear;

    assign set = |(event_valid & (event_parity ^~ {EVENTS{1'(flag)}}));
    assign clear = group_start && next_parity == flag;

    always_ff @(posedge clk) begin
      if (rst) begin
        nan_flags[flag] <= 1'b0;
      end else if (set) begin
        nan_flags[flag] <= 1'b1;
      end else if (clear) begin
        nan_flags[flag] <= 1'b0;
      end
    end
  end

  // Assertions are judged only after a whole reset, since registers start at random in simulation
  logic reset_seen;

  attn_reset_seen u_reset_seen (
    .clk        (clk),
    .rst        (rst),
    .reset_seen (reset_seen)
  );

  // Stream order
  stream_kind_in_order: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) beat_valid |-> beat_kind == phase_value);

endmodule
