// APB4 registers
module attn_apb_regs
  import attn_pkg::*;
(
  input  logic        pclk,
  input  logic        reset_sync_n,
  input  logic        reset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic [15:0] groups,
  input  logic        status_busy,
  input  logic        status_core_reset,
  input  logic        load_error,
  output logic        enable
);

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] GROUPS = 12'h008;
  localparam logic [11:0] ERROR = 12'h00C;
  localparam logic [11:0] ID = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4154_0001 | (32'(LANES) << 8);

  logic        error;
  logic        pending;
  logic        access;
  logic        mapped;
  logic [31:0] read_value;

  // pready rises in the cycle after a setup phase, or after an access phase that a reset
  // left waiting. Every transfer outside reset thus completes with no wait state.
  assign pending = apb_psel && !(apb_penable && apb_pready);
  assign access = apb_psel && apb_penable && apb_pready;

  always_comb begin
    mapped = 1'b1;
    case (apb_paddr)
      CTRL:    read_value = {31'd0, enable};
      STATUS:  read_value = {30'd0, status_busy, status_core_reset};
      GROUPS:  read_value = {16'd0, groups};
      ERROR:   read_value = {31'd0, error};
      ID:      read_value = ID_VALUE;
      default: begin
        read_value = 32'd0;
        mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (!reset_sync_n || reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= pending;
      apb_pslverr <= pending && !mapped;
    end
  end

  always_ff @(posedge pclk) begin
    if (pending)
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
  end

  // A clear and a new load error in the same cycle leave ERROR.LOAD set.
  always_ff @(posedge pclk) begin
    if (reset) begin
      enable <= 1'b0;
      error <= 1'b0;
    end else begin
      if (access && apb_pwrite && apb_paddr == CTRL && apb_pstrb[0])
        enable <= apb_pwdata[0];
      if (load_error)
        error <= 1'b1;
      else if (access && apb_pwrite && apb_paddr == ERROR && apb_pstrb[0] && apb_pwdata[0])
        error <= 1'b0;
    end
  end

endmodule
