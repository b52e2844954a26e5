// Scan self-test: a falling-edge flop at the end of a chain passes its bit on in the same cycle
module scan_case_falling_last(clk_core, scan_en, scan_in, scan_out);
  input clk_core;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire first;
  wire second;
  SDFHx1_ASAP7_75t_R rising1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first));
  SDFHx1_ASAP7_75t_R rising2 (.CLK(clk_core), .D(first), .SE(scan_en), .SI(first), .QN(second));
  SDFLx1_ASAP7_75t_R falling (.CLK(clk_core), .D(second), .SE(scan_en), .SI(second), .QN(scan_out[0]));
endmodule
