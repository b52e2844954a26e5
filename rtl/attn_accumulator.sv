// Accumulator, 64 FP32 words with one clock gate each, written and read in word order
module attn_accumulator (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [31:0]  write_data,
  input  logic         read_strobe,
  output logic [31:0]  read_data
);

  logic [5:0]   write_pointer;
  logic         write_pending;
  logic [5:0]   write_address;
  logic [31:0]  write_word;
  logic [5:0]   read_pointer;
  logic [31:0]  words [64];

  // Write port, registered so that every gate enable comes from a flop
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_valid;
      if (write_valid) begin
        write_pointer <= write_pointer + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_address <= write_pointer;
      write_word <= write_data;
    end
  end

  for (genvar index = 0; index < 64; index++) begin : g_word
    logic         word_clock;
    logic [31:0]  word;

    attn_clock_gate u_gate (
      .clk(clk),
      .enable(write_pending && write_address == index),
      .test_enable(scan_en),
      .gated_clk(word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= write_word;
    end

    assign words[index] = word;
  end

  // Read port, shared by the update and the drain in turn
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (read_strobe) begin
      read_pointer <= read_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_strobe) begin
      read_data <= words[read_pointer];
    end
  end

endmodule
