// Probe for the K/V chip-enable count: bound beside the unchanged bench into each K/V SRAM model (the
// released fakeram_256x128 pair and the derivative's fakeram7_256x256) and into the sequencer. At the
// end of a run it prints, for each K/V SRAM, the clock edges at which its chip enable was high, split
// into reads and writes, and the key/value blocks that the sequencer streamed.
module attn_kv_enable_probe #(
  parameter int WIDTH = 0
) (
  input logic clk,
  input logic ce_in,
  input logic we_in
);
  longint reads = 0;
  longint writes = 0;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1)
      writes <= writes + 1;
    else if (ce_in === 1'b1)
      reads <= reads + 1;
  end

  final
    $display("KV_ENABLE %m width %0d reads %0d writes %0d", WIDTH, reads, writes);
endmodule

// One line a block: the sequencer's last value beat ends the streaming of a block.
module attn_kv_block_probe (
  input logic clk,
  input logic reset,
  input logic last_value
);
  longint blocks = 0;

  always @(posedge clk)
    if (reset === 1'b0 && last_value === 1'b1)
      blocks <= blocks + 1;

  final
    $display("KV_BLOCKS %0d", blocks);
endmodule

bind attn_sequencer attn_kv_block_probe u_kv_block_probe (.*);
