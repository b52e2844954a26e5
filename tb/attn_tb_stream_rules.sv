// AXI4-Stream master rules: an offered beat stays valid and unchanged until it is taken
module attn_tb_stream_rules #(
  parameter int WIDTH = 1,
  parameter string NAME = "stream"
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] payload,
  output int               errors,
  output string            first_message
);

  logic offered = 1'b0;
  logic [WIDTH-1:0] offered_payload = '0;
  bit reset_seen = 1'b1;

  initial begin
    errors = 0;
    first_message = "";
  end

  function automatic void report(input string message);
    errors++;
    if (first_message == "")
      first_message = message;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // A reset may withdraw a beat, so the cycle in which it falls is exempt
  always @(negedge reset_n)
    reset_seen = 1'b1;

  always @(posedge clock) begin
    if (offered && !reset_seen) begin
      if (valid !== 1'b1)
        report($sformatf("%s tvalid fell before its beat was taken", NAME));
      else if (payload !== offered_payload)
        report($sformatf("%s beat changed while waiting for tready: was %h, now %h", NAME, offered_payload, payload));
    end
    offered = valid === 1'b1 && ready !== 1'b1;
    offered_payload = payload;
    reset_seen = reset_n !== 1'b1;
  end

endmodule
