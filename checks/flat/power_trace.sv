// Cluster bench with its activity dumped over one window, so that the bench itself never writes a file
`timescale 1ns / 1ps

module power_trace;
  attn_cluster_tb bench ();

  real begin_ns;
  real end_ns;
  string dump;

  initial begin
    if ($value$plusargs("trace=%s", dump)) begin
      if (!$value$plusargs("trace_begin_ns=%f", begin_ns) || !$value$plusargs("trace_end_ns=%f", end_ns)
          || end_ns <= begin_ns)
        $fatal(1, "power_trace: +trace needs +trace_begin_ns below +trace_end_ns");
      #(begin_ns);
      // Two levels hold the nets of the top and of the tiles, which the power tool spreads to the
      // tile cells' pins. A full dump has ten times the signals and adds nothing.
      $dumpfile(dump);
      $dumpvars(2, bench.dut);
      #(end_ns - begin_ns);
      $dumpflush;
      $display("power_trace: %s holds %0.3f to %0.3f ns", dump, begin_ns, end_ns);
      $finish;
    end
  end
endmodule
