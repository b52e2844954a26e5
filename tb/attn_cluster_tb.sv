// Cluster testbench, checked beat for beat against the reference model's vectors
`timescale 1ns/1ps

module attn_cluster_tb;

  localparam int MAX_LOAD_BEATS = 8192;
  localparam int MAX_RESULT_BEATS = 4096;
  localparam int MAX_GROUPS = 128;
  localparam int GROUP_BEATS = 64;

  // Reset assertion passes two synchronizer flops and then the port flop, so a
  // handshake may still complete on the first three rising edges after a reset
  // input falls. From the fourth edge until release the port must be closed.
  localparam int RESET_ENTRY_EDGES = 3;

  // A group loaded alone reaches the gap of its first block about 285 cycles after
  // its last load beat is taken, and the exp2 pipes of tile 0 are busy from about
  // 300 to 316 cycles after it. A core reset asserted 300 cycles after that beat
  // acts inside this window.
  localparam int GAP_RESET_DELAY = 300;

  localparam longint STALL_LIMIT = 6000;
  localparam longint CYCLE_LIMIT = 150000;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int POLL_LIMIT = 40;

  localparam realtime PCLK_PHASE_NS = 3.217;
  localparam realtime PCLK_HALF_NS = 5.0;

  localparam logic [11:0] CTRL_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h004;
  localparam logic [11:0] GROUPS_ADDR = 12'h008;
  localparam logic [11:0] ERROR_ADDR = 12'h00C;
  localparam logic [11:0] ID_ADDR = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4154_0001 | (32'(attn_pkg::LANES) << 8);

  localparam logic [2:0] KIND_KEY = 3'd2;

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

  // Run selection
  string test_name = "workload";
  string case_name = "workload";
  string case_dir = "tests/cases";
  int unsigned seed = 1;

  // Error reporting
  int error_count = 0;
  string first_error = "";
  int fail_grace = 0;

  function automatic int total_errors();
    return error_count + core_edge_errors + apb_edge_errors + result_rule_errors;
  endfunction

  // A port rule may have failed before the bench's own checks did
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
    $display("BENCH FAIL test=%s case=%s: %s (%0d errors)", test_name, case_name, first_error, total_errors());
    $error("bench failed");
    $finish;
  endtask

  task automatic end_passed();
    if (total_errors() > 0)
      end_failed();
    $display("BENCH PASS");
    $finish;
  endtask

  // Run-local random numbers, so that runs repeat in every simulator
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
  int group_first_beat [MAX_GROUPS];
  int group_blocks [MAX_GROUPS];

  function automatic bit file_readable(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_case();
    string folder = {case_dir, "/", case_name};
    int groups_seen = 0;
    int blocks_seen = 0;

    foreach (case_info[line])
      case_info[line] = 'x;
    if (!file_readable({folder, "/info.hex"}) || !file_readable({folder, "/load.hex"})
        || !file_readable({folder, "/expect.hex"})) begin
      fail($sformatf("case %s is missing one of load.hex, expect.hex and info.hex", folder));
      end_failed();
    end
    $readmemh({folder, "/info.hex"}, case_info);
    if ($isunknown(case_info[0]) || $isunknown(case_info[1]) || $isunknown(case_info[3])
        || case_info[0] == 0 || case_info[0] > MAX_LOAD_BEATS - 8 || case_info[1] > MAX_RESULT_BEATS / 2) begin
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
      if (load_beats[beat][259]) begin
        if (groups_seen == MAX_GROUPS) begin
          fail($sformatf("%s has more than %0d groups", folder, MAX_GROUPS));
          end_failed();
        end
        group_first_beat[groups_seen] = beat;
        group_blocks[groups_seen] = 0;
        groups_seen++;
      end else if (groups_seen == 0) begin
        fail($sformatf("%s does not begin with a group start", folder));
        end_failed();
      end
      if (load_beats[beat][261]) begin
        group_blocks[groups_seen - 1]++;
        blocks_seen++;
      end
    end
    group_count = groups_seen;
    block_count = blocks_seen;
    if (case_info[2] != 32'(group_count) || case_info[3] != 32'(block_count)
        || result_count != GROUP_BEATS * group_count) begin
      fail($sformatf("%s: info.hex gives %0d groups and %0d blocks, load.hex holds %0d and %0d, expect.hex %0d beats",
                     folder, case_info[2], case_info[3], group_count, block_count, result_count));
      end_failed();
    end
    $display("case %s: %0d load beats, %0d groups, %0d blocks, %0d result beats",
             case_name, load_count, group_count, block_count, result_count);
  endtask

  // Load beat index of key beat `beat` of block `block` in group `group`, or -1
  function automatic int key_beat_index(input int group, input int block, input int beat);
    int blocks_seen = 0;
    int keys_seen = 0;
    if (group >= group_count)
      return -1;
    for (int index = group_first_beat[group]; index < load_count; index++) begin
      if (index > group_first_beat[group] && load_beats[index][259])
        return -1;
      if (blocks_seen == block && load_beats[index][258:256] == KIND_KEY) begin
        if (keys_seen == beat)
          return index;
        keys_seen++;
      end
      if (load_beats[index][261])
        blocks_seen++;
    end
    return -1;
  endfunction

  // State of the load driver and result checker
  longint cycle = 0;
  int core_reset_edges = 0;
  bit core_reset_acted = 1'b0;
  bit restart_on_core_reset = 1'b0;
  bit resume_after_reset = 1'b0;

  bit load_run = 1'b0;
  bit load_pause = 1'b0;
  bit load_restart = 1'b0;
  bit held_beat_taken = 1'b0;
  int load_next = 0;
  int load_end = 0;
  int load_gap = 0;
  int load_gap_percent = 0;

  int result_index = 0;
  int result_end = 0;
  int ready_percent = 100;
  bit result_hold = 1'b0;
  int stall_at_beat = -1;
  int stall_cycles = 0;
  int stall_left = 0;
  longint group_done_cycle [MAX_GROUPS];
  realtime group_done_ns [MAX_GROUPS];
  longint last_progress = 0;
  realtime last_result_ns = 0.0;

  bit watchdog_fired = 1'b0;

  // Restart of the case once a core reset has taken hold. A beat still held by
  // the router is taken after release and thrown away by the load port, and the
  // case then starts again from its first group.
  function automatic void restart_case();
    result_index = 0;
    load_gap = 0;
    stall_left = 0;
    foreach (group_done_cycle[group])
      group_done_cycle[group] = 0;
    if (s_load_tvalid) begin
      load_restart = 1'b1;
    end else begin
      load_next = 0;
      load_pause = 1'b1;
      resume_after_reset = 1'b1;
    end
  endfunction

  function automatic void check_result_beat();
    logic [128:0] expected;
    logic [128:0] seen;
    int group;
    int position;
    logic [7:0] wrong_dims;

    last_progress = cycle;
    seen = {m_result_tlast, m_result_tdata};
    if (result_index >= result_end) begin
      fail($sformatf("result beat %0d was offered and taken, but only %0d were due at this point (tlast %b, tdata %h)",
                     result_index, result_end, m_result_tlast, m_result_tdata));
    end else begin
      expected = expected_beats[result_index][128:0];
      group = result_index / GROUP_BEATS;
      position = result_index % GROUP_BEATS;
      if (seen !== expected) begin
        for (int dim = 0; dim < 8; dim++)
          wrong_dims[dim] = seen[16 * dim +: 16] !== expected[16 * dim +: 16];
        fail($sformatf("result beat %0d (group %0d, row %0d, dims %0d to %0d, wrong dims mask %b): expected tlast %b tdata %h, got tlast %b tdata %h",
                       result_index, group, position / 8, 8 * (position % 8), 8 * (position % 8) + 7, wrong_dims,
                       expected[128], expected[127:0], seen[128], seen[127:0]));
      end
      if (expected[128]) begin
        group_done_cycle[group] = cycle;
        group_done_ns[group] = $realtime;
      end
    end
    last_result_ns = $realtime;
    result_index++;
    if (result_index == stall_at_beat)
      stall_left = stall_cycles;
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
      if (restart_on_core_reset)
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
      if (load_restart) begin
        load_restart = 1'b0;
        held_beat_taken = 1'b1;
        load_next = 0;
      end else begin
        load_next++;
      end
      if (load_gap_percent > 0 && random_below(100) < load_gap_percent)
        load_gap = 1 + random_below(8);
    end
    if (s_load_tvalid && s_load_tready !== 1'b1) begin
      // the router holds its beat until it is taken
    end else if (load_gap > 0) begin
      load_gap--;
      s_load_tvalid <= 1'b0;
    end else if (load_run && !load_pause && load_next < load_end) begin
      s_load_tvalid <= 1'b1;
      {s_load_tlast, s_load_tuser, s_load_tdata} <= load_beats[load_next][261:0];
    end else begin
      s_load_tvalid <= 1'b0;
    end

    // Result port, judged once a core reset has acted, since the port's registers start at random
    if (core_reset_acted && m_result_tvalid === 1'b1 && m_result_tready === 1'b1)
      check_result_beat();
    if (core_reset_acted && m_result_tvalid === 1'b1 && $isunknown({m_result_tlast, m_result_tdata}))
      fail($sformatf("m_result_tdata or tlast is unknown while tvalid is 1: %b %h", m_result_tlast, m_result_tdata));
    if (stall_left > 0) begin
      stall_left--;
      m_result_tready <= 1'b0;
    end else if (result_hold) begin
      m_result_tready <= 1'b0;
    end else if (ready_percent >= 100) begin
      m_result_tready <= 1'b1;
    end else begin
      m_result_tready <= random_below(100) < ready_percent;
    end

    // Watchdog
    if (!watchdog_fired && result_index < result_end && cycle - last_progress > STALL_LIMIT) begin
      watchdog_fired = 1'b1;
      fail($sformatf("no beat moved for %0d cycles: load beat %0d of %0d, result beat %0d of %0d, s_load_tready %b, m_result_tvalid %b",
                     STALL_LIMIT, load_next, load_end, result_index, result_end, s_load_tready, m_result_tvalid));
    end
    if (!watchdog_fired && cycle > CYCLE_LIMIT) begin
      watchdog_fired = 1'b1;
      fail($sformatf("run still going after %0d cycles", CYCLE_LIMIT));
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

  // The APB master drives 1 ns after a pclk edge and samples 1 ns before the
  // next one. Tasks run from an initial block, where the simulator may apply
  // assignments at once, so driving on the edge itself would race the design.
  localparam realtime APB_DRIVE_NS = 1.0;
  localparam realtime APB_SAMPLE_NS = 2.0 * PCLK_HALF_NS - 2.0 * APB_DRIVE_NS;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output logic slave_error);
    int wait_states = 0;

    // Setup phase
    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? strobe : 4'h0;

    // Access phase, extended until apb_pready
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
      fail($sformatf("APB %s of 0x%03h took %0d wait states, none are allowed outside reset",
                     write ? "write" : "read", address, wait_states));
    apb_wait_allowed = 1'b0;
    read_data = apb_prdata;
    slave_error = apb_pslverr;

    @(posedge pclk);
    #(APB_DRIVE_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    logic slave_error;
    apb_transfer(1'b1, address, data, strobe, unused, slave_error);
    if (slave_error !== 1'b0)
      fail($sformatf("APB write of 0x%03h answered apb_pslverr %b", address, slave_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic slave_error;
    apb_transfer(1'b0, address, 32'h0, 4'h0, data, slave_error);
    if (slave_error !== 1'b0)
      fail($sformatf("APB read of 0x%03h answered apb_pslverr %b", address, slave_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h under mask 0x%08h", what, data, address, value,
                     mask));
  endtask

  // Values that cross from the core domain are read until they match
  task automatic apb_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
      apb_read(address, data);
      if ((data & mask) === (value & mask))
        return;
    end
    fail($sformatf("%s: 0x%03h still reads 0x%08h after %0d reads, expected 0x%08h under mask 0x%08h", what,
                   address, data, POLL_LIMIT, value, mask));
  endtask

  task automatic apb_expect_unmapped(input logic [11:0] address);
    logic [31:0] data;
    logic slave_error;
    apb_transfer(1'b0, address, 32'h0, 4'h0, data, slave_error);
    if (slave_error !== 1'b1 || data !== 32'h0)
      fail($sformatf("APB read of unmapped 0x%03h gave apb_pslverr %b and data 0x%08h, expected 1 and 0", address,
                     slave_error, data));
    apb_transfer(1'b1, address, 32'hFFFF_FFFF, 4'hF, data, slave_error);
    if (slave_error !== 1'b1)
      fail($sformatf("APB write of unmapped 0x%03h gave apb_pslverr %b, expected 1", address, slave_error));
  endtask

  // Reset control, always off the clock edges
  task automatic core_reset_assert();
    @(posedge clk_core);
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

  task automatic apb_reset_assert();
    @(posedge pclk);
    #(3.1);
    presetn = 1'b0;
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
    result_index = 0;
    result_end = result_count;
    load_next = 0;
    load_end = load_count;
    last_progress = cycle;
    load_run = 1'b1;
  endtask

  task automatic wait_results(input int count);
    last_progress = cycle;
    wait (result_index >= count);
  endtask

  task automatic check_settled(input int groups_done);
    apb_poll(GROUPS_ADDR, 32'h0000_FFFF, 32'(groups_done % 65536), "GROUPS after the last result beat");
    apb_poll(STATUS_ADDR, 32'h3, 32'h0, "STATUS once every result is read");
    apb_expect(ERROR_ADDR, 32'h1, 32'h0, "ERROR.LOAD after a well-formed load");
    apb_expect(CTRL_ADDR, 32'h1, 32'h1, "CTRL.ENABLE at the end of the run");
  endtask

  task automatic check_id(output int lanes);
    logic [31:0] id;
    apb_read(ID_ADDR, id);
    lanes = int'(id[15:8]);
    if (id !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", id, ID_VALUE));
  endtask

  // Run 1: sustained workload, throughput and power windows
  task automatic run_workload();
    int lanes;
    longint cycles;
    int blocks;
    realtime idle_start_ns;
    realtime idle_end_ns;

    power_up();
    check_id(lanes);
    apb_write(CTRL_ADDR, 32'h1);
    start_case();
    wait_results(result_count);
    if (group_count < 4) begin
      fail($sformatf("the workload case needs 4 groups for the throughput figure, it has %0d", group_count));
      return;
    end
    cycles = group_done_cycle[3] - group_done_cycle[1];
    blocks = group_blocks[2] + group_blocks[3];

    core_cycles(200);
    idle_start_ns = $realtime;
    core_cycles(2000);
    idle_end_ns = $realtime;
    check_settled(group_count);

    if (cycles % blocks == 0)
      $display("FIGURE block_cycles %0d", cycles / blocks);
    else
      $display("FIGURE block_cycles %0.2f", real'(cycles) / real'(blocks));
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE load_start_ns %0.3f", group_done_ns[1]);
    $display("FIGURE load_end_ns %0.3f", group_done_ns[3]);
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
  endtask

  // Runs 2 to 4: the whole case under the given port conditions
  task automatic run_traffic();
    power_up();
    apb_write(CTRL_ADDR, 32'h1);
    start_case();
    wait_results(result_count);
    check_settled(group_count);
  endtask

  // Run 5: core reset while the router holds a key beat in the middle of a block
  task automatic run_core_reset();
    int target;

    power_up();
    apb_write(CTRL_ADDR, 32'h1);
    target = key_beat_index(group_count > 1 ? 1 : 0, 0, 40);
    if (target < 0) begin
      fail($sformatf("case %s has no key beat 40 to reset on", case_name));
      return;
    end
    restart_on_core_reset = 1'b1;
    start_case();
    wait (load_next == target && s_load_tvalid === 1'b1);
    core_reset_assert();

    // Registers keep their values while the core is in reset
    core_cycles(100);
    apb_poll(STATUS_ADDR, 32'h1, 32'h1, "STATUS.CORE_RESET during core reset");
    apb_expect(CTRL_ADDR, 32'h1, 32'h1, "CTRL.ENABLE during core reset");
    apb_expect(ERROR_ADDR, 32'h1, 32'h0, "ERROR.LOAD during core reset");
    core_cycles(150);
    if (!s_load_tvalid)
      fail("the router holds no beat across the core reset, so the stale beat is not tested");

    core_reset_release();
    apb_poll(STATUS_ADDR, 32'h1, 32'h0, "STATUS.CORE_RESET after release");
    wait (held_beat_taken);
    wait_results(result_count);
    check_settled(group_count);

    // Core reset in the gap of the first group's first block, loaded alone
    start_case();
    load_end = group_count > 1 ? group_first_beat[1] : load_count;
    wait (load_next == load_end);
    core_cycles(GAP_RESET_DELAY);
    core_reset_assert();
    core_cycles(100);
    load_end = load_count;
    core_reset_release();
    wait_results(result_count);
    check_settled(group_count);
  endtask

  // Run 6: core reset while a result beat waits for tready
  task automatic run_core_reset_readout();
    int waited = 0;

    power_up();
    apb_write(CTRL_ADDR, 32'h1);
    restart_on_core_reset = 1'b1;
    start_case();
    wait_results(10);
    load_pause = 1'b1;
    wait (s_load_tvalid === 1'b0);
    result_hold = 1'b1;
    while (waited < 20) begin
      @(posedge clk_core);
      if (m_result_tvalid === 1'b1)
        waited++;
    end
    core_reset_assert();

    // Offer tready inside the reset, where no beat may be taken
    core_cycles(RESET_ENTRY_EDGES + 2);
    result_hold = 1'b0;
    core_cycles(100);
    apb_poll(STATUS_ADDR, 32'h1, 32'h1, "STATUS.CORE_RESET during core reset");
    core_cycles(100);

    core_reset_release();
    wait_results(result_count);
    check_settled(group_count);
  endtask

  // Run 7: APB reset in the middle of a group
  task automatic run_apb_reset();
    logic [31:0] data;

    if (group_count < 4) begin
      fail($sformatf("the APB reset run needs a case of 4 groups, %s has %0d", case_name, group_count));
      return;
    end
    power_up();
    apb_write(CTRL_ADDR, 32'h1);
    start_case();

    // Group 1 is streaming while group 0 is read out; group 2 must then wait
    result_end = 2 * GROUP_BEATS;
    wait_results(10);
    apb_reset_assert();
    repeat (6) @(posedge pclk);
    apb_reset_release();
    apb_expect(CTRL_ADDR, 32'hFFFF_FFFF, 32'h0, "CTRL after APB reset");
    apb_expect(ERROR_ADDR, 32'h1, 32'h0, "ERROR after APB reset");
    wait_results(2 * GROUP_BEATS);
    apb_poll(GROUPS_ADDR, 32'h0000_FFFF, 32'h2, "GROUPS is kept through an APB reset");
    core_cycles(1500);
    if (result_index != 2 * GROUP_BEATS)
      fail("a group started after APB reset had cleared CTRL.ENABLE");

    // A write in the first pclk cycle after release restarts traffic
    apb_reset_assert();
    repeat (6) @(posedge pclk);
    apb_reset_release();
    apb_write(CTRL_ADDR, 32'h1);
    result_end = result_count;
    wait_results(result_count);
    check_settled(group_count);
  endtask

  // Run 8: register map, load error, group count
  task automatic run_registers();
    logic [31:0] data;
    int lanes;
    int misordered;
    int second_copy;

    // Reset values, the first access right after release
    power_up();
    apb_expect(CTRL_ADDR, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
    apb_poll(STATUS_ADDR, 32'h3, 32'h0, "STATUS after reset");
    apb_expect(GROUPS_ADDR, 32'h0000_FFFF, 32'h0, "GROUPS reset value");
    apb_expect(ERROR_ADDR, 32'h1, 32'h0, "ERROR reset value");
    check_id(lanes);

    // Byte strobes
    apb_write(CTRL_ADDR, 32'h1, 4'b0000);
    apb_expect(CTRL_ADDR, 32'h1, 32'h0, "CTRL after a write with no byte strobed");
    apb_write(CTRL_ADDR, 32'hFFFF_FFFF, 4'b1110);
    apb_expect(CTRL_ADDR, 32'h1, 32'h0, "CTRL after a write without byte 0");
    apb_write(CTRL_ADDR, 32'h1, 4'b0001);
    apb_expect(CTRL_ADDR, 32'h1, 32'h1, "CTRL after a write of byte 0");
    apb_write(CTRL_ADDR, 32'h0, 4'b1110);
    apb_expect(CTRL_ADDR, 32'h1, 32'h1, "CTRL after clearing bytes 3 to 1 only");
    apb_write(CTRL_ADDR, 32'h0);
    apb_expect(CTRL_ADDR, 32'h1, 32'h0, "CTRL after a full write of 0");

    // Read-only registers
    apb_write(STATUS_ADDR, 32'hFFFF_FFFF);
    apb_expect(STATUS_ADDR, 32'h3, 32'h0, "STATUS after a write");
    apb_write(GROUPS_ADDR, 32'hFFFF_FFFF);
    apb_expect(GROUPS_ADDR, 32'h0000_FFFF, 32'h0, "GROUPS after a write");
    apb_write(ID_ADDR, 32'h0);
    apb_expect(ID_ADDR, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");

    // Unmapped offsets, including aliases of CTRL
    apb_expect_unmapped(12'h014);
    apb_expect_unmapped(12'h018);
    apb_expect_unmapped(12'h020);
    apb_expect_unmapped(12'h100);
    apb_expect_unmapped(12'h800);
    apb_expect_unmapped(12'hFFC);
    apb_expect_unmapped(12'h001);
    apb_expect(CTRL_ADDR, 32'h1, 32'h0, "CTRL after writes to unmapped offsets");
    apb_expect(ERROR_ADDR, 32'h1, 32'h0, "ERROR after writes to unmapped offsets");

    // A key beat where query beat 1 belongs
    misordered = load_count;
    load_beats[misordered] = load_beats[0];
    load_beats[misordered + 1] = load_beats[key_beat_index(0, 0, 0)];
    load_next = misordered;
    load_end = misordered + 2;
    load_run = 1'b1;
    wait (load_next == misordered + 2);
    apb_poll(ERROR_ADDR, 32'h1, 32'h1, "ERROR.LOAD after a misordered load beat");
    apb_write(ERROR_ADDR, 32'h0);
    apb_expect(ERROR_ADDR, 32'h1, 32'h1, "ERROR.LOAD after writing 0");
    apb_write(ERROR_ADDR, 32'h1, 4'b0000);
    apb_expect(ERROR_ADDR, 32'h1, 32'h1, "ERROR.LOAD after writing 1 with no byte strobed");

    // Core reset after the load error, as the host must apply
    core_reset_assert();
    core_cycles(100);
    apb_poll(STATUS_ADDR, 32'h1, 32'h1, "STATUS.CORE_RESET during core reset");
    apb_expect(ERROR_ADDR, 32'h1, 32'h1, "ERROR.LOAD is kept through a core reset");
    core_reset_release();
    apb_poll(STATUS_ADDR, 32'h1, 32'h0, "STATUS.CORE_RESET after release");
    apb_write(ERROR_ADDR, 32'h1);
    apb_expect(ERROR_ADDR, 32'h1, 32'h0, "ERROR.LOAD after writing 1");

    // Two groups, counted one by one; the first is held at the result port
    second_copy = misordered + 2;
    for (int beat = 0; beat < load_count; beat++)
      load_beats[second_copy + beat] = load_beats[beat];
    for (int beat = 0; beat < result_count; beat++)
      expected_beats[result_count + beat] = expected_beats[beat];
    apb_write(CTRL_ADDR, 32'h1);
    result_hold = 1'b1;
    start_case();
    wait (m_result_tvalid === 1'b1);
    apb_expect(STATUS_ADDR, 32'h2, 32'h2, "STATUS.BUSY while results wait to be read");
    result_hold = 1'b0;
    wait_results(result_count);
    apb_poll(GROUPS_ADDR, 32'h0000_FFFF, 32'(group_count), "GROUPS after the first copy");
    result_end = 2 * result_count;
    load_next = second_copy;
    load_end = second_copy + load_count;
    wait_results(2 * result_count);
    apb_poll(GROUPS_ADDR, 32'h0000_FFFF, 32'(2 * group_count), "GROUPS after the second copy");
    apb_poll(STATUS_ADDR, 32'h3, 32'h0, "STATUS once every result is read");

    // GROUPS belongs to the core: an APB reset keeps it, a core reset clears it
    apb_reset_assert();
    repeat (6) @(posedge pclk);
    apb_reset_release();
    apb_expect(CTRL_ADDR, 32'h1, 32'h0, "CTRL after APB reset");
    apb_expect(GROUPS_ADDR, 32'h0000_FFFF, 32'(2 * group_count), "GROUPS is kept through an APB reset");
    core_reset_assert();
    core_cycles(200);
    core_reset_release();
    apb_poll(GROUPS_ADDR, 32'h0000_FFFF, 32'h0, "GROUPS after a core reset");
    apb_read(ERROR_ADDR, data);
    if (data[0] !== 1'b0)
      fail("ERROR.LOAD set again without a load error");

    // Group start beats with a wrong flag, first while the port waits after the core reset
    apb_write(CTRL_ADDR, 32'h1);
    check_start_flags();
  endtask

  // Run 9: one group of one block, each port used in the first cycle after its reset
  task automatic run_minimal();
    #(63.3);
    core_reset_release();
    start_case();
    apb_reset_release();
    apb_write(CTRL_ADDR, 32'h1);
    wait_results(result_count);
    check_settled(group_count);
  endtask

  // A group start beat that also carries group end or TLAST does not match the beat order, so it
  // sets ERROR.LOAD, and as a group start it begins a new group, here followed by the rest of that
  // group. Once while the port waits for a group start, once after a complete group and once in
  // the middle of one. The case's vectors are copied behind those already used.
  task automatic check_start_flags();
    int next;
    int segment_start [3];
    int segment_end [3];
    int results_before;
    logic [31:0] groups_before;
    logic [263:0] flagged;

    apb_read(GROUPS_ADDR, groups_before);
    results_before = result_index;
    next = load_end;
    for (int copy = 0; copy < 3; copy++) begin
      segment_start[copy] = next;
      if (copy == 2)
        for (int beat = 0; beat < 30; beat++)
          load_beats[next++] = load_beats[beat];
      flagged = load_beats[0];
      flagged[260] = copy != 1;
      flagged[261] = copy != 0;
      load_beats[next++] = flagged;
      for (int beat = 1; beat < load_count; beat++)
        load_beats[next++] = load_beats[beat];
      segment_end[copy] = next;
      for (int beat = 0; beat < result_count; beat++)
        expected_beats[results_before + copy * result_count + beat] = expected_beats[beat];
    end

    for (int copy = 0; copy < 3; copy++) begin
      result_end = results_before + (copy + 1) * result_count;
      load_next = segment_start[copy];
      load_end = segment_end[copy];
      last_progress = cycle;
      load_run = 1'b1;
      wait_results(result_end);
      apb_poll(ERROR_ADDR, 32'h1, 32'h1, "ERROR.LOAD after a group start beat with group end or TLAST");
      apb_write(ERROR_ADDR, 32'h1);
      apb_expect(ERROR_ADDR, 32'h1, 32'h0, "ERROR.LOAD after writing 1");
    end
    apb_poll(GROUPS_ADDR, 32'h0000_FFFF, (groups_before + 32'(3 * group_count)) & 32'hFFFF,
             "GROUPS after the groups with a flagged start beat");
    apb_poll(STATUS_ADDR, 32'h3, 32'h0, "STATUS once every result is read");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    foreach (group_done_cycle[group]) begin
      group_done_cycle[group] = 0;
      group_done_ns[group] = 0.0;
    end
    $display("test %s, case %s, seed %0d, clk_core period %0.3f ns", test_name, case_name, seed, period_ns);

    read_case();
    case (test_name)
      "workload":
        run_workload();
      "backpressure": begin
        ready_percent = 60;
        stall_at_beat = GROUP_BEATS + 20;
        stall_cycles = 650;
        run_traffic();
      end
      "specials":
        run_traffic();
      "gaps": begin
        load_gap_percent = 25;
        ready_percent = 70;
        run_traffic();
      end
      "core_reset":
        run_core_reset();
      "core_reset_readout":
        run_core_reset_readout();
      "apb_reset":
        run_apb_reset();
      "registers":
        run_registers();
      "minimal":
        run_minimal();
      default:
        fail($sformatf("no test named %s", test_name));
    endcase
    end_passed();
  end

endmodule
