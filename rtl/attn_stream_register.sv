// Stream and query side-channel feedthrough register
module attn_stream_register
  import attn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic                 in_kind,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [7:0]           in_scale,
  input  logic [8*LANES-1:0]   in_data,
  input  logic                 in_qvalid,
  input  logic [2:0]           in_qrow,
  input  logic [31:0]          in_qdata,
  output logic                 out_valid,
  output logic                 out_kind,
  output logic                 out_first,
  output logic                 out_last,
  output logic [7:0]           out_scale,
  output logic [8*LANES-1:0]   out_data,
  output logic                 out_qvalid,
  output logic [2:0]           out_qrow,
  output logic [31:0]          out_qdata
);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_qvalid <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_qvalid <= in_qvalid;
    end
  end

  // Fields are held while their valid is low
  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_kind <= in_kind;
      out_first <= in_first;
      out_last <= in_last;
      out_scale <= in_scale;
      out_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (in_qvalid) begin
      out_qrow <= in_qrow;
      out_qdata <= in_qdata;
    end
  end

endmodule
