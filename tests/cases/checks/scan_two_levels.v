// Scan self-test: a block chain reached through the top's ports, and a chain on a second clock
// that starts with a falling-edge flop
module scan_case_block(clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire first;
  wire second;
  wire second_inverted;
  SDFHx1_ASAP7_75t_R stage1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first));
  SDFHx1_ASAP7_75t_R stage2 (.CLK(clk), .D(first), .SE(scan_en), .SI(first), .QN(second));
  INVx1_ASAP7_75t_R chain_inverter (.A(second), .Y(second_inverted));
  SDFHx1_ASAP7_75t_R stage3 (.CLK(clk), .D(second), .SE(scan_en), .SI(second_inverted), .QN(scan_out[0]));
endmodule

module scan_case_top(clk_core, pclk, scan_en, test_mode, scan_in, scan_out);
  input clk_core;
  input pclk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire block_clock;
  wire block_out;
  wire apb_falling;
  wire apb_stage;
  ICGx1_ASAP7_75t_R block_gate (.CLK(clk_core), .ENA(1'b0), .SE(scan_en), .GCLK(block_clock));
  scan_case_block u_block (.clk(block_clock), .scan_en(scan_en), .scan_in(scan_in[0]), .scan_out(block_out));
  BUFx2_ASAP7_75t_R out_buffer (.A(block_out), .Y(scan_out[0]));
  SDFLx1_ASAP7_75t_R apb0 (.CLK(pclk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(apb_falling));
  SDFHx1_ASAP7_75t_R apb1 (.CLK(pclk), .D(apb_falling), .SE(scan_en), .SI(apb_falling), .QN(apb_stage));
  SDFHx1_ASAP7_75t_R apb2 (.CLK(pclk), .D(apb_stage), .SE(scan_en), .SI(apb_stage), .QN(scan_out[1]));
  DFFHQNx1_ASAP7_75t_R reset_stage (.CLK(pclk), .D(test_mode), .QN());
endmodule
