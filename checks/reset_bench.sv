// Four-state bench: no control output of the cluster is unknown once both resets are released
`timescale 1ns/1ps

module reset_bench;

  localparam int RESET_NS = 60;
  localparam int IDLE_CYCLES = 400;

  logic         clk_core = 1'b0;
  logic         pclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic         s_load_tready;
  logic         m_result_tvalid;
  logic [127:0] m_result_tdata;
  logic         m_result_tlast;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 12'd0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [34:0]  scan_out;

  // The result port is held not ready, so its output register keeps whatever reset left in it.
  always #0.5 clk_core = !clk_core;
  always #5 pclk = !pclk;

  attn_cluster dut (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .s_load_tvalid   (1'b0),
    .s_load_tready   (s_load_tready),
    .s_load_tdata    (256'd0),
    .s_load_tuser    (5'd0),
    .s_load_tlast    (1'b0),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tready (1'b0),
    .m_result_tdata  (m_result_tdata),
    .m_result_tlast  (m_result_tlast),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (32'd0),
    .apb_pstrb       (4'hF),
    .apb_pprot       (3'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (35'd0),
    .scan_out        (scan_out)
  );

  // sampling after release
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic sample(string name, logic [31:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10)
        $display("fourstate: %s is %h at %0.1f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      sample("s_load_tready", 32'(s_load_tready));
      sample("m_result_tvalid", 32'(m_result_tvalid));
      sample("m_result_tlast", 32'(m_result_tlast));
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample("apb_pready", 32'(apb_pready));
      sample("apb_pslverr", 32'(apb_pslverr));
    end
  end

  // One APB read. The data and the error flag are judged in the cycle that completes it.
  task automatic apb_read(logic [11:0] address);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 16; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready !== 1'b0)
        break;
    end
    if (apb_pready !== 1'b1) begin
      unknown++;
      $display("fourstate: read of 0x%03h did not complete, apb_pready is %b", address, apb_pready);
    end
    sample($sformatf("apb_prdata at 0x%03h", address), apb_prdata);
    sample($sformatf("apb_pslverr at 0x%03h", address), 32'(apb_pslverr));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // CTRL, STATUS, GROUPS, ERROR, ID and one unmapped offset
  logic [11:0] register_address [6] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h100};

  // The design's assertions are held off until release, because their disable
  // condition is itself unknown until the reset has reached each register.
  initial begin
    $assertoff;
    #(RESET_NS);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    $asserton;
    @(posedge clk_core);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_core);

    foreach (register_address[index])
      apb_read(register_address[index]);
    repeat (20) @(posedge clk_core);

    $display("FIGURE fourstate_samples %0d", samples);
    $display("FIGURE fourstate_unknown %0d", unknown);
    if (unknown == 0 && samples > 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

  initial begin
    #1ms;
    $display("fourstate: watchdog");
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
