// 256x256 SRAM with its inputs launched on the falling edge (the 256x256 derivative's K/V buffers)
module attn_sram_256x256 (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Falling-edge launch gives every macro input half a cycle of hold without hold buffers.
  logic         chip_enable_q;
  logic         write_enable_q;
  logic [7:0]   address_q;
  logic [255:0] write_data_q;

  always_ff @(negedge clk) begin
    chip_enable_q <= chip_enable;
    write_enable_q <= write_enable;
    address_q <= address;
    write_data_q <= write_data;
  end

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable_q),
    .we_in   (write_enable_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (read_data)
  );

endmodule
