// Reset synchronizer for both edges, bypassed in test mode
module attn_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  // These are the only flops left out of scan, which keeps shift from toggling the resets.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_reset_n;
    stage2 <= stage1;
  end

  assign sync_reset_n = test_mode ? async_reset_n : stage2;

endmodule
