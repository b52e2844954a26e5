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

  // Bypass
  // The bypass is a kit AND-OR cell. Synthesis turned a plain mux into a consensus form in which the raw
  // reset reached the output whatever test_mode was, so the crossing no longer had a synchronizer's shape.
  logic functional_mode;

  assign functional_mode = !test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (async_reset_n),
    .B1 (functional_mode),
    .B2 (stage2),
    .Y  (sync_reset_n)
  );

endmodule
