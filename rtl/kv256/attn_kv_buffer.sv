// One key/value buffer of the 256x256 derivative: one 256x256 SRAM holds each row whole, beside the
// scale SRAM. Same module name and ports as the released buffer, which keeps each row in two 256x128
// SRAMs.
module attn_kv_buffer (
  input  logic         clk,
  input  logic         rst,            // read only by the assertions' guard

  // sequencer reads
  input  logic         read_enable,
  input  logic         read_half,
  input  logic [7:0]   read_row,
  input  logic         scale_read_enable,
  input  logic [5:0]   scale_read_address,
  output logic [127:0] read_data_low,
  output logic [127:0] read_data_high,
  output logic [31:0]  scale_read_data,

  // load port writes
  input  logic         write_enable,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,
  input  logic         scale_write_enable,
  input  logic [5:0]   scale_write_address,
  input  logic [31:0]  scale_write_data
);

  logic [7:0] row;
  logic [5:0] scale_address;

  // Addresses are picked by the read enables, which come straight from sequencer flops,
  // because the write enables are too late for the half cycle before the SRAM flops.
  assign row = read_enable ? read_row : write_row;
  assign scale_address = scale_read_enable ? scale_read_address : scale_write_address;

  // The sequencer reads a row's low half and, in the next cycle, its high half at the same row. The
  // macro is read once, on the low-half beat, and gives the whole row in the cycle after. The high
  // half is kept in a register that loads at the edge where the sequencer takes the low half, and it
  // gives the high half on the next beat, when the macro's output is unknown after a cycle without a
  // read.
  logic         read_low;
  logic         row_read;
  logic [255:0] row_data;
  logic [127:0] high_hold;

  assign read_low = read_enable && !read_half;

  attn_sram_256x256 u_row (
    .clk          (clk),
    .chip_enable  (write_enable || read_low),
    .write_enable (write_enable),
    .address      (row),
    .write_data   (write_data),
    .read_data    (row_data)
  );

  always_ff @(posedge clk) begin
    row_read <= read_low;
    if (row_read)
      high_hold <= row_data[255:128];
  end

  assign read_data_low = row_data[127:0];
  assign read_data_high = high_hold;

  attn_sram_256x32 u_scale (
    .clk          (clk),
    .chip_enable  (scale_write_enable || scale_read_enable),
    .write_enable (scale_write_enable),
    .address      ({2'b00, scale_address}),
    .write_data   (scale_write_data),
    .read_data    (scale_read_data)
  );

  // The assertions are judged only after a whole reset, since registers start at random in simulation
  logic reset_seen;

  attn_reset_seen u_reset_seen (
    .clk        (clk),
    .rst        (rst),
    .reset_seen (reset_seen)
  );

  no_write_during_read: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !((write_enable || scale_write_enable) && (read_enable || scale_read_enable)));

  // The high half comes from the register, so a high-half read must follow the low-half read of the
  // same row in the cycle before.
  high_after_low: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    read_enable && read_half |-> $past(read_low) && $past(read_row) == read_row);

endmodule
