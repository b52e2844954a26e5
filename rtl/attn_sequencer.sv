// Block sequencer. Each loaded block goes to the tile chain as its key beats, a gap of
// exactly GAP_CYCLES and its value beats, one SRAM half read per beat (every second beat
// for LANES = 8). A group's query set goes out on the side channel while the previous
// group's last block is in its gap and value phase. The sequencer also keeps the slot and
// query-set state of the buffers, reserves the results buffer for a group's last block and
// drives the enable of the tile root clock gates.
module attn_sequencer
  import attn_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_sync_n,
  input  logic                 reset,
  input  logic                 enable,

  // blocks from the load port
  input  logic                 block_commit,
  input  logic [1:0]           block_slot,
  input  logic                 block_first,
  input  logic                 block_last,
  input  logic                 block_query_set,
  output logic [3:0]           slot_full,
  output logic [1:0]           query_set_full,
  output logic [1:0]           buffer_busy,
  output logic                 query_busy,

  // key/value buffer reads, buffer A on bit 0 and B on bit 1
  output logic [1:0]           kv_read_enable,
  output logic                 kv_read_half,
  output logic [7:0]           kv_read_row,
  output logic [1:0]           scale_read_enable,
  output logic [5:0]           scale_read_address,
  input  logic [127:0]         a_read_low,
  input  logic [127:0]         a_read_high,
  input  logic [127:0]         b_read_low,
  input  logic [127:0]         b_read_high,
  input  logic [31:0]          a_scale_read,
  input  logic [31:0]          b_scale_read,

  // query staging reads
  output logic                 query_read_enable,
  output logic [7:0]           query_read_address,
  input  logic [31:0]          query_read_data,
  output logic                 query_scale_set,
  output logic [2:0]           query_scale_row,
  input  logic [15:0]          query_scale_data,

  // stream into tile 0
  output logic                 stream_valid,
  output logic                 stream_kind,
  output logic                 stream_first,
  output logic                 stream_last,
  output logic [7:0]           stream_scale,
  output logic [8*LANES-1:0]   stream_data,
  output logic                 stream_qvalid,
  output logic [2:0]           stream_qrow,
  output logic [31:0]          stream_qdata,

  // results buffer and drain
  output logic                 drain_start,
  input  logic                 drain_busy,
  input  logic                 results_release,

  output logic                 gate_enable,
  output logic                 busy
);

  localparam int BEAT_BITS = $clog2(KEY_BEATS);
  localparam int CHUNK_BITS = $clog2(BLOCK_BEATS);
  localparam int GATE_HOLD = 32;

  typedef enum logic [1:0] {
    IDLE,
    KEY,
    GAP,
    VALUE
  } phase_t;

  // block phase and beat
  phase_t               phase;
  logic [BEAT_BITS-1:0] beat;
  logic [1:0]           slot;
  logic                 current_first;
  logic                 current_last;
  logic                 streaming;
  logic                 last_key;
  logic                 last_value;
  logic                 gap_end;

  assign streaming = phase == KEY || phase == VALUE;
  assign last_key = phase == KEY && beat == BEAT_BITS'(KEY_BEATS - 1);
  assign last_value = phase == VALUE && beat == BEAT_BITS'(VALUE_BEATS - 1);
  assign gap_end = phase == GAP && beat == BEAT_BITS'(GAP_CYCLES - 1);

  // A beat is one chunk of a 256-bit buffer row. For LANES = 8 one 128-bit read serves
  // two beats, the second from a hold register.
  logic [5:0]            row;
  logic [CHUNK_BITS-1:0] chunk;
  logic                  half;
  logic                  kv_read;
  logic                  scale_read;

  assign row = beat[BEAT_BITS-1:CHUNK_BITS];
  assign chunk = beat[CHUNK_BITS-1:0];
  assign half = chunk[CHUNK_BITS-1];
  assign kv_read = streaming && (CHUNK_BITS == 1 || !chunk[0]);
  assign scale_read = streaming && row[1:0] == 2'd0 && chunk == '0;

  // slot state
  logic [3:0] slot_first;
  logic [3:0] slot_last;
  logic [1:0] next_slot;
  logic       may_start;
  logic       start;
  logic       set_ready;
  logic       reserved;

  assign next_slot = last_value ? slot + 2'd1 : slot;
  assign may_start = phase == IDLE || last_value;
  assign start = may_start
              && slot_full[next_slot]
              && (!slot_first[next_slot] || set_ready)
              && (!slot_last[next_slot] || !reserved);

  for (genvar index = 0; index < 4; index++) begin : g_slot
    always_ff @(posedge clk) begin
      if (reset)
        slot_full[index] <= 1'b0;
      else if (block_commit && block_slot == index)
        slot_full[index] <= 1'b1;
      else if (last_value && slot == index)
        slot_full[index] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (block_commit && block_slot == index) begin
        slot_first[index] <= block_first;
        slot_last[index] <= block_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      beat <= '0;
      slot <= 2'd0;
      current_first <= 1'b0;
      current_last <= 1'b0;
    end else begin
      slot <= next_slot;
      if (start) begin
        current_first <= slot_first[next_slot];
        current_last <= slot_last[next_slot];
      end
      case (phase)
        IDLE:
          if (start) begin
            phase <= KEY;
            beat <= '0;
          end
        KEY: begin
          beat <= beat + 1'b1;
          if (last_key) begin
            phase <= GAP;
            beat <= '0;
          end
        end
        GAP: begin
          beat <= beat + 1'b1;
          if (gap_end) begin
            phase <= VALUE;
            beat <= '0;
          end
        end
        default: begin
          beat <= beat + 1'b1;
          if (last_value) begin
            phase <= start ? KEY : IDLE;
            beat <= '0;
          end
        end
      endcase
    end
  end

  // query side channel
  logic       sending;
  logic [2:0] send_row;
  logic [4:0] send_word;
  logic       send_set;
  logic       send_start;
  logic       send_done;
  logic       query_lock;
  logic       unlock;

  // Tiles keep the running group's query until its last block has passed the key phase.
  // A first block that arrives while the lock is still held belongs to a group that
  // followed a dropped one, so the lock is released for it.
  assign unlock = (phase == GAP && current_last && beat == BEAT_BITS'(1))
               || (query_lock && !sending && !set_ready && phase == IDLE
                   && slot_full[slot] && slot_first[slot]);

  // ENABLE is sampled here, once for each group
  assign send_start = !sending && !query_lock && query_set_full[send_set] && enable;
  assign send_done = sending && send_row == 3'd7 && send_word == 5'd16;

  always_ff @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      send_row <= 3'd0;
      send_word <= 5'd0;
      send_set <= 1'b0;
      query_lock <= 1'b0;
      set_ready <= 1'b0;
      query_set_full <= 2'b00;
    end else begin
      if (send_start) begin
        sending <= 1'b1;
        query_lock <= 1'b1;
      end else if (unlock) begin
        query_lock <= 1'b0;
      end

      if (sending) begin
        send_word <= send_word == 5'd16 ? 5'd0 : send_word + 5'd1;
        if (send_word == 5'd16)
          send_row <= send_row + 3'd1;
      end

      if (send_done) begin
        sending <= 1'b0;
        send_set <= !send_set;
        set_ready <= 1'b1;
      end else if (start && slot_first[next_slot]) begin
        set_ready <= 1'b0;
      end

      if (block_commit && block_first && !block_query_set)
        query_set_full[0] <= 1'b1;
      else if (send_done && !send_set)
        query_set_full[0] <= 1'b0;

      if (block_commit && block_first && block_query_set)
        query_set_full[1] <= 1'b1;
      else if (send_done && send_set)
        query_set_full[1] <= 1'b0;
    end
  end

  // results buffer reservation
  always_ff @(posedge clk) begin
    if (reset)
      reserved <= 1'b0;
    else if (start && slot_last[next_slot])
      reserved <= 1'b1;
    else if (results_release)
      reserved <= 1'b0;
  end

  assign drain_start = last_value && current_last;

  // buffer reads
  assign kv_read_enable = {kv_read && slot[0], kv_read && !slot[0]};
  assign kv_read_half = half;
  assign kv_read_row = {slot[1], phase == VALUE, row};
  assign scale_read_enable = {scale_read && slot[0], scale_read && !slot[0]};
  assign scale_read_address = {slot[1], phase == VALUE, row[5:2]};
  // The load port keeps off a buffer for the whole key and value phases of the block
  // being streamed from it, and off the query staging while a set is sent. Both come
  // straight from flops, since the load port's write decision has only the half cycle
  // before the SRAM flops.
  logic streaming_next;

  assign streaming_next = (phase == IDLE && start)
                       || (phase == KEY && !last_key)
                       || gap_end
                       || (phase == VALUE && (!last_value || start));

  always_ff @(posedge clk) begin
    if (reset)
      buffer_busy <= 2'b00;
    else
      buffer_busy <= {streaming_next && next_slot[0], streaming_next && !next_slot[0]};
  end

  assign query_read_enable = sending && send_word != 5'd16;
  assign query_read_address = {send_set, send_row, send_word[3:0]};
  assign query_busy = sending;

  // read stage, aligned with the SRAM access
  logic       read_valid;
  logic       read_kind;
  logic       read_first;
  logic       read_last;
  logic       read_buffer;
  logic       read_half;
  logic       read_scale_fresh;
  logic [1:0] read_byte;
  logic       read_qvalid;
  logic       read_qscale;
  logic [2:0] read_qrow;
  logic       read_qset;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_qvalid <= 1'b0;
    end else begin
      read_valid <= streaming;
      read_qvalid <= sending;
    end
  end

  always_ff @(posedge clk) begin
    if (streaming) begin
      read_kind <= phase == VALUE;
      read_first <= current_first && phase == KEY;
      read_last <= current_last && phase == VALUE;
      read_buffer <= slot[0];
      read_half <= half;
      read_scale_fresh <= scale_read;
      read_byte <= row[1:0];
    end
    if (sending) begin
      read_qscale <= send_word == 5'd16;
      read_qrow <= send_row;
      read_qset <= send_set;
    end
  end

  assign query_scale_set = read_qset;
  assign query_scale_row = read_qrow;

  // stream registers
  logic [127:0] half_data;
  logic [31:0]  scale_hold;
  logic [31:0]  scale_word;

  assign half_data = read_buffer ? (read_half ? b_read_high : b_read_low)
                                 : (read_half ? a_read_high : a_read_low);
  assign scale_word = read_scale_fresh ? (read_buffer ? b_scale_read : a_scale_read) : scale_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_valid <= 1'b0;
      stream_kind <= 1'b0;
      stream_first <= 1'b0;
      stream_last <= 1'b0;
      stream_qvalid <= 1'b0;
    end else begin
      stream_valid <= read_valid;
      stream_qvalid <= read_qvalid;
      if (read_valid) begin
        stream_kind <= read_kind;
        stream_first <= read_first;
        stream_last <= read_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_scale_fresh)
      scale_hold <= scale_word;
    if (read_valid)
      stream_scale <= scale_word[8*read_byte +: 8];
    if (read_qvalid) begin
      stream_qrow <= read_qrow;
      stream_qdata <= read_qscale ? {16'h0000, query_scale_data} : query_read_data;
    end
  end

  if (LANES == 16) begin : g_full_half
    always_ff @(posedge clk) begin
      if (read_valid)
        stream_data <= half_data;
    end
  end else begin : g_split_half
    logic                   read_fresh;
    logic [128-8*LANES-1:0] data_hold;

    always_ff @(posedge clk) begin
      if (streaming)
        read_fresh <= kv_read;
      if (read_fresh)
        data_hold <= half_data[127:8*LANES];
      if (read_valid)
        stream_data <= read_fresh ? half_data[8*LANES-1:0] : data_hold[8*LANES-1:0];
    end
  end

  // tile root clock gates
  // The gates stay open through a reset and for GATE_HOLD cycles after the last beat,
  // drain word or reset, which covers the chain delay and the tiles' own pipelines.
  logic       active;
  logic [5:0] hold;

  assign active = phase != IDLE || sending || drain_busy;

  always_ff @(posedge clk) begin
    if (reset || active)
      hold <= 6'(GATE_HOLD - 1);
    else if (hold != 6'd0)
      hold <= hold - 6'd1;
  end

  always_ff @(posedge clk) begin
    gate_enable <= !reset_sync_n || reset || active || hold != 6'd0;
  end

  assign busy = phase != IDLE || sending || set_ready || reserved || slot_full != 4'b0000
             || query_set_full != 2'b00;

endmodule
