// Result port. It holds the results SRAM, which the drain collector fills, and reads
// a finished group back row-major as 64 AXI4-Stream beats of four words. Words are read
// into a staging register while the previous beat waits on the port, and a ready port
// takes one beat every four cycles.
module attn_result_port (
  input  logic         clk,
  input  logic         reset_sync_n,
  input  logic         reset,

  // collector writes
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [31:0]  write_data,
  input  logic         results_ready,

  output logic         m_result_tvalid,
  input  logic         m_result_tready,
  output logic [127:0] m_result_tdata,
  output logic         m_result_tlast,

  output logic         group_done,
  output logic [15:0]  group_count
);

  // read sequence
  logic        reading;
  logic        issuing;
  logic [5:0]  beat;
  logic [1:0]  word;
  logic        read_enable;
  logic [31:0] read_data;

  // A beat's first read waits until the port register is empty. Its first word then
  // cannot land before the staging register has moved on.
  assign read_enable = issuing || (reading && !m_result_tvalid);

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      issuing <= 1'b0;
      beat <= 6'd0;
      word <= 2'd0;
    end else begin
      if (results_ready) begin
        reading <= 1'b1;
        beat <= 6'd0;
      end
      if (read_enable) begin
        word <= word + 2'd1;
        issuing <= word != 2'd3;
        if (word == 2'd3) begin
          beat <= beat + 6'd1;
          if (beat == 6'd63)
            reading <= 1'b0;
        end
      end
    end
  end

  attn_sram_256x32 u_results (
    .clk          (clk),
    .chip_enable  (write_enable || read_enable),
    .write_enable (write_enable),
    .address      (write_enable ? write_address : {beat, word}),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // staging
  logic         captured;
  logic [1:0]   captured_word;
  logic         captured_last;
  logic [127:0] staging;
  logic         staging_full;
  logic         staging_last;
  logic         move;

  always_ff @(posedge clk) begin
    if (reset) begin
      captured <= 1'b0;
      staging_full <= 1'b0;
    end else begin
      captured <= read_enable;
      if (captured && captured_word == 2'd3)
        staging_full <= 1'b1;
      else if (move)
        staging_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      captured_word <= word;
      captured_last <= beat == 6'd63;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_staging
    always_ff @(posedge clk) begin
      if (captured && captured_word == index)
        staging[32*index +: 32] <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (captured && captured_word == 2'd3)
      staging_last <= captured_last;
  end

  // port register
  assign move = staging_full && (!m_result_tvalid || m_result_tready);

  always_ff @(posedge clk) begin
    if (!reset_sync_n || reset) begin
      m_result_tvalid <= 1'b0;
      m_result_tlast <= 1'b0;
    end else if (move) begin
      m_result_tvalid <= 1'b1;
      m_result_tlast <= staging_last;
    end else if (m_result_tready) begin
      m_result_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move)
      m_result_tdata <= staging;
  end

  // group count
  always_ff @(posedge clk) begin
    if (reset) begin
      group_done <= 1'b0;
      group_count <= 16'd0;
    end else begin
      group_done <= m_result_tvalid && m_result_tready && m_result_tlast;
      if (group_done)
        group_count <= group_count + 16'd1;
    end
  end

endmodule
