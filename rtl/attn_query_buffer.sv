// Query staging SRAM for two query sets and the registers for their scales
module attn_query_buffer (
  input  logic         clk,
  input  logic         rst,            // read only by the assertion's guard

  // side-channel reads
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [31:0]  read_data,
  input  logic         scale_read_set,
  input  logic [2:0]   scale_read_row,
  output logic [15:0]  scale_read_data,

  // load port writes
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [31:0]  write_data,
  input  logic         scale_write_enable,
  input  logic         scale_write_set,
  input  logic [127:0] scale_write_data
);

  logic [127:0] scale_set0;
  logic [127:0] scale_set1;
  logic [127:0] scale_set;

  attn_sram_256x32 u_staging (
    .clk          (clk),
    .chip_enable  (read_enable || write_enable),
    .write_enable (write_enable),
    .address      (read_enable ? read_address : write_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // query scales
  always_ff @(posedge clk) begin
    if (scale_write_enable && !scale_write_set)
      scale_set0 <= scale_write_data;
    if (scale_write_enable && scale_write_set)
      scale_set1 <= scale_write_data;
  end

  assign scale_set = scale_read_set ? scale_set1 : scale_set0;
  assign scale_read_data = scale_set[16*scale_read_row +: 16];

  // The assertion is judged only after a whole reset, since registers start at random in simulation
  logic reset_seen;

  attn_reset_seen u_reset_seen (
    .clk        (clk),
    .rst        (rst),
    .reset_seen (reset_seen)
  );

  no_write_during_read: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
    !(write_enable && read_enable));

endmodule
