// 256x32 SRAM with its inputs launched on the falling edge and its clock gated by its chip enable
module attn_sram_256x32 (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data
);

  // Falling-edge launch gives every macro input half a cycle of hold without hold buffers.
  logic         chip_enable_q;
  logic         write_enable_q;
  logic [7:0]   address_q;
  logic [31:0]  write_data_q;

  always_ff @(negedge clk) begin
    chip_enable_q <= chip_enable;
    write_enable_q <= write_enable;
    address_q <= address;
    write_data_q <= write_data;
  end

  // The macro's clock runs only in the cycles where it is accessed. The gate's enable is the launched
  // chip enable, the same flop output that the macro samples at ce_in: the gate's latch is open while
  // the clock is low and holds the enable over the high phase, so the macro sees a rising edge exactly
  // where ce_in is high. The test enable is tied low here and joined to scan_en at scan insertion, as
  // every clock gate's is.
  logic macro_clk;

  attn_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (chip_enable_q),
    .test_enable(1'b0),
    .gated_clk  (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable_q),
    .we_in   (write_enable_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (read_data)
  );

endmodule
