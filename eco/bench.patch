--- a/tb/attn_cluster_tb.sv
+++ b/tb/attn_cluster_tb.sv
@@ -32,7 +32,7 @@
   localparam logic [11:0] GROUPS_ADDR = 12'h008;
   localparam logic [11:0] ERROR_ADDR = 12'h00C;
   localparam logic [11:0] ID_ADDR = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h4154_0001 | (32'(attn_pkg::LANES) << 8);
+  localparam logic [31:0] ID_VALUE = 32'h4154_0002 | (32'(attn_pkg::LANES) << 8);
 
   localparam logic [2:0] KIND_KEY = 3'd2;
 
@@ -322,6 +322,7 @@
   int stall_at_beat = -1;
   int stall_cycles = 0;
   int stall_left = 0;
+  int nan_hold_beat = -1;
   longint group_done_cycle [MAX_GROUPS];
   realtime group_done_ns [MAX_GROUPS];
   longint last_progress = 0;
@@ -329,6 +330,83 @@
 
   bit watchdog_fired = 1'b0;
 
+  // ERROR.NAN reference
+  // A NaN beat must show in ERROR.NAN within eight pclk cycles. Beats close to a clear or a
+  // reset may show or not, so each read of the bit is judged as must, may or must not.
+  localparam realtime NAN_LATENCY_NS = 8 * 2.0 * PCLK_HALF_NS;
+  localparam realtime NEVER_NS = 1.0e30;
+
+  realtime result_beat_ns [MAX_RESULT_BEATS];
+  realtime nan_beat_ns [$];
+  bit nan_beat_lost [$];
+  realtime nan_clear_ns = 0.0;
+  realtime nan_apb_ready_ns = NEVER_NS;
+
+  function automatic void nan_beat_taken();
+    nan_beat_ns.push_back($realtime);
+    nan_beat_lost.push_back(core_rst_n !== 1'b1);
+  endfunction
+
+  // A NaN beat in the last eight pclk cycles before a core reset may be lost
+  function automatic void nan_core_reset();
+    foreach (nan_beat_ns[index])
+      if (nan_beat_ns[index] + NAN_LATENCY_NS > $realtime)
+        nan_beat_lost[index] = 1'b1;
+  endfunction
+
+  // A clear in the access cycle starting at clear_ns removes what landed before that cycle.
+  // A beat taken from then on lands in that cycle at the earliest, where it wins.
+  function automatic void nan_clear(input realtime clear_ns);
+    nan_clear_ns = clear_ns;
+    while (nan_beat_ns.size() > 0 && nan_beat_ns[0] + NAN_LATENCY_NS <= clear_ns) begin
+      void'(nan_beat_ns.pop_front());
+      void'(nan_beat_lost.pop_front());
+    end
+  endfunction
+
+  function automatic bit nan_must_show(input realtime read_ns);
+    foreach (nan_beat_ns[index])
+      if (!nan_beat_lost[index] && nan_beat_ns[index] >= nan_clear_ns && nan_beat_ns[index] >= nan_apb_ready_ns
+          && nan_beat_ns[index] + NAN_LATENCY_NS <= read_ns)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic bit nan_may_show(input realtime end_ns);
+    foreach (nan_beat_ns[index])
+      if (nan_beat_ns[index] + NAN_LATENCY_NS > nan_clear_ns && nan_beat_ns[index] < end_ns)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // First result beat of a group whose first value is the NaN of a NaN row, or -1
+  function automatic int first_nan_beat(input int first_beat);
+    for (int beat = first_beat; beat < first_beat + GROUP_BEATS; beat++)
+      if (expected_beats[beat][15:0] == 16'h7FC0)
+        return beat;
+    return -1;
+  endfunction
+
+  // The first beat of a NaN row
+  function automatic bit row_nan_start(input int beat);
+    return beat % 8 == 0 && expected_beats[beat][15:0] == 16'h7FC0;
+  endfunction
+
+  function automatic int next_row_nan_start(input int first_beat);
+    for (int beat = first_beat; beat < result_count; beat++)
+      if (row_nan_start(beat))
+        return beat;
+    return -1;
+  endfunction
+
+  function automatic int nan_beat_count();
+    int count = 0;
+    for (int beat = 0; beat < result_count; beat++)
+      if (expected_beats[beat][15:0] == 16'h7FC0)
+        count++;
+    return count;
+  endfunction
+
   // Restart of the case once a core reset has taken hold. A beat still held by
   // the router is taken after release and thrown away by the load port, and the
   // case then starts again from its first group.
@@ -374,6 +452,9 @@
         group_done_cycle[group] = cycle;
         group_done_ns[group] = $realtime;
       end
+      result_beat_ns[result_index] = $realtime;
+      if (expected[15:0] == 16'h7FC0)
+        nan_beat_taken();
     end
     last_result_ns = $realtime;
     result_index++;
@@ -439,7 +520,7 @@
     if (stall_left > 0) begin
       stall_left--;
       m_result_tready <= 1'b0;
-    end else if (result_hold) begin
+    end else if (result_hold || result_index == nan_hold_beat) begin
       m_result_tready <= 1'b0;
     end else if (ready_percent >= 100) begin
       m_result_tready <= 1'b1;
@@ -486,6 +567,9 @@
 
   // APB master
   bit apb_wait_allowed = 1'b0;
+  realtime apb_setup_ns = 0.0;
+  realtime apb_access_ns = 0.0;
+  realtime apb_sample_ns = 0.0;
 
   // The APB master drives 1 ns after a pclk edge and samples 1 ns before the
   // next one. Tasks run from an initial block, where the simulator may apply
@@ -499,6 +583,7 @@
 
     // Setup phase
     @(posedge pclk);
+    apb_setup_ns = $realtime;
     #(APB_DRIVE_NS);
     apb_psel = 1'b1;
     apb_penable = 1'b0;
@@ -509,6 +594,7 @@
 
     // Access phase, extended until apb_pready
     @(posedge pclk);
+    apb_access_ns = $realtime;
     #(APB_DRIVE_NS);
     apb_penable = 1'b1;
     forever begin
@@ -522,6 +608,7 @@
         break;
       end
       @(posedge pclk);
+      apb_access_ns = $realtime;
       #(APB_DRIVE_NS);
     end
     if (wait_states > 0 && !apb_wait_allowed)
@@ -530,6 +617,9 @@
     apb_wait_allowed = 1'b0;
     read_data = apb_prdata;
     slave_error = apb_pslverr;
+    apb_sample_ns = $realtime;
+    if (write && address == ERROR_ADDR && strobe[0] && data[1] && apb_pready === 1'b1)
+      nan_clear(apb_access_ns);
 
     @(posedge pclk);
     #(APB_DRIVE_NS);
@@ -586,11 +676,86 @@
       fail($sformatf("APB write of unmapped 0x%03h gave apb_pslverr %b, expected 1", address, slave_error));
   endtask
 
+  // ERROR as read: LOAD must equal load, NAN must equal nan (0 or 1), or with nan at -1 it is
+  // judged by the reference alone. A given nan is also a claim that the read is decisive.
+  function automatic void error_judge(input logic [31:0] data, input logic load, input int nan, input string what);
+    bit must_show = nan_must_show(apb_setup_ns);
+    bit may_show = nan_may_show(apb_sample_ns);
+
+    if (data[0] !== load)
+      fail($sformatf("%s: ERROR.LOAD reads %b, expected %b", what, data[0], load));
+    if (data[31:2] !== 30'd0)
+      fail($sformatf("%s: ERROR reads 0x%08h, bits 31:2 must read 0", what, data));
+    if (nan >= 0 && (must_show != may_show || int'(must_show) != nan))
+      fail($sformatf("%s: the bench cannot judge ERROR.NAN, expected %0d but the NaN beats allow %s", what, nan,
+                     must_show ? "only 1" : may_show ? "either value" : "only 0"));
+    else if (must_show && data[1] !== 1'b1)
+      fail($sformatf("%s: ERROR.NAN reads %b, though a NaN beat was taken at least 8 pclk cycles earlier", what,
+                     data[1]));
+    else if (!may_show && data[1] !== 1'b0)
+      fail($sformatf("%s: ERROR.NAN reads %b, with no NaN beat taken since it was cleared", what, data[1]));
+    else if ($isunknown(data[1]))
+      fail($sformatf("%s: ERROR.NAN reads %b", what, data[1]));
+  endfunction
+
+  task automatic error_expect(input logic load, input int nan, input string what);
+    logic [31:0] data;
+    apb_read(ERROR_ADDR, data);
+    error_judge(data, load, nan, what);
+  endtask
+
+  // A clear of ERROR.NAN and a read of ERROR right behind it, with no idle cycle between
+  task automatic apb_clear_then_read(output logic [31:0] data);
+    @(posedge pclk);
+    apb_setup_ns = $realtime;
+    #(APB_DRIVE_NS);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b1;
+    apb_paddr = ERROR_ADDR;
+    apb_pwdata = 32'h2;
+    apb_pstrb = 4'h1;
+
+    @(posedge pclk);
+    apb_access_ns = $realtime;
+    #(APB_DRIVE_NS);
+    apb_penable = 1'b1;
+    #(APB_SAMPLE_NS);
+    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
+      fail($sformatf("APB write of ERROR got apb_pready %b and apb_pslverr %b in its access cycle", apb_pready,
+                     apb_pslverr));
+    nan_clear(apb_access_ns);
+
+    @(posedge pclk);
+    apb_setup_ns = $realtime;
+    #(APB_DRIVE_NS);
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_pwdata = 32'h0;
+    apb_pstrb = 4'h0;
+
+    @(posedge pclk);
+    #(APB_DRIVE_NS);
+    apb_penable = 1'b1;
+    #(APB_SAMPLE_NS);
+    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
+      fail($sformatf("APB read of ERROR got apb_pready %b and apb_pslverr %b in its access cycle", apb_pready,
+                     apb_pslverr));
+    data = apb_prdata;
+    apb_sample_ns = $realtime;
+
+    @(posedge pclk);
+    #(APB_DRIVE_NS);
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
   // Reset control, always off the clock edges
   task automatic core_reset_assert();
     @(posedge clk_core);
     #(period_ns * 0.37);
     core_rst_n = 1'b0;
+    nan_core_reset();
   endtask
 
   task automatic core_reset_release();
@@ -607,6 +772,8 @@
     @(posedge pclk);
     #(3.1);
     presetn = 1'b0;
+    nan_clear($realtime);
+    nan_apb_ready_ns = NEVER_NS;
   endtask
 
   task automatic apb_reset_release();
@@ -614,12 +781,18 @@
     #(4.3);
     presetn = 1'b1;
     apb_wait_allowed = 1'b1;
+    nan_apb_ready_ns = $realtime + NAN_LATENCY_NS;
   endtask
 
   task automatic core_cycles(input int count);
     repeat (count) @(posedge clk_core);
   endtask
 
+  task automatic wait_until(input realtime time_ns);
+    if (time_ns > $realtime)
+      #(time_ns - $realtime);
+  endtask
+
   // Both resets are held from time 0
   task automatic power_up();
     #(63.3);
@@ -644,7 +817,7 @@
   task automatic check_settled(input int groups_done);
     apb_poll(GROUPS_ADDR, 32'h0000_FFFF, 32'(groups_done % 65536), "GROUPS after the last result beat");
     apb_poll(STATUS_ADDR, 32'h3, 32'h0, "STATUS once every result is read");
-    apb_expect(ERROR_ADDR, 32'h1, 32'h0, "ERROR.LOAD after a well-formed load");
+    error_expect(1'b0, -1, "ERROR after a well-formed load");
     apb_expect(CTRL_ADDR, 32'h1, 32'h1, "CTRL.ENABLE at the end of the run");
   endtask
 
@@ -656,6 +829,214 @@
       fail($sformatf("ID reads 0x%08h, expected 0x%08h", id, ID_VALUE));
   endtask
 
+  // Lone NaN beats
+  // The first beat of a NaN row is held at the port with NAN clear, then taken alone at one of
+  // LONE_PHASES clk_core edges after a pclk edge whose count is a multiple of 12, one edge later
+  // for each row. The phase of the status round (three or four pclk cycles) stays put against
+  // those pclk edges, so the rows sweep the whole round, including the few clk_core cycles
+  // between a capture of the held word and the next load.
+  localparam int LONE_PHASES = 48;
+  int lone_beats = 0;
+
+  function automatic longint pclk_count();
+    return longint'(($realtime - PCLK_PHASE_NS) / (2.0 * PCLK_HALF_NS));
+  endfunction
+
+  task automatic nan_lone_beat(input int beat, input bit clear_first);
+    string where = $sformatf("lone NaN beat %0d (group %0d, row %0d)", beat, beat / GROUP_BEATS,
+                             beat % GROUP_BEATS / 8);
+
+    wait (result_index == beat);
+    if (clear_first) begin
+      wait_until(result_beat_ns[beat - 1] + NAN_LATENCY_NS);
+      apb_write(ERROR_ADDR, 32'h2, 4'h1);
+      error_expect(1'b0, 0, $sformatf("ERROR.NAN cleared before %s", where));
+    end
+
+    // Take the beat at its phase, and hold the next one
+    wait (m_result_tvalid === 1'b1);
+    do
+      @(posedge pclk);
+    while (pclk_count() % 12 != 0);
+    repeat (lone_beats % LONE_PHASES) @(posedge clk_core);
+    #(period_ns / 4.0);
+    nan_hold_beat = beat + 1;
+    wait (result_index > beat);
+    lone_beats++;
+
+    wait_until(result_beat_ns[beat] + NAN_LATENCY_NS);
+    error_expect(1'b0, 1, $sformatf("ERROR.NAN 8 pclk cycles after %s", where));
+    nan_hold_beat = next_row_nan_start(beat + 1);
+  endtask
+
+  // ERROR.NAN after each group, read and cleared as a host would. A group with a NaN row is
+  // also read eight pclk cycles after its first NaN beat, and in specials after every lone NaN
+  // beat.
+  task automatic nan_after_each_group();
+    bit lone = test_name == "specials";
+    int first_nan;
+    int last_beat;
+    int nan_groups = 0;
+
+    if (lone)
+      nan_hold_beat = next_row_nan_start(0);
+    for (int group = 0; group < group_count; group++) begin
+      first_nan = first_nan_beat(GROUP_BEATS * group);
+      last_beat = GROUP_BEATS * (group + 1) - 1;
+      if (first_nan >= 0 && lone) begin
+        nan_groups++;
+        for (int beat = first_nan; beat <= last_beat; beat++)
+          if (row_nan_start(beat))
+            nan_lone_beat(beat, beat != first_nan);
+      end else if (first_nan >= 0) begin
+        nan_groups++;
+        wait (result_index > first_nan);
+        wait_until(result_beat_ns[first_nan] + NAN_LATENCY_NS);
+        error_expect(1'b0, 1, $sformatf("ERROR.NAN 8 pclk cycles after the first NaN beat of group %0d", group));
+      end
+      wait (result_index > last_beat);
+      wait_until(result_beat_ns[last_beat] + NAN_LATENCY_NS);
+      error_expect(1'b0, first_nan >= 0, $sformatf("ERROR.NAN after group %0d", group));
+      apb_write(ERROR_ADDR, 32'h2, 4'h1);
+      error_expect(1'b0, 0, $sformatf("ERROR.NAN cleared after group %0d", group));
+    end
+    $display("ERROR.NAN read after each of %0d groups, %0d of them with NaN rows", group_count, nan_groups);
+    if (lone)
+      $display("ERROR.NAN read after %0d lone NaN beats, at %0d phases", lone_beats,
+               lone_beats < LONE_PHASES ? lone_beats : LONE_PHASES);
+  endtask
+
+  // ERROR.NAN race
+  // A read of 1 right after a clear means that an event reached the register in the clear's own
+  // pclk cycle and won over it. The idle cycles between pairs step from 1 to 4, so the clears
+  // sweep the phase of the status handshake, which repeats every three or four pclk cycles.
+  task automatic nan_race();
+    logic [31:0] data;
+    int clears = 0;
+    int hits = 0;
+
+    while (result_index < result_end) begin
+      apb_clear_then_read(data);
+      error_judge(data, 1'b0, -1, "ERROR read right after a clear of NAN");
+      clears++;
+      if (data[1] === 1'b1)
+        hits++;
+      repeat (clears % 4) @(posedge pclk);
+    end
+    $display("ERROR.NAN race: %0d of %0d clears met a NaN event in the same pclk cycle", hits, clears);
+    if (hits == 0)
+      fail($sformatf("ERROR.NAN race: none of %0d clears met a NaN event in the same pclk cycle", clears));
+  endtask
+
+  // ERROR.NAN against writes and both resets, after the case, with load errors and copies of
+  // the case's first NaN group
+  task automatic nan_register_checks();
+    int nan_group = -1;
+    int misordered;
+    int copy_first;
+    int copy_beats;
+    int waiting_beat;
+
+    for (int group = group_count - 1; group >= 0; group--)
+      if (first_nan_beat(GROUP_BEATS * group) >= 0)
+        nan_group = group;
+    if (nan_group < 0)
+      return;
+    misordered = load_count;
+    load_beats[misordered] = load_beats[0];
+    load_beats[misordered + 1] = load_beats[key_beat_index(0, 0, 0)];
+    copy_first = misordered + 2;
+    copy_beats = (nan_group + 1 < group_count ? group_first_beat[nan_group + 1] : load_count)
+                 - group_first_beat[nan_group];
+    for (int beat = 0; beat < copy_beats; beat++)
+      load_beats[copy_first + beat] = load_beats[group_first_beat[nan_group] + beat];
+    for (int beat = 0; beat < GROUP_BEATS; beat++)
+      expected_beats[result_count + beat] = expected_beats[GROUP_BEATS * nan_group + beat];
+
+    // Load error with NAN clear
+    load_next = misordered;
+    load_end = misordered + 2;
+    wait (load_next == load_end);
+    apb_poll(ERROR_ADDR, 32'h1, 32'h1, "ERROR.LOAD after a misordered load beat");
+    error_expect(1'b1, 0, "ERROR.NAN after a load error");
+
+    // NaN group beside the load error
+    nan_group_again(copy_first, copy_beats);
+    nan_group_done();
+    error_expect(1'b1, 1, "ERROR after a load error and a NaN group");
+
+    // Writes that clear nothing
+    apb_write(ERROR_ADDR, 32'h0);
+    error_expect(1'b1, 1, "ERROR after writing 0");
+    apb_write(ERROR_ADDR, 32'h3, 4'b1110);
+    error_expect(1'b1, 1, "ERROR after writing 1s without byte 0");
+    apb_write(ERROR_ADDR, 32'h3, 4'b0000);
+    error_expect(1'b1, 1, "ERROR after writing 1s with no byte strobed");
+
+    // Each bit clears alone
+    apb_write(ERROR_ADDR, 32'h2, 4'b0001);
+    error_expect(1'b1, 0, "ERROR after clearing NAN");
+
+    // A NaN beat that waits at the result port sets nothing until it is taken
+    waiting_beat = result_count + first_nan_beat(GROUP_BEATS * nan_group) - GROUP_BEATS * nan_group;
+    stall_at_beat = waiting_beat;
+    stall_cycles = 400;
+    nan_group_again(copy_first, copy_beats);
+    wait (result_index == waiting_beat);
+    core_cycles(8);
+    wait_until($realtime + NAN_LATENCY_NS);
+    if (m_result_tvalid !== 1'b1 || m_result_tdata[15:0] !== 16'h7FC0)
+      fail($sformatf("no NaN beat waits at the result port (tvalid %b, first value %h)", m_result_tvalid,
+                     m_result_tdata[15:0]));
+    error_expect(1'b1, 0, "ERROR.NAN while a NaN beat waits at the result port");
+    if (result_index != waiting_beat)
+      fail("the NaN beat was taken before the read of ERROR completed");
+    nan_group_done();
+    stall_at_beat = -1;
+    error_expect(1'b1, 1, "ERROR.NAN set again by the next NaN group");
+    apb_write(ERROR_ADDR, 32'h1, 4'b0001);
+    error_expect(1'b0, 1, "ERROR after clearing LOAD");
+
+    // Core reset keeps both bits
+    load_next = misordered;
+    load_end = misordered + 2;
+    wait (load_next == load_end);
+    apb_poll(ERROR_ADDR, 32'h1, 32'h1, "ERROR.LOAD after a second misordered load beat");
+    core_reset_assert();
+    core_cycles(100);
+    apb_poll(STATUS_ADDR, 32'h1, 32'h1, "STATUS.CORE_RESET during core reset");
+    error_expect(1'b1, 1, "ERROR during core reset");
+    core_reset_release();
+    apb_poll(STATUS_ADDR, 32'h1, 32'h0, "STATUS.CORE_RESET after release");
+    error_expect(1'b1, 1, "ERROR after core reset");
+
+    // APB reset clears both
+    apb_reset_assert();
+    repeat (6) @(posedge pclk);
+    apb_reset_release();
+    error_expect(1'b0, 0, "ERROR after APB reset");
+    apb_write(CTRL_ADDR, 32'h1);
+    nan_group_again(copy_first, copy_beats);
+    nan_group_done();
+    error_expect(1'b0, 1, "ERROR.NAN after an APB reset and a NaN group");
+    apb_write(ERROR_ADDR, 32'hFFFF_FFFF);
+    error_expect(1'b0, 0, "ERROR after writing 1s");
+  endtask
+
+  // The copy of a NaN group, loaded after the case
+  function automatic void nan_group_again(input int copy_first, input int copy_beats);
+    result_index = result_count;
+    result_end = result_count + GROUP_BEATS;
+    load_next = copy_first;
+    load_end = copy_first + copy_beats;
+    last_progress = cycle;
+  endfunction
+
+  task automatic nan_group_done();
+    wait_results(result_end);
+    wait_until(result_beat_ns[result_end - 1] + NAN_LATENCY_NS);
+  endtask
+
   // Run 1: sustained workload, throughput and power windows
   task automatic run_workload();
     int lanes;
@@ -698,8 +1079,14 @@
     power_up();
     apb_write(CTRL_ADDR, 32'h1);
     start_case();
+    if (test_name == "specials" || test_name == "gaps")
+      nan_after_each_group();
+    else if (nan_beat_count() > 0)
+      nan_race();
     wait_results(result_count);
     check_settled(group_count);
+    if (test_name == "specials")
+      nan_register_checks();
   endtask
 
   // Run 5: core reset while the router holds a key beat in the middle of a block
@@ -722,7 +1109,7 @@
     core_cycles(100);
     apb_poll(STATUS_ADDR, 32'h1, 32'h1, "STATUS.CORE_RESET during core reset");
     apb_expect(CTRL_ADDR, 32'h1, 32'h1, "CTRL.ENABLE during core reset");
-    apb_expect(ERROR_ADDR, 32'h1, 32'h0, "ERROR.LOAD during core reset");
+    error_expect(1'b0, -1, "ERROR during core reset");
     core_cycles(150);
     if (!s_load_tvalid)
       fail("the router holds no beat across the core reset, so the stale beat is not tested");
@@ -796,7 +1183,7 @@
     repeat (6) @(posedge pclk);
     apb_reset_release();
     apb_expect(CTRL_ADDR, 32'hFFFF_FFFF, 32'h0, "CTRL after APB reset");
-    apb_expect(ERROR_ADDR, 32'h1, 32'h0, "ERROR after APB reset");
+    error_expect(1'b0, 0, "ERROR after APB reset");
     wait_results(2 * GROUP_BEATS);
     apb_poll(GROUPS_ADDR, 32'h0000_FFFF, 32'h2, "GROUPS is kept through an APB reset");
     core_cycles(1500);
@@ -825,7 +1212,7 @@
     apb_expect(CTRL_ADDR, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
     apb_poll(STATUS_ADDR, 32'h3, 32'h0, "STATUS after reset");
     apb_expect(GROUPS_ADDR, 32'h0000_FFFF, 32'h0, "GROUPS reset value");
-    apb_expect(ERROR_ADDR, 32'h1, 32'h0, "ERROR reset value");
+    apb_expect(ERROR_ADDR, 32'hFFFF_FFFF, 32'h0, "ERROR reset value");
     check_id(lanes);
 
     // Byte strobes
@@ -857,7 +1244,7 @@
     apb_expect_unmapped(12'hFFC);
     apb_expect_unmapped(12'h001);
     apb_expect(CTRL_ADDR, 32'h1, 32'h0, "CTRL after writes to unmapped offsets");
-    apb_expect(ERROR_ADDR, 32'h1, 32'h0, "ERROR after writes to unmapped offsets");
+    apb_expect(ERROR_ADDR, 32'hFFFF_FFFF, 32'h0, "ERROR after writes to unmapped offsets");
 
     // A key beat where query beat 1 belongs
     misordered = load_count;
@@ -869,19 +1256,23 @@
     wait (load_next == misordered + 2);
     apb_poll(ERROR_ADDR, 32'h1, 32'h1, "ERROR.LOAD after a misordered load beat");
     apb_write(ERROR_ADDR, 32'h0);
-    apb_expect(ERROR_ADDR, 32'h1, 32'h1, "ERROR.LOAD after writing 0");
+    apb_expect(ERROR_ADDR, 32'hFFFF_FFFF, 32'h1, "ERROR.LOAD after writing 0");
     apb_write(ERROR_ADDR, 32'h1, 4'b0000);
-    apb_expect(ERROR_ADDR, 32'h1, 32'h1, "ERROR.LOAD after writing 1 with no byte strobed");
+    apb_expect(ERROR_ADDR, 32'hFFFF_FFFF, 32'h1, "ERROR.LOAD after writing 1 with no byte strobed");
+    apb_write(ERROR_ADDR, 32'h2);
+    apb_expect(ERROR_ADDR, 32'hFFFF_FFFF, 32'h1, "ERROR.LOAD after clearing NAN");
+    apb_write(ERROR_ADDR, 32'hFFFF_FFFE);
+    apb_expect(ERROR_ADDR, 32'hFFFF_FFFF, 32'h1, "ERROR after writing 1 to every bit but LOAD");
 
     // Core reset after the load error, as the host must apply
     core_reset_assert();
     core_cycles(100);
     apb_poll(STATUS_ADDR, 32'h1, 32'h1, "STATUS.CORE_RESET during core reset");
-    apb_expect(ERROR_ADDR, 32'h1, 32'h1, "ERROR.LOAD is kept through a core reset");
+    apb_expect(ERROR_ADDR, 32'hFFFF_FFFF, 32'h1, "ERROR.LOAD is kept through a core reset");
     core_reset_release();
     apb_poll(STATUS_ADDR, 32'h1, 32'h0, "STATUS.CORE_RESET after release");
     apb_write(ERROR_ADDR, 32'h1);
-    apb_expect(ERROR_ADDR, 32'h1, 32'h0, "ERROR.LOAD after writing 1");
+    apb_expect(ERROR_ADDR, 32'hFFFF_FFFF, 32'h0, "ERROR.LOAD after writing 1");
 
     // Two groups, counted one by one; the first is held at the result port
     second_copy = misordered + 2;
