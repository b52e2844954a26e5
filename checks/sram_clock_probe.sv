// SRAM clock edges against chip-enable cycles, bound beside the unchanged bench into both SRAM wrappers
module attn_sram_clock_probe #(
  parameter int WIDTH = 0
) (
  input logic clk,
  input logic macro_clock,
  input logic chip_enable,
  input logic write_enable
);
  longint read_edges = 0;
  longint write_edges = 0;
  longint idle_edges = 0;
  longint read_cycles = 0;
  longint write_cycles = 0;
  longint cycles = 0;

  // An edge to an unknown level, from a gate that has not yet latched a known enable, is no edge.
  always @(posedge macro_clock) begin
    if (macro_clock === 1'b1) begin
      if (chip_enable === 1'b1 && write_enable === 1'b1)
        write_edges <= write_edges + 1;
      else if (chip_enable === 1'b1)
        read_edges <= read_edges + 1;
      else
        idle_edges <= idle_edges + 1;
    end
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (chip_enable === 1'b1 && write_enable === 1'b1)
      write_cycles <= write_cycles + 1;
    else if (chip_enable === 1'b1)
      read_cycles <= read_cycles + 1;
  end

  final
    $display("SRAM_CLOCK %m width %0d edges %0d %0d %0d enables %0d %0d cycles %0d", WIDTH, read_edges,
             write_edges, idle_edges, read_cycles, write_cycles, cycles);
endmodule

bind attn_sram_256x128 attn_sram_clock_probe #(.WIDTH(128)) u_sram_clock_probe (
  .clk          (clk),
  .macro_clock  (u_macro.clk),
  .chip_enable  (u_macro.ce_in),
  .write_enable (u_macro.we_in)
);

bind attn_sram_256x32 attn_sram_clock_probe #(.WIDTH(32)) u_sram_clock_probe (
  .clk          (clk),
  .macro_clock  (u_macro.clk),
  .chip_enable  (u_macro.ce_in),
  .write_enable (u_macro.we_in)
);
