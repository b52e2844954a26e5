// Drain reads, one every DRAIN_STEP cycles, timed so that word d leaves the drain
// register DRAIN_DELAY + DRAIN_STEP * d cycles after the last value beat was at the input
module attn_drain_control
  import attn_pkg::*;
(
  input  logic  clk,
  input  logic  rst,
  input  logic  drain_start,
  output logic  read_strobe,
  output logic  dividend_valid
);

  // drain_start comes 2 cycles after the last beat, and a read takes 11
  // cycles through the divider and the drain register
  localparam int WAIT = DRAIN_DELAY - 2 - 11 - 1;
  localparam int STEP_WIDTH = $clog2(DRAIN_STEP);

  logic                   waiting;
  logic [4:0]             wait_count;
  logic                   reading;
  logic [STEP_WIDTH-1:0]  step;
  logic [5:0]             word;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
      wait_count <= '0;
      reading <= 1'b0;
      step <= '0;
      word <= '0;
      dividend_valid <= 1'b0;
    end else begin
      dividend_valid <= read_strobe;
      if (drain_start) begin
        waiting <= 1'b1;
        wait_count <= 5'(WAIT - 1);
      end else if (waiting) begin
        wait_count <= wait_count - 5'd1;
        if (wait_count == '0) begin
          waiting <= 1'b0;
          reading <= 1'b1;
        end
      end
      if (reading) begin
        step <= (step == STEP_WIDTH'(DRAIN_STEP - 1)) ? '0 : step + 1'b1;
        if (step == STEP_WIDTH'(DRAIN_STEP - 1)) begin
          word <= word + 6'd1;
          if (word == 6'd63) begin
            reading <= 1'b0;
          end
        end
      end
    end
  end

  assign read_strobe = reading && step == '0;

endmodule
