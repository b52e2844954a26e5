// Cluster testbench for core resets swept across the processing of a case
`timescale 1ns/1ps

module attn_cluster_reset_tb;

  localparam int MAX_LOAD_BEATS = 8192;
  localparam int MAX_RESULT_BEATS = 4096;
  localparam int MAX_GROUPS = 128;
  localparam int GROUP_BEATS = 64;

  // Handshakes may still complete on the first three rising edges after
  // core_rst_n falls. From the fourth edge until release both ports are closed.
  localparam int RESET_ENTRY_EDGES = 3;

  // Long enough for four pclk cycles at any clk_core period, with margin
  localparam realtime RESET_HOLD_NS = 60.0;

  localparam longint STALL_LIMIT = 6000;
  localparam longint FIRST_RUN_LIMIT = 100000;
  localparam longint RUN_ALLOWANCE = 10000;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int POLL_LIMIT = 40;

  localparam realtime PCLK_PHASE_NS = 3.217;
  localparam realtime PCLK_HALF_NS = 5.0;

  localparam logic [11:0] CTRL_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;
  localparam logic [11:0] GROUPS_ADDR = 12'h008;
  localparam logic [11:0] ERROR_ADDR = 12'h00C;

  // Clocks and resets
  real period_ns = 1.0;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // Design ports
  logic s_load_tvalid = 1'b0;
  logic s_load_tready;
  logic [255:0] s_load_tdata = '0;
  logic [4:0] s_load_tuser = '0;
  logic s_load_tlast = 1'b0;
  logic m_result_tvalid;
  logic m_result_tready = 1'b0;
  logic [127:0] m_result_tdata;
  logic m_result_tlast;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [34:0] scan_out;

  attn_cluster dut (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .s_load_tvalid   (s_load_tvalid),
    .s_load_tready   (s_load_tready),
    .s_load_tdata    (s_load_tdata),
    .s_load_tuser    (s_load_tuser),
    .s_load_tlast    (s_load_tlast),
    .m_result_tvalid (m_result_tvalid),
    .m_result_tready (m_result_tready),
    .m_result_tdata  (m_result_tdata),
    .m_result_tlast  (m_result_tlast),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_pprot       (3'b000),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (35'd0),
    .scan_out        (scan_out)
  );

  // Port rules
  int core_edge_errors;
  int apb_edge_errors;
  int result_rule_errors;
  string core_edge_message;
  string apb_edge_message;
  string result_rule_message;

  attn_tb_edge_rules #(
    .WIDTH (2),
    .NAME  ("{s_load_tready, m_result_tvalid}")
  ) core_edges (
    .clock         (clk_core),
    .watched       ({s_load_tready, m_result_tvalid}),
    .errors        (core_edge_errors),
    .first_message (core_edge_message)
  );

  attn_tb_edge_rules #(
    .WIDTH (1),
    .NAME  ("apb_pready")
  ) apb_edges (
    .clock         (pclk),
    .watched       (apb_pready),
    .errors        (apb_edge_errors),
    .first_message (apb_edge_message)
  );

  attn_tb_stream_rules #(
    .WIDTH (129),
    .NAME  ("m_result")
  ) result_rules (
    .clock         (clk_core),
    .reset_n       (core_rst_n),
    .valid         (m_result_tvalid),
    .ready         (m_result_tready),
    .payload       ({m_result_tlast, m_result_tdata}),
    .errors        (result_rule_errors),
    .first_message (result_rule_message)
  );

  // Run options
  string case_name = "minimal";
  string case_dir = "tests/cases";
  int step = 29;
  int first_offset = 0;
  int margin = 48;
  int ready_percent = 100;
  int unsigned seed = 1;

  // Error reporting
  int error_count = 0;
  string first_error = "";
  int fail_grace = 0;

  function automatic int total_errors();
    return error_count + core_edge_errors + apb_edge_errors + result_rule_errors;
  endfunction

  function automatic string rule_message();
    if (core_edge_message != "")
      return core_edge_message;
    if (apb_edge_message != "")
      return apb_edge_message;
    return result_rule_message;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (first_error == "")
      first_error = rule_message() != "" ? rule_message() : message;
    if (error_count <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic end_failed();
    if (first_error == "")
      first_error = rule_message();
    $display("BENCH FAIL case=%s: %s (%0d errors)", case_name, first_error, total_errors());
    $error("bench failed");
    $finish;
  endtask

  task automatic end_passed();
    if (total_errors() > 0)
      end_failed();
    $display("BENCH PASS");
    $finish;
  endtask

  // Run-local random numbers, the same in every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // Case vectors
  logic [263:0] load_beats [MAX_LOAD_BEATS];
  logic [131:0] expected_beats [MAX_RESULT_BEATS];
  logic [31:0] case_info [4];
  int load_count = 0;
  int result_count = 0;
  int group_count = 0;
  int block_count = 0;

  function automatic bit file_readable(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_case();
    string folder = {case_dir, "/", case_name};

    foreach (case_info[line])
      case_info[line] = 'x;
    if (!file_readable({folder, "/info.hex"}) || !file_readable({folder, "/load.hex"})
        || !file_readable({folder, "/expect.hex"})) begin
      fail($sformatf("case %s is missing one of load.hex, expect.hex and info.hex", folder));
      end_failed();
    end
    $readmemh({folder, "/info.hex"}, case_info);
    if ($isunknown(case_info[0]) || $isunknown(case_info[1]) || $isunknown(case_info[2])
        || $isunknown(case_info[3]) || case_info[0] == 0 || case_info[0] > MAX_LOAD_BEATS
        || case_info[1] > MAX_RESULT_BEATS) begin
      fail($sformatf("%s/info.hex gives no usable beat counts", folder));
      end_failed();
    end
    load_count = int'(case_info[0]);
    result_count = int'(case_info[1]);
    $readmemh({folder, "/load.hex"}, load_beats, 0, load_count - 1);
    $readmemh({folder, "/expect.hex"}, expected_beats, 0, result_count - 1);

    // Groups and blocks from the beat flags
    for (int beat = 0; beat < load_count; beat++) begin
      if ($isunknown(load_beats[beat][261:0])) begin
        fail($sformatf("%s/load.hex line %0d is unreadable", folder, beat));
        end_failed();
      end
      if (beat == 0 && !load_beats[beat][259]) begin
        fail($sformatf("%s does not begin with a group start", folder));
        end_failed();
      end
      if (load_beats[beat][259])
        group_count++;
      if (load_beats[beat][261])
        block_count++;
    end
    for (int beat = 0; beat < result_count; beat++) begin
      if ($isunknown(expected_beats[beat][128:0])) begin
        fail($sformatf("%s/expect.hex line %0d is unreadable", folder, beat));
        end_failed();
      end
    end
    if (case_info[2] != 32'(group_count) || case_info[3] != 32'(block_count)
        || result_count != GROUP_BEATS * group_count || group_count > MAX_GROUPS) begin
      fail($sformatf("%s: info.hex gives %0d groups and %0d blocks, load.hex holds %0d and %0d, expect.hex %0d beats",
                     folder, case_info[2], case_info[3], group_count, block_count, result_count));
      end_failed();
    end
    $display("case %s: %0d load beats, %0d groups, %0d blocks, %0d result beats",
             case_name, load_count, group_count, block_count, result_count);
  endtask

  // Load driver and result checker state. Positions count beats of the run and
  // wrap around the case, so a run may go on into a second pass of it.
  longint cycle = 0;
  int core_reset_edges = 0;
  bit core_reset_acted = 1'b0;
  bit resume_after_reset = 1'b0;
  int held_beats = 0;
  int held_starts = 0;

  bit load_run = 1'b0;
  bit load_pause = 1'b0;
  int load_next = 0;
  int load_end = 0;
  longint first_load_cycle = -1;
  longint last_load_cycle = -1;

  int result_start = 0;
  int result_index = 0;
  int result_end = 0;
  longint last_result_cycle = -1;
  longint last_progress = 0;
  longint run_start_cycle = 0;
  longint cycle_limit = FIRST_RUN_LIMIT;
  bit watchdog_fired = 1'b0;

  function automatic void check_result_beat();
    logic [128:0] expected;
    logic [128:0] seen;
    int beat;
    int position;

    last_progress = cycle;
    seen = {m_result_tlast, m_result_tdata};
    if (result_index >= result_end) begin
      fail($sformatf("result beat %0d was taken, but only %0d were due (tlast %b, tdata %h)", result_index,
                     result_end, m_result_tlast, m_result_tdata));
    end else begin
      beat = result_index % result_count;
      position = beat % GROUP_BEATS;
      expected = expected_beats[beat][128:0];
      if (seen !== expected)
        fail($sformatf("result beat %0d (group %0d, row %0d, dims %0d to %0d): expected tlast %b tdata %h, got tlast %b tdata %h",
                       result_index, beat / GROUP_BEATS, position / 8, 8 * (position % 8), 8 * (position % 8) + 7,
                       expected[128], expected[127:0], seen[128], seen[127:0]));
    end
    result_index++;
    if (result_index == result_end)
      last_result_cycle = cycle;
  endfunction

  // The case starts again once a core reset has acted. Nothing offered
  // means beat 0 follows release. A held beat is taken after release: the
  // port drops it unless it starts a group, and one that starts group g
  // begins that group, so the run finishes the case from there and then
  // loads it once more.
  function automatic void restart_case();
    int beat;

    first_load_cycle = -1;
    last_load_cycle = -1;
    last_result_cycle = -1;
    if (s_load_tvalid) begin
      beat = load_next % load_count;
      held_beats++;
      if (load_beats[beat][259]) begin
        held_starts++;
        load_next = beat;
        load_end = beat == 0 ? load_count : load_count + load_count;
        result_start = GROUP_BEATS * group_of_beat(beat);
        result_end = beat == 0 ? result_count : result_count + result_count;
      end else begin
        load_next = -1;
        load_end = load_count;
        result_start = 0;
        result_end = result_count;
      end
    end else begin
      load_next = 0;
      load_end = load_count;
      result_start = 0;
      result_end = result_count;
      load_pause = 1'b1;
      resume_after_reset = 1'b1;
    end
    result_index = result_start;
  endfunction

  function automatic int group_of_beat(input int beat);
    int group = -1;
    for (int index = 0; index <= beat; index++)
      if (load_beats[index][259])
        group++;
    return group;
  endfunction

  // Core side: reset window, load driver, result checker and watchdog
  always @(posedge clk_core) begin
    cycle++;

    if (core_rst_n === 1'b1)
      core_reset_edges = 0;
    else if (core_reset_edges < 1_000_000)
      core_reset_edges++;
    if (core_reset_edges == RESET_ENTRY_EDGES + 1) begin
      core_reset_acted = 1'b1;
      if (load_run)
        restart_case();
    end
    if (core_reset_edges > RESET_ENTRY_EDGES) begin
      if (s_load_tready !== 1'b0)
        fail($sformatf("s_load_tready is %b during core reset, %0d edges after core_rst_n fell", s_load_tready,
                       core_reset_edges));
      if (m_result_tvalid !== 1'b0)
        fail($sformatf("m_result_tvalid is %b during core reset, %0d edges after core_rst_n fell", m_result_tvalid,
                       core_reset_edges));
    end else if (core_reset_acted && $isunknown({s_load_tready, m_result_tvalid})) begin
      fail($sformatf("a handshake output is unknown after reset (s_load_tready %b, m_result_tvalid %b)",
                     s_load_tready, m_result_tvalid));
    end

    // Load port
    if (s_load_tvalid && s_load_tready === 1'b1) begin
      last_progress = cycle;
      if (first_load_cycle < 0)
        first_load_cycle = cycle;
      load_next++;
      if (load_next == load_end)
        last_load_cycle = cycle;
    end
    if (s_load_tvalid && s_load_tready !== 1'b1) begin
      // the router holds its beat until it is taken
    end else if (load_run && !load_pause && load_next < load_end) begin
      s_load_tvalid <= 1'b1;
      {s_load_tlast, s_load_tuser, s_load_tdata} <= load_beats[load_next % load_count][261:0];
    end else begin
      s_load_tvalid <= 1'b0;
    end

    // Result port, judged once a core reset has acted
    if (core_reset_acted && m_result_tvalid === 1'b1 && m_result_tready === 1'b1)
      check_result_beat();
    if (core_reset_acted && m_result_tvalid === 1'b1 && $isunknown({m_result_tlast, m_result_tdata}))
      fail($sformatf("m_result_tdata or tlast is unknown while tvalid is 1: %b %h", m_result_tlast, m_result_tdata));
    if (ready_percent >= 100)
      m_result_tready <= 1'b1;
    else
      m_result_tready <= random_below(100) < ready_percent;

    // Watchdog
    if (!watchdog_fired && result_index < result_end && cycle - last_progress > STALL_LIMIT) begin
      watchdog_fired = 1'b1;
      fail($sformatf("no beat moved for %0d cycles: load beat %0d of %0d, result beat %0d of %0d, s_load_tready %b, m_result_tvalid %b",
                     STALL_LIMIT, load_next, load_end, result_index, result_end, s_load_tready, m_result_tvalid));
    end
    if (!watchdog_fired && cycle > cycle_limit) begin
      watchdog_fired = 1'b1;
      fail($sformatf("sweep still going after %0d cycles", cycle_limit));
    end

    // A failing run ends shortly after its first error
    if (total_errors() > 0) begin
      fail_grace++;
      if (fail_grace > 200 || total_errors() > 20)
        end_failed();
    end
  end

  // APB side: reset window
  int apb_reset_edges = 0;
  bit apb_reset_acted = 1'b0;

  always @(posedge pclk) begin
    if (presetn === 1'b1)
      apb_reset_edges = 0;
    else if (apb_reset_edges < 1_000_000)
      apb_reset_edges++;
    if (apb_reset_edges > RESET_ENTRY_EDGES) begin
      apb_reset_acted = 1'b1;
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready is %b during APB reset", apb_pready));
    end else if (apb_reset_acted && $isunknown(apb_pready)) begin
      fail("apb_pready is unknown after reset");
    end
  end

  // APB master
  bit apb_wait_allowed = 1'b0;

  // Tasks run from an initial block, where a drive at the pclk edge itself
  // would race the design, so the master drives 1 ns after an edge and
  // samples 1 ns before the next.
  localparam realtime APB_DRIVE_NS = 1.0;
  localparam realtime APB_SAMPLE_NS = 2.0 * PCLK_HALF_NS - 2.0 * APB_DRIVE_NS;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int wait_states = 0;

    // Setup phase
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;

    // Access phase
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_penable = 1'b1;
    forever begin
      #(APB_SAMPLE_NS);
      if (apb_pready === 1'b1)
        break;
      wait_states++;
      if (wait_states > APB_WAIT_LIMIT) begin
        fail($sformatf("APB %s of 0x%03h got no apb_pready in %0d cycles", write ? "write" : "read", address,
                       APB_WAIT_LIMIT));
        break;
      end
      @(posedge pclk);
      #(APB_DRIVE_NS);
    end
    if (wait_states > 0 && !apb_wait_allowed)
      fail($sformatf("APB %s of 0x%03h took %0d wait states outside APB reset", write ? "write" : "read", address,
                     wait_states));
    apb_wait_allowed = 1'b0;
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0)
      fail($sformatf("APB %s of 0x%03h answered apb_pslverr %b", write ? "write" : "read", address, apb_pslverr));

    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    apb_transfer(1'b0, address, 32'h0, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h", what, data, address, value,
                     mask));
  endtask

  // Values from the core domain are read until they match
  task automatic apb_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
      apb_transfer(1'b0, address, 32'h0, data);
      if ((data & mask) === (value & mask))
        return;
    end
    fail($sformatf("%s: 0x%03h still reads 0x%08h after %0d reads, expected 0x%08h under mask 0x%08h", what,
                   address, data, POLL_LIMIT, value, mask));
  endtask

  // Reset control, off the clock edges
  task automatic core_reset_assert();
    #(period_ns * 0.37);
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk_core);
    #(period_ns * 0.58);
    core_rst_n = 1'b1;
    if (resume_after_reset) begin
      resume_after_reset = 1'b0;
      load_pause = 1'b0;
    end
  endtask

  task automatic apb_reset_release();
    @(posedge pclk);
    #(4.3);
    presetn = 1'b1;
    apb_wait_allowed = 1'b1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Both resets are held from time 0
  task automatic power_up();
    #(63.3);
    apb_reset_release();
    core_reset_release();
  endtask

  task automatic start_case();
    first_load_cycle = -1;
    last_load_cycle = -1;
    last_result_cycle = -1;
    result_start = 0;
    result_index = 0;
    result_end = result_count;
    load_next = 0;
    load_end = load_count;
    last_progress = cycle;
    run_start_cycle = cycle;
    load_run = 1'b1;
  endtask

  // A run restarted on a held group start also counts the groups from there to the end
  task automatic check_settled();
    int groups = (result_end - result_start) / GROUP_BEATS;
    apb_poll(GROUPS_ADDR, 32'h0000_FFFF, 32'(groups % 65536), "GROUPS after the last result beat");
    apb_poll(STATUS_ADDR, 32'h3, 32'h0, "STATUS once every result is read");
    apb_expect(ERROR_ADDR, 32'h1, 32'h0, "ERROR.LOAD after a well-formed load");
    apb_expect(CTRL_ADDR, 32'h1, 32'h1, "CTRL.ENABLE is kept through core resets");
  endtask

  function automatic string offset_text(input int offset);
    return offset < 0 ? $sformatf("%0d cycles before", -offset) : $sformatf("%0d cycles after", offset);
  endfunction

  // A run reset before its last load beat never takes that beat, so a negative
  // offset is counted from the run's first load beat plus the clean run's load span.
  task automatic reset_at(input int offset, input longint load_span, input int hold_cycles);
    if (offset < 0) begin
      wait (first_load_cycle >= 0);
      wait (cycle >= first_load_cycle + load_span + offset);
    end else begin
      wait (last_load_cycle >= 0);
      wait (cycle >= last_load_cycle + offset);
    end
    core_reset_assert();
    wait (core_reset_edges > RESET_ENTRY_EDGES);
    core_cycles(hold_cycles);
    core_reset_release();
  endtask

  initial begin
    longint load_span;
    longint settle_cycles;
    longint clean_cycles;
    int hold_cycles;
    int last_offset;
    int planned;
    int resets = 0;
    int clean_runs = 0;
    int highest = 0;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("step=%d", step));
    void'($value$plusargs("margin=%d", margin));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    hold_cycles = int'(RESET_HOLD_NS / period_ns) + 1;
    $display("reset sweep on case %s, step %0d, result ready %0d%%, clk_core period %0.3f ns, reset held %0d cycles",
             case_name, step, ready_percent, period_ns, hold_cycles);
    if (step < 1) begin
      fail($sformatf("step must be at least 1, got %0d", step));
      end_failed();
    end
    read_case();

    // Clean run, which also measures the sweep
    power_up();
    apb_write(CTRL_ADDR, 32'h1);
    start_case();
    wait (result_index >= result_end);
    load_span = last_load_cycle - first_load_cycle;
    settle_cycles = last_result_cycle - last_load_cycle;
    clean_cycles = last_result_cycle - run_start_cycle;
    check_settled();
    $display("clean run: %0d cycles, last load beat %0d cycles after the first, last result beat %0d cycles after it",
             clean_cycles, load_span, settle_cycles);

    // Sweep range, from the first load beat unless given
    first_offset = -int'(load_span);
    void'($value$plusargs("first=%d", first_offset));
    if (first_offset < -load_span)
      first_offset = -int'(load_span);
    last_offset = int'(settle_cycles) + margin;
    planned = (last_offset - first_offset + step - 1) / step;
    cycle_limit = cycle + longint'(planned + 1) * (2 * clean_cycles + load_span + RUN_ALLOWANCE);

    // Sweep
    for (int offset = first_offset; offset < last_offset; offset += step) begin
      start_case();
      reset_at(offset, load_span, hold_cycles);
      resets++;
      highest = offset;
      apb_poll(GROUPS_ADDR, 32'h0000_FFFF, 32'h0, "GROUPS after a core reset");
      wait (result_index >= result_end);
      check_settled();
      clean_runs++;
    end

    if (resets == 0)
      fail($sformatf("no offset from %0d below %0d, so the sweep applied no core reset", first_offset, last_offset));
    $display("reset sweep: %0d core resets from %s to %s the last load beat, %0d with a load beat held (%0d a group start), %0d clean runs after them",
             resets, offset_text(first_offset), offset_text(highest), held_beats, held_starts, clean_runs);
    end_passed();
  end

endmodule
