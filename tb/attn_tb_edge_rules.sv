// Flags any change of the watched outputs away from a rising edge of their clock
module attn_tb_edge_rules #(
  parameter int WIDTH = 1,
  parameter string NAME = "output"
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] watched,
  output int               errors,
  output string            first_message
);

  realtime last_edge = 0.0;
  realtime period = 0.0;
  int edges = 0;

  initial begin
    errors = 0;
    first_message = "";
  end

  always @(posedge clock) begin
    if (edges > 0)
      period = $realtime - last_edge;
    last_edge = $realtime;
    if (edges < 2)
      edges++;
  end

  // A change made by this edge can be seen before this block has recorded the
  // edge, so a change exactly one period after the recorded edge, with the
  // clock high, is also on the edge.
  function automatic bit on_edge();
    realtime since = $realtime - last_edge;
    return since < 0.0005 || (clock === 1'b1 && since > period - 0.0005 && since < period + 0.0005);
  endfunction

  function automatic void report(input string message);
    errors++;
    if (first_message == "")
      first_message = message;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  always @(watched) begin
    if (edges >= 2 && !on_edge()) begin
      report($sformatf("%s changed to %b away from a rising clock edge (last edge at %0.3f ns)", NAME, watched,
                       last_edge));
    end
  end

endmodule
