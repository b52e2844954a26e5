// Probe for the group gap check: bound into the cluster beside the unchanged bench, it prints one
// line per group boundary at the result port. After an accepted beat with m_result_tlast, it counts
// clk_core cycles until m_result_tvalid is next high (the next group's first beat offered) and until
// that beat is accepted. A core reset drops a boundary that it interrupts.
module attn_group_gap_probe (
  input logic clk_core,
  input logic core_rst_n,
  input logic m_result_tvalid,
  input logic m_result_tready,
  input logic m_result_tlast
);
  longint cycle = 0;
  longint last_cycle = 0;
  longint offered_cycle = 0;
  bit after_last = 1'b0;
  bit offered = 1'b0;
  int boundaries = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (core_rst_n !== 1'b1) begin
      after_last <= 1'b0;
      offered <= 1'b0;
    end else if (m_result_tvalid === 1'b1) begin
      if (after_last && !offered) begin
        offered <= 1'b1;
        offered_cycle <= cycle;
      end
      if (m_result_tready === 1'b1) begin
        if (after_last) begin
          $display("GROUP_GAP offered %0d accepted %0d", (offered ? offered_cycle : cycle) - last_cycle,
                   cycle - last_cycle);
          boundaries <= boundaries + 1;
        end
        after_last <= m_result_tlast === 1'b1;
        offered <= 1'b0;
        if (m_result_tlast === 1'b1)
          last_cycle <= cycle;
      end
    end
  end

  final
    $display("GROUP_GAP boundaries %0d", boundaries);
endmodule

bind attn_cluster attn_group_gap_probe u_group_gap_probe (.*);
