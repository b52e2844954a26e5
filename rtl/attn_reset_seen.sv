// Tells an assertion when it may be judged; nothing else reads its output, and synthesis removes it.
// Registers start at random in simulation, and up to four of them lie on the reset's path from the
// cluster's pin (the two synchronizer stages, the top's reset register and, in a tile, the tile's own),
// so a random start can look like a short reset. The output rises once the reset has been high on four
// edges in a row, the shortest reset that the specification allows.
module attn_reset_seen (
  input  logic clk,
  input  logic rst,
  output logic reset_seen
);

  logic [3:0] history = '0;
  logic       seen = 1'b0;

  always_ff @(posedge clk) begin
    history <= {history[2:0], rst};
    if (&history)
      seen <= 1'b1;
  end

  assign reset_seen = seen;

endmodule
