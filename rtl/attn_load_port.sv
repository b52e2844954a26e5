// AXI4-Stream load port. Beats enter a two-entry skid FIFO, so s_load_tready can come from
// a flop, and are checked against the fixed beat order of a group before they are written
// into the query staging, key/value and scale buffers. Query and scale beats are written as
// eight 32-bit words on eight cycles. After a core reset or an order error every beat is
// accepted and dropped until the next group start.
module attn_load_port (
  input  logic         clk,
  input  logic         reset_sync_n,
  input  logic         reset,

  input  logic         s_load_tvalid,
  output logic         s_load_tready,
  input  logic [255:0] s_load_tdata,
  input  logic [4:0]   s_load_tuser,
  input  logic         s_load_tlast,

  // buffer state
  input  logic [3:0]   slot_full,
  input  logic [1:0]   query_set_full,
  input  logic [1:0]   buffer_busy,
  input  logic         query_busy,

  // key/value and scale writes, buffer A on bit 0 and B on bit 1
  output logic [1:0]   kv_write_enable,
  output logic [7:0]   kv_write_row,
  output logic [255:0] kv_write_data,
  output logic [1:0]   scale_write_enable,
  output logic [5:0]   scale_write_address,
  output logic [31:0]  word_write_data,

  // query writes
  output logic         query_write_enable,
  output logic [7:0]   query_write_address,
  output logic         query_scale_write_enable,
  output logic         query_scale_write_set,

  // a block is complete in its slot
  output logic         block_commit,
  output logic [1:0]   block_slot,
  output logic         block_first,
  output logic         block_last,
  output logic         block_query_set,

  output logic         load_error,
  output logic         busy
);

  // A state's code is the TUSER kind that it expects.
  typedef enum logic [2:0] {
    QUERY = 3'd0,
    QUERY_SCALE = 3'd1,
    KEY = 3'd2,
    KEY_SCALE = 3'd3,
    VALUE = 3'd4,
    VALUE_SCALE = 3'd5,
    DISCARD = 3'd7
  } state_t;

  // skid FIFO
  // An entry is free whenever tready is high. Entries therefore load from the port
  // without waiting for tvalid, and the wide data path sees no input logic.
  logic [261:0] entry0;
  logic [261:0] entry1;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         accept;
  logic         pop;

  assign accept = s_load_tvalid && s_load_tready;

  always_ff @(posedge clk) begin
    if (s_load_tready && !write_pointer)
      entry0 <= {s_load_tlast, s_load_tuser, s_load_tdata};
    if (s_load_tready && write_pointer)
      entry1 <= {s_load_tlast, s_load_tuser, s_load_tdata};
  end

  assign count_next = count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      if (accept)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
    end
  end

  // tready drops on the edge after the synchronized reset asserts, the FIFO one edge later
  always_ff @(posedge clk) begin
    if (!reset_sync_n || reset)
      s_load_tready <= 1'b0;
    else
      s_load_tready <= count_next != 2'd2;
  end

  // head of the FIFO
  // The head's TUSER and TLAST sit in a register of their own to keep the order check
  // off the wide entry select.
  logic [255:0] head_data;
  logic [5:0]   head_control;
  logic         head_valid;
  logic [2:0]   head_kind;
  logic         head_start;
  logic         head_end;
  logic         head_last;
  logic         next_read_pointer;

  assign head_data = read_pointer ? entry1[255:0] : entry0[255:0];
  assign next_read_pointer = read_pointer ^ pop;

  always_ff @(posedge clk) begin
    if (s_load_tready && write_pointer == next_read_pointer)
      head_control <= {s_load_tlast, s_load_tuser};
    else
      head_control <= next_read_pointer ? entry1[261:256] : entry0[261:256];
  end

  assign head_valid = count != 2'd0;
  assign head_kind = head_control[2:0];
  assign head_start = head_control[3];
  assign head_end = head_control[4];
  assign head_last = head_control[5];

  // beat order check
  state_t      state;
  logic [5:0]  index;
  logic [2:0]  word;
  logic        first_block;
  logic [1:0]  slot_pointer;
  logic        set_pointer;
  logic        in_group;
  logic        expect_start;
  logic        block_end;
  logic        group_start;
  logic        in_order;

  // expect_start and block_end mark the first query beat and the last value-scale beat.
  // They are kept as flops to keep the write decision short.
  logic beat_matches;
  logic restarted;

  assign group_start = head_start && head_kind == 3'd0;
  assign beat_matches = head_kind == state
                     && head_start == expect_start
                     && head_last == block_end
                     && (block_end || !head_end);
  // A group start that began a new group is written as its query beat 0, whatever its
  // group-end and TLAST flags, and is not checked again.
  assign in_order = restarted || beat_matches;

  // A group start out of place drops the group it interrupts and begins a new one. While the
  // port waits for a group start, dropped beats are no order error, but a group start with
  // group end or TLAST is.
  logic discarding;
  logic order_error;
  logic restart;
  logic drop;

  assign discarding = state == DISCARD;
  assign order_error = head_valid && (discarding ? group_start && (head_end || head_last) : !in_order);
  assign restart = head_valid && group_start && (discarding || !in_order);
  assign drop = head_valid && !group_start && (discarding || !in_order);

  always_ff @(posedge clk) begin
    if (reset)
      restarted <= 1'b0;
    else if (restart)
      restarted <= 1'b1;
    else if (pop)
      restarted <= 1'b0;
  end

  // writes
  logic kv_state;
  logic scale_state;
  logic wide;
  logic target_ready;
  logic write;
  logic beat_done;

  assign kv_state = state == KEY || state == VALUE;
  assign scale_state = state == KEY_SCALE || state == VALUE_SCALE;
  assign wide = state == QUERY || scale_state;

  always_comb begin
    case (state)
      QUERY:       target_ready = !query_set_full[set_pointer] && !query_busy;
      QUERY_SCALE: target_ready = !query_set_full[set_pointer];
      DISCARD:     target_ready = 1'b0;
      default:     target_ready = !slot_full[slot_pointer] && !buffer_busy[slot_pointer[0]];
    endcase
  end

  assign write = head_valid && !discarding && in_order && target_ready;
  assign beat_done = write && (!wide || word == 3'd7);
  assign pop = beat_done || drop;

  assign kv_write_enable[0] = write && kv_state && !slot_pointer[0];
  assign kv_write_enable[1] = write && kv_state && slot_pointer[0];
  assign kv_write_row = {slot_pointer[1], state == VALUE, index};
  assign kv_write_data = head_data;
  assign scale_write_enable[0] = write && scale_state && !slot_pointer[0];
  assign scale_write_enable[1] = write && scale_state && slot_pointer[0];
  assign scale_write_address = {slot_pointer[1], state == VALUE_SCALE, index[0], word};
  assign word_write_data = read_pointer ? entry1[32*word +: 32] : entry0[32*word +: 32];
  assign query_write_enable = write && state == QUERY;
  assign query_write_address = {set_pointer, index[3:0], word};
  assign query_scale_write_enable = write && state == QUERY_SCALE;
  assign query_scale_write_set = set_pointer;

  // The query set is handed over with its group's first block. A group dropped before
  // that leaves no set behind.
  assign block_commit = beat_done && block_end;
  assign block_slot = slot_pointer;
  assign block_first = first_block;
  assign block_last = head_end;
  assign block_query_set = set_pointer;

  assign load_error = order_error;
  assign busy = in_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= DISCARD;
      index <= 6'd0;
      word <= 3'd0;
      expect_start <= 1'b0;
      block_end <= 1'b0;
      first_block <= 1'b0;
      slot_pointer <= 2'd0;
      set_pointer <= 1'b0;
      in_group <= 1'b0;
    end else if (restart) begin
      state <= QUERY;
      index <= 6'd0;
      word <= 3'd0;
      expect_start <= 1'b1;
      block_end <= 1'b0;
      in_group <= 1'b1;
    end else if (order_error) begin
      state <= DISCARD;
      in_group <= 1'b0;
    end else if (write) begin
      word <= wide ? word + 3'd1 : 3'd0;
      if (beat_done) begin
        index <= index + 6'd1;
        expect_start <= 1'b0;
        block_end <= 1'b0;
        case (state)
          QUERY: begin
            in_group <= 1'b1;
            if (index == 6'd15) begin
              state <= QUERY_SCALE;
              index <= 6'd0;
            end
          end
          QUERY_SCALE: begin
            state <= KEY;
            index <= 6'd0;
            first_block <= 1'b1;
          end
          KEY:
            if (index == 6'd63) begin
              state <= KEY_SCALE;
              index <= 6'd0;
            end
          KEY_SCALE:
            if (index[0]) begin
              state <= VALUE;
              index <= 6'd0;
            end
          VALUE:
            if (index == 6'd63) begin
              state <= VALUE_SCALE;
              index <= 6'd0;
            end
          VALUE_SCALE:
            if (index[0]) begin
              state <= head_end ? QUERY : KEY;
              index <= 6'd0;
              expect_start <= head_end;
              slot_pointer <= slot_pointer + 2'd1;
              first_block <= 1'b0;
              in_group <= !head_end;
              if (first_block)
                set_pointer <= !set_pointer;
            end else begin
              block_end <= 1'b1;
            end
          default: ;
        endcase
      end
    end
  end

endmodule
