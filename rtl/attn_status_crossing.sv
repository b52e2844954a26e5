// Crossings between clk_core and pclk. The APB side keeps a request toggling. Each
// toggle makes the core load its status into a held register and return an
// acknowledge, after which the APB side copies the held word. The core side has no
// reset, which keeps a core reset from breaking a transfer. The first copy after an APB
// reset is skipped because the held word may predate it.
module attn_status_crossing (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic [15:0] core_groups,
  input  logic        core_busy,
  input  logic        core_load_error,
  output logic        core_enable,

  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        apb_enable,
  output logic [15:0] apb_groups,
  output logic        apb_busy,
  output logic        apb_core_reset,
  output logic        apb_load_error
);

  logic        request;
  logic        request_core;
  logic        acknowledge;
  logic        acknowledge_apb;
  logic [17:0] held;
  logic        error_pending;
  logic        load;

  // core side
  attn_sync u_request_sync (
    .clk      (clk_core),
    .async_in (request),
    .sync_out (request_core)
  );

  attn_sync u_enable_sync (
    .clk      (clk_core),
    .async_in (apb_enable),
    .sync_out (core_enable)
  );

  assign load = request_core != acknowledge;

  always_ff @(posedge clk_core) begin
    acknowledge <= request_core;
    if (load)
      held <= {error_pending || core_load_error, core_busy, core_groups};
  end

  always_ff @(posedge clk_core) begin
    if (core_reset || load)
      error_pending <= 1'b0;
    else if (core_load_error)
      error_pending <= 1'b1;
  end

  // APB side
  logic round_done;
  logic primed;
  logic capture;

  attn_sync u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_apb)
  );

  attn_sync u_core_reset_sync (
    .clk      (pclk),
    .async_in (core_reset),
    .sync_out (apb_core_reset)
  );

  assign round_done = acknowledge_apb == request;
  assign capture = round_done && primed && !apb_reset;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request <= 1'b0;
      primed <= 1'b0;
    end else if (round_done) begin
      request <= !request;
      primed <= 1'b1;
    end
  end

  // GROUPS belongs to the core, so only a core reset clears the copy
  always_ff @(posedge pclk) begin
    if (apb_core_reset) begin
      apb_groups <= 16'd0;
      apb_busy <= 1'b0;
    end else if (capture) begin
      apb_groups <= held[15:0];
      apb_busy <= held[16];
    end
  end

  assign apb_load_error = capture && held[17];

endmodule
