// One key/value buffer: two 256x128 SRAMs side by side and their scale SRAM
module attn_kv_buffer (
  input  logic         clk,
  input  logic         rst,            // read only by the assertion's guard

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

  attn_sram_256x128 u_low (
    .clk          (clk),
    .chip_enable  (write_enable || (read_enable && !read_half)),
    .write_enable (write_enable),
    .address      (row),
    .write_data   (write_data[127:0]),
    .read_data    (read_data_low)
  );

  attn_sram_256x128 u_high (
    .clk          (clk),
    .chip_enable  (write_enable || (read_enable && read_half)),
    .write_enable (write_enable),
    .address      (row),
    .write_data   (write_data[255:128]),
    .read_data    (read_data_high)
  );

  attn_sram_256x32 u_scale (
    .clk          (clk),
    .chip_enable  (scale_write_enable || scale_read_enable),
    .write_enable (scale_write_enable),
    .address      ({2'b00, scale_address}),
    .write_data   (scale_write_data),
    .read_data    (scale_read_data)
  );

  // The assertion is judged only after a whole reset, since registers start at random in simulation
  logic reset_seen;

  attn_reset_seen u_reset_seen (
    .clk        (clk),
    .rst        (rst),
    .reset_seen (reset_seen)
  );

  no_write_during_read: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !((write_enable || scale_write_enable) && (read_enable || scale_read_enable)));

endmodule
