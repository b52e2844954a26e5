// Attention cluster top level with its eight tiles
module attn_cluster
  import attn_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         s_load_tvalid,
  output logic         s_load_tready,
  input  logic [255:0] s_load_tdata,
  input  logic [4:0]   s_load_tuser,
  input  logic         s_load_tlast,

  output logic         m_result_tvalid,
  input  logic         m_result_tready,
  output logic [127:0] m_result_tdata,
  output logic         m_result_tlast,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [34:0]  scan_in,
  output logic [34:0]  scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = 35'd0;

  // resets
  // Each synchronized reset first closes its port handshakes and resets the logic
  // behind them one edge later. A handshake then only changes at a clock edge.
  logic core_reset_sync_n;
  logic core_reset;
  logic tile_reset_n;
  logic apb_reset_sync_n;
  logic apb_reset;

  attn_reset_sync u_core_reset_sync (
    .clk           (clk_core),
    .async_reset_n (core_rst_n),
    .test_mode     (test_mode),
    .sync_reset_n  (core_reset_sync_n)
  );

  attn_reset_sync u_apb_reset_sync (
    .clk           (pclk),
    .async_reset_n (presetn),
    .test_mode     (test_mode),
    .sync_reset_n  (apb_reset_sync_n)
  );

  // The tiles get their own copy of the reset, which only drives the eight tile pins.
  always_ff @(posedge clk_core) begin
    core_reset <= !core_reset_sync_n;
    tile_reset_n <= core_reset_sync_n;
  end

  always_ff @(posedge pclk) begin
    apb_reset <= !apb_reset_sync_n;
  end

  // load port
  logic [3:0]   slot_full;
  logic [1:0]   query_set_full;
  logic [1:0]   buffer_busy;
  logic         query_busy;
  logic [1:0]   kv_write_enable;
  logic [7:0]   kv_write_row;
  logic [255:0] kv_write_data;
  logic [1:0]   scale_write_enable;
  logic [5:0]   scale_write_address;
  logic [31:0]  word_write_data;
  logic         query_write_enable;
  logic [7:0]   query_write_address;
  logic         query_scale_write_enable;
  logic         query_scale_write_set;
  logic         block_commit;
  logic [1:0]   block_slot;
  logic         block_first;
  logic         block_last;
  logic         block_query_set;
  logic         load_error;
  logic         load_busy;

  attn_load_port u_load (
    .clk                      (clk_core),
    .reset_sync_n             (core_reset_sync_n),
    .reset                    (core_reset),
    .s_load_tvalid            (s_load_tvalid),
    .s_load_tready            (s_load_tready),
    .s_load_tdata             (s_load_tdata),
    .s_load_tuser             (s_load_tuser),
    .s_load_tlast             (s_load_tlast),
    .slot_full                (slot_full),
    .query_set_full           (query_set_full),
    .buffer_busy              (buffer_busy),
    .query_busy               (query_busy),
    .kv_write_enable          (kv_write_enable),
    .kv_write_row             (kv_write_row),
    .kv_write_data            (kv_write_data),
    .scale_write_enable       (scale_write_enable),
    .scale_write_address      (scale_write_address),
    .word_write_data          (word_write_data),
    .query_write_enable       (query_write_enable),
    .query_write_address      (query_write_address),
    .query_scale_write_enable (query_scale_write_enable),
    .query_scale_write_set    (query_scale_write_set),
    .block_commit             (block_commit),
    .block_slot               (block_slot),
    .block_first              (block_first),
    .block_last               (block_last),
    .block_query_set          (block_query_set),
    .load_error               (load_error),
    .busy                     (load_busy)
  );

  // key/value buffers A and B, query staging
  logic [1:0]   kv_read_enable;
  logic         kv_read_half;
  logic [7:0]   kv_read_row;
  logic [1:0]   scale_read_enable;
  logic [5:0]   scale_read_address;
  logic [127:0] a_read_low;
  logic [127:0] a_read_high;
  logic [127:0] b_read_low;
  logic [127:0] b_read_high;
  logic [31:0]  a_scale_read;
  logic [31:0]  b_scale_read;
  logic         query_read_enable;
  logic [7:0]   query_read_address;
  logic [31:0]  query_read_data;
  logic         query_scale_set;
  logic [2:0]   query_scale_row;
  logic [15:0]  query_scale_data;

  attn_kv_buffer u_buffer_a (
    .clk                 (clk_core),
    .rst                 (core_reset),
    .read_enable         (kv_read_enable[0]),
    .read_half           (kv_read_half),
    .read_row            (kv_read_row),
    .scale_read_enable   (scale_read_enable[0]),
    .scale_read_address  (scale_read_address),
    .read_data_low       (a_read_low),
    .read_data_high      (a_read_high),
    .scale_read_data     (a_scale_read),
    .write_enable        (kv_write_enable[0]),
    .write_row           (kv_write_row),
    .write_data          (kv_write_data),
    .scale_write_enable  (scale_write_enable[0]),
    .scale_write_address (scale_write_address),
    .scale_write_data    (word_write_data)
  );

  attn_kv_buffer u_buffer_b (
    .clk                 (clk_core),
    .rst                 (core_reset),
    .read_enable         (kv_read_enable[1]),
    .read_half           (kv_read_half),
    .read_row            (kv_read_row),
    .scale_read_enable   (scale_read_enable[1]),
    .scale_read_address  (scale_read_address),
    .read_data_low       (b_read_low),
    .read_data_high      (b_read_high),
    .scale_read_data     (b_scale_read),
    .write_enable        (kv_write_enable[1]),
    .write_row           (kv_write_row),
    .write_data          (kv_write_data),
    .scale_write_enable  (scale_write_enable[1]),
    .scale_write_address (scale_write_address),
    .scale_write_data    (word_write_data)
  );

  attn_query_buffer u_query (
    .clk                (clk_core),
    .rst                (core_reset),
    .read_enable        (query_read_enable),
    .read_address       (query_read_address),
    .read_data          (query_read_data),
    .scale_read_set     (query_scale_set),
    .scale_read_row     (query_scale_row),
    .scale_read_data    (query_scale_data),
    .write_enable       (query_write_enable),
    .write_address      (query_write_address),
    .write_data         (word_write_data),
    .scale_write_enable (query_scale_write_enable),
    .scale_write_set    (query_scale_write_set),
    .scale_write_data   (kv_write_data[127:0])
  );

  // sequencer
  logic                core_enable;
  logic                stream_valid;
  logic                stream_kind;
  logic                stream_first;
  logic                stream_last;
  logic [7:0]          stream_scale;
  logic [8*LANES-1:0]  stream_data;
  logic                stream_qvalid;
  logic [2:0]          stream_qrow;
  logic [31:0]         stream_qdata;
  logic                drain_start;
  logic                drain_busy;
  logic                group_done;
  logic                gate_enable;
  logic                sequencer_busy;

  attn_sequencer u_sequencer (
    .clk                (clk_core),
    .reset_sync_n       (core_reset_sync_n),
    .reset              (core_reset),
    .enable             (core_enable),
    .block_commit       (block_commit),
    .block_slot         (block_slot),
    .block_first        (block_first),
    .block_last         (block_last),
    .block_query_set    (block_query_set),
    .slot_full          (slot_full),
    .query_set_full     (query_set_full),
    .buffer_busy        (buffer_busy),
    .query_busy         (query_busy),
    .kv_read_enable     (kv_read_enable),
    .kv_read_half       (kv_read_half),
    .kv_read_row        (kv_read_row),
    .scale_read_enable  (scale_read_enable),
    .scale_read_address (scale_read_address),
    .a_read_low         (a_read_low),
    .a_read_high        (a_read_high),
    .b_read_low         (b_read_low),
    .b_read_high        (b_read_high),
    .a_scale_read       (a_scale_read),
    .b_scale_read       (b_scale_read),
    .query_read_enable  (query_read_enable),
    .query_read_address (query_read_address),
    .query_read_data    (query_read_data),
    .query_scale_set    (query_scale_set),
    .query_scale_row    (query_scale_row),
    .query_scale_data   (query_scale_data),
    .stream_valid       (stream_valid),
    .stream_kind        (stream_kind),
    .stream_first       (stream_first),
    .stream_last        (stream_last),
    .stream_scale       (stream_scale),
    .stream_data        (stream_data),
    .stream_qvalid      (stream_qvalid),
    .stream_qrow        (stream_qrow),
    .stream_qdata       (stream_qdata),
    .drain_start        (drain_start),
    .drain_busy         (drain_busy),
    .results_release    (group_done),
    .gate_enable        (gate_enable),
    .busy               (sequencer_busy)
  );

  // tile root clock gates
  logic [7:0] tile_clk;

  attn_clock_gate u_tile_gate0 (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[0])
  );

  attn_clock_gate u_tile_gate1 (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[1])
  );

  attn_clock_gate u_tile_gate2 (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[2])
  );

  attn_clock_gate u_tile_gate3 (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[3])
  );

  attn_clock_gate u_tile_gate4 (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[4])
  );

  attn_clock_gate u_tile_gate5 (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[5])
  );

  attn_clock_gate u_tile_gate6 (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[6])
  );

  attn_clock_gate u_tile_gate7 (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk[7])
  );

  // tile chain
  // Tile-to-tile nets are plain wires, with no cell of the top on them.
  logic link1_valid, link2_valid, link3_valid, link4_valid, link5_valid, link6_valid, link7_valid;
  logic link1_kind, link2_kind, link3_kind, link4_kind, link5_kind, link6_kind, link7_kind;
  logic link1_first, link2_first, link3_first, link4_first, link5_first, link6_first, link7_first;
  logic link1_last, link2_last, link3_last, link4_last, link5_last, link6_last, link7_last;
  logic [7:0] link1_scale, link2_scale, link3_scale, link4_scale, link5_scale, link6_scale, link7_scale;
  logic [8*LANES-1:0] link1_data, link2_data, link3_data, link4_data, link5_data, link6_data, link7_data;
  logic link1_qvalid, link2_qvalid, link3_qvalid, link4_qvalid, link5_qvalid, link6_qvalid, link7_qvalid;
  logic [2:0] link1_qrow, link2_qrow, link3_qrow, link4_qrow, link5_qrow, link6_qrow, link7_qrow;
  logic [31:0] link1_qdata, link2_qdata, link3_qdata, link4_qdata, link5_qdata, link6_qdata, link7_qdata;
  logic drain1_valid, drain2_valid, drain3_valid, drain4_valid, drain5_valid, drain6_valid, drain7_valid, drain_out_valid;
  logic [127:0] drain1_data, drain2_data, drain3_data, drain4_data, drain5_data, drain6_data, drain7_data, drain_out_data;

  attn_tile u_tile0 (
    .clk_core          (tile_clk[0]),
    .rst_n             (tile_reset_n),
    .tile_id           (3'd0),
    .stream_in_valid   (stream_valid),
    .stream_in_kind    (stream_kind),
    .stream_in_first   (stream_first),
    .stream_in_last    (stream_last),
    .stream_in_scale   (stream_scale),
    .stream_in_data    (stream_data),
    .stream_in_qvalid  (stream_qvalid),
    .stream_in_qrow    (stream_qrow),
    .stream_in_qdata   (stream_qdata),
    .stream_out_valid  (link1_valid),
    .stream_out_kind   (link1_kind),
    .stream_out_first  (link1_first),
    .stream_out_last   (link1_last),
    .stream_out_scale  (link1_scale),
    .stream_out_data   (link1_data),
    .stream_out_qvalid (link1_qvalid),
    .stream_out_qrow   (link1_qrow),
    .stream_out_qdata  (link1_qdata),
    .drain_in_valid    (1'b0),
    .drain_in_data     (128'd0),
    .drain_out_valid   (drain1_valid),
    .drain_out_data    (drain1_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          ()
  );

  attn_tile u_tile1 (
    .clk_core          (tile_clk[1]),
    .rst_n             (tile_reset_n),
    .tile_id           (3'd1),
    .stream_in_valid   (link1_valid),
    .stream_in_kind    (link1_kind),
    .stream_in_first   (link1_first),
    .stream_in_last    (link1_last),
    .stream_in_scale   (link1_scale),
    .stream_in_data    (link1_data),
    .stream_in_qvalid  (link1_qvalid),
    .stream_in_qrow    (link1_qrow),
    .stream_in_qdata   (link1_qdata),
    .stream_out_valid  (link2_valid),
    .stream_out_kind   (link2_kind),
    .stream_out_first  (link2_first),
    .stream_out_last   (link2_last),
    .stream_out_scale  (link2_scale),
    .stream_out_data   (link2_data),
    .stream_out_qvalid (link2_qvalid),
    .stream_out_qrow   (link2_qrow),
    .stream_out_qdata  (link2_qdata),
    .drain_in_valid    (drain1_valid),
    .drain_in_data     (drain1_data),
    .drain_out_valid   (drain2_valid),
    .drain_out_data    (drain2_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          ()
  );

  attn_tile u_tile2 (
    .clk_core          (tile_clk[2]),
    .rst_n             (tile_reset_n),
    .tile_id           (3'd2),
    .stream_in_valid   (link2_valid),
    .stream_in_kind    (link2_kind),
    .stream_in_first   (link2_first),
    .stream_in_last    (link2_last),
    .stream_in_scale   (link2_scale),
    .stream_in_data    (link2_data),
    .stream_in_qvalid  (link2_qvalid),
    .stream_in_qrow    (link2_qrow),
    .stream_in_qdata   (link2_qdata),
    .stream_out_valid  (link3_valid),
    .stream_out_kind   (link3_kind),
    .stream_out_first  (link3_first),
    .stream_out_last   (link3_last),
    .stream_out_scale  (link3_scale),
    .stream_out_data   (link3_data),
    .stream_out_qvalid (link3_qvalid),
    .stream_out_qrow   (link3_qrow),
    .stream_out_qdata  (link3_qdata),
    .drain_in_valid    (drain2_valid),
    .drain_in_data     (drain2_data),
    .drain_out_valid   (drain3_valid),
    .drain_out_data    (drain3_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          ()
  );

  attn_tile u_tile3 (
    .clk_core          (tile_clk[3]),
    .rst_n             (tile_reset_n),
    .tile_id           (3'd3),
    .stream_in_valid   (link3_valid),
    .stream_in_kind    (link3_kind),
    .stream_in_first   (link3_first),
    .stream_in_last    (link3_last),
    .stream_in_scale   (link3_scale),
    .stream_in_data    (link3_data),
    .stream_in_qvalid  (link3_qvalid),
    .stream_in_qrow    (link3_qrow),
    .stream_in_qdata   (link3_qdata),
    .stream_out_valid  (link4_valid),
    .stream_out_kind   (link4_kind),
    .stream_out_first  (link4_first),
    .stream_out_last   (link4_last),
    .stream_out_scale  (link4_scale),
    .stream_out_data   (link4_data),
    .stream_out_qvalid (link4_qvalid),
    .stream_out_qrow   (link4_qrow),
    .stream_out_qdata  (link4_qdata),
    .drain_in_valid    (drain3_valid),
    .drain_in_data     (drain3_data),
    .drain_out_valid   (drain4_valid),
    .drain_out_data    (drain4_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          ()
  );

  attn_tile u_tile4 (
    .clk_core          (tile_clk[4]),
    .rst_n             (tile_reset_n),
    .tile_id           (3'd4),
    .stream_in_valid   (link4_valid),
    .stream_in_kind    (link4_kind),
    .stream_in_first   (link4_first),
    .stream_in_last    (link4_last),
    .stream_in_scale   (link4_scale),
    .stream_in_data    (link4_data),
    .stream_in_qvalid  (link4_qvalid),
    .stream_in_qrow    (link4_qrow),
    .stream_in_qdata   (link4_qdata),
    .stream_out_valid  (link5_valid),
    .stream_out_kind   (link5_kind),
    .stream_out_first  (link5_first),
    .stream_out_last   (link5_last),
    .stream_out_scale  (link5_scale),
    .stream_out_data   (link5_data),
    .stream_out_qvalid (link5_qvalid),
    .stream_out_qrow   (link5_qrow),
    .stream_out_qdata  (link5_qdata),
    .drain_in_valid    (drain4_valid),
    .drain_in_data     (drain4_data),
    .drain_out_valid   (drain5_valid),
    .drain_out_data    (drain5_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          ()
  );

  attn_tile u_tile5 (
    .clk_core          (tile_clk[5]),
    .rst_n             (tile_reset_n),
    .tile_id           (3'd5),
    .stream_in_valid   (link5_valid),
    .stream_in_kind    (link5_kind),
    .stream_in_first   (link5_first),
    .stream_in_last    (link5_last),
    .stream_in_scale   (link5_scale),
    .stream_in_data    (link5_data),
    .stream_in_qvalid  (link5_qvalid),
    .stream_in_qrow    (link5_qrow),
    .stream_in_qdata   (link5_qdata),
    .stream_out_valid  (link6_valid),
    .stream_out_kind   (link6_kind),
    .stream_out_first  (link6_first),
    .stream_out_last   (link6_last),
    .stream_out_scale  (link6_scale),
    .stream_out_data   (link6_data),
    .stream_out_qvalid (link6_qvalid),
    .stream_out_qrow   (link6_qrow),
    .stream_out_qdata  (link6_qdata),
    .drain_in_valid    (drain5_valid),
    .drain_in_data     (drain5_data),
    .drain_out_valid   (drain6_valid),
    .drain_out_data    (drain6_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:20]),
    .scan_out          ()
  );

  attn_tile u_tile6 (
    .clk_core          (tile_clk[6]),
    .rst_n             (tile_reset_n),
    .tile_id           (3'd6),
    .stream_in_valid   (link6_valid),
    .stream_in_kind    (link6_kind),
    .stream_in_first   (link6_first),
    .stream_in_last    (link6_last),
    .stream_in_scale   (link6_scale),
    .stream_in_data    (link6_data),
    .stream_in_qvalid  (link6_qvalid),
    .stream_in_qrow    (link6_qrow),
    .stream_in_qdata   (link6_qdata),
    .stream_out_valid  (link7_valid),
    .stream_out_kind   (link7_kind),
    .stream_out_first  (link7_first),
    .stream_out_last   (link7_last),
    .stream_out_scale  (link7_scale),
    .stream_out_data   (link7_data),
    .stream_out_qvalid (link7_qvalid),
    .stream_out_qrow   (link7_qrow),
    .stream_out_qdata  (link7_qdata),
    .drain_in_valid    (drain6_valid),
    .drain_in_data     (drain6_data),
    .drain_out_valid   (drain7_valid),
    .drain_out_data    (drain7_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in[27:24]),
    .scan_out          ()
  );

  attn_tile u_tile7 (
    .clk_core          (tile_clk[7]),
    .rst_n             (tile_reset_n),
    .tile_id           (3'd7),
    .stream_in_valid   (link7_valid),
    .stream_in_kind    (link7_kind),
    .stream_in_first   (link7_first),
    .stream_in_last    (link7_last),
    .stream_in_scale   (link7_scale),
    .stream_in_data    (link7_data),
    .stream_in_qvalid  (link7_qvalid),
    .stream_in_qrow    (link7_qrow),
    .stream_in_qdata   (link7_qdata),
    .stream_out_valid  (),
    .stream_out_kind   (),
    .stream_out_first  (),
    .stream_out_last   (),
    .stream_out_scale  (),
    .stream_out_data   (),
    .stream_out_qvalid (),
    .stream_out_qrow   (),
    .stream_out_qdata  (),
    .drain_in_valid    (drain7_valid),
    .drain_in_data     (drain7_data),
    .drain_out_valid   (drain_out_valid),
    .drain_out_data    (drain_out_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:28]),
    .scan_out          ()
  );

  // drain collector and result port
  logic        result_write_enable;
  logic [7:0]  result_write_address;
  logic [31:0] result_write_data;
  logic        results_ready;
  logic [15:0] group_count;

  attn_drain_collector u_collector (
    .clk           (clk_core),
    .reset         (core_reset),
    .drain_start   (drain_start),
    .drain_valid   (drain_out_valid),
    .drain_data    (drain_out_data),
    .write_enable  (result_write_enable),
    .write_address (result_write_address),
    .write_data    (result_write_data),
    .results_ready (results_ready),
    .busy          (drain_busy)
  );

  attn_result_port u_result (
    .clk             (clk_core),
    .reset_sync_n    (core_reset_sync_n),
    .reset           (core_reset),
    .write_enable    (result_write_enable),
    .write_address   (result_write_address),
    .write_data      (result_write_data),
    .results_ready   (results_ready),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tready (m_result_tready),
    .m_result_tdata  (m_result_tdata),
    .m_result_tlast  (m_result_tlast),
    .group_done      (group_done),
    .group_count     (group_count)
  );

  // crossings and APB registers
  logic        apb_enable;
  logic [15:0] apb_groups;
  logic        apb_busy;
  logic        apb_core_reset;
  logic        apb_load_error;

  attn_status_crossing u_crossing (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .core_groups     (group_count),
    .core_busy       (load_busy || sequencer_busy),
    .core_load_error (load_error),
    .core_enable     (core_enable),
    .pclk            (pclk),
    .apb_reset       (apb_reset),
    .apb_enable      (apb_enable),
    .apb_groups      (apb_groups),
    .apb_busy        (apb_busy),
    .apb_core_reset  (apb_core_reset),
    .apb_load_error  (apb_load_error)
  );

  attn_apb_regs u_apb (
    .pclk              (pclk),
    .reset_sync_n      (apb_reset_sync_n),
    .reset             (apb_reset),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .groups            (apb_groups),
    .status_busy       (apb_busy),
    .status_core_reset (apb_core_reset),
    .load_error        (apb_load_error),
    .enable            (apb_enable)
  );

endmodule
