// Read timing at the SRAM macros, bound beside the cluster bench
`timescale 1ns/1ps

package attn_read_timing_pkg;

  // last two rising edges at one macro's clock pin
  typedef struct {
    longint  edges;
    realtime last_edge;
    bit      last_read;
    realtime prior_edge;
    bit      prior_read;
  } macro_edges_t;

  // by the wrapper's instance path
  macro_edges_t macros[string];

  // wrappers whose read data a checker follows
  bit followed[string];

  // Only the first faults of a run are printed in full.
  localparam int SHOWN_FAULTS = 10;
  int faults = 0;

  function automatic bit show_fault();
    faults++;
    if (faults == SHOWN_FAULTS + 1)
      $display("read timing: further faults are counted, not shown");
    return faults <= SHOWN_FAULTS;
  endfunction

  function automatic string parent(string path, int levels);
    int cut = path.len();

    for (int level = 0; level < levels; level++) begin
      cut--;
      while (cut > 0 && path.getc(cut) != 8'h2e)
        cut--;
    end
    return path.substr(0, cut - 1);
  endfunction

  function automatic void record(string wrapper, realtime now, bit read);
    macros[wrapper].prior_edge = macros[wrapper].last_edge;
    macros[wrapper].prior_read = macros[wrapper].last_read;
    macros[wrapper].last_edge = now;
    macros[wrapper].last_read = read;
    macros[wrapper].edges++;
  endfunction

  // Empty when the data captured at now comes from an enabled read at previous_edge, the capturing
  // flop's edge before.
  function automatic string judge(string wrapper, realtime now, realtime previous_edge);
    realtime edge_time;
    bit      read;

    if (!macros.exists(wrapper))
      return "no macro is watched there";

    // The macro's own edge at now may be recorded before or after this call, since both
    // follow the same clk_core edge, so the latest edge before now is the one judged.
    if (macros[wrapper].edges > 0 && macros[wrapper].last_edge < now) begin
      edge_time = macros[wrapper].last_edge;
      read = macros[wrapper].last_read;
    end else if (macros[wrapper].edges > 1) begin
      edge_time = macros[wrapper].prior_edge;
      read = macros[wrapper].prior_read;
    end else begin
      return "its clock has not risen before";
    end

    if (edge_time != previous_edge)
      return $sformatf("its clock last rose at %0.3f ns, not at the edge before (%0.3f ns)",
                       edge_time, previous_edge);
    if (!read)
      return $sformatf("its clock rose at %0.3f ns without a read (chip enable low or write)", edge_time);
    return "";
  endfunction

  function automatic void follow(string wrapper);
    followed[wrapper] = 1'b1;
  endfunction

  // A followed wrapper without a watched macro means that a bind found no target.
  function automatic void check_watched(string wrapper);
    if (!macros.exists(wrapper))
      $error("read timing: no macro is watched at %s", wrapper);
  endfunction

endpackage

// at each macro's clock pin
module attn_read_timing_macro (
  input logic macro_clock,
  input logic chip_enable,
  input logic write_enable
);
  import attn_read_timing_pkg::*;

  string wrapper;

  initial begin
    wrapper = parent($sformatf("%m"), 1);
    macros[wrapper] = '{default: 0};
  end

  always @(posedge macro_clock)
    record(wrapper, $realtime, chip_enable === 1'b1 && write_enable === 1'b0);

  final
    if (!followed.exists(wrapper))
      $error("read timing: no checker follows the read data of %s", wrapper);
endmodule

// Judged only once the core reset has been high on four edges, since registers start at random.
module attn_read_timing_reset (
  input  logic clk,
  input  logic reset,
  output bit   reset_seen
);
  logic [3:0] history = '0;

  initial
    reset_seen = 1'b0;

  always @(posedge clk) begin
    history <= {history[2:0], reset === 1'b1};
    if (&history)
      reset_seen <= 1'b1;
  end
endmodule

// K/V stream data, scale words and query words, as the sequencer takes them
module attn_read_timing_stream (
  input logic clk,
  input logic reset,
  input logic read_valid,
  input logic read_buffer,
  input logic read_half,
  input logic read_scale_fresh,
  input logic read_qvalid,
  input logic read_qscale
);
  import attn_read_timing_pkg::*;

  string   scope;
  string   cluster;
  string   halves[2][2];
  string   scales[2];
  string   staging;
  realtime previous_edge;
  bit      reset_seen;

  attn_read_timing_reset u_reset (
    .clk        (clk),
    .reset      (reset),
    .reset_seen (reset_seen)
  );

  // Paths come from %m outside any named or declaring block, whose name some simulators add.
  // Buffer A is read_buffer 0, B is 1.
  initial begin
    scope = parent($sformatf("%m"), 1);
    cluster = parent(scope, 1);
    halves[0][0] = {cluster, ".u_buffer_a.u_low"};
    halves[0][1] = {cluster, ".u_buffer_a.u_high"};
    halves[1][0] = {cluster, ".u_buffer_b.u_low"};
    halves[1][1] = {cluster, ".u_buffer_b.u_high"};
    scales[0] = {cluster, ".u_buffer_a.u_scale"};
    scales[1] = {cluster, ".u_buffer_b.u_scale"};
    staging = {cluster, ".u_query.u_staging"};
    foreach (halves[buffer, half])
      follow(halves[buffer][half]);
    foreach (scales[buffer])
      follow(scales[buffer]);
    follow(staging);
  end

  // With fewer lanes a beat may come from the sequencer's hold register, which this checker does not follow.
  if (attn_pkg::LANES != 16) begin : g_lanes
    initial
      $error("read timing: written for LANES = 16, not %0d", attn_pkg::LANES);
  end

  task automatic check(string what, string wrapper);
    string fault = judge(wrapper, $realtime, previous_edge);

    if (fault != "" && show_fault())
      $error("read timing: %s took %s from %s at %0.3f ns: %s", scope, what, wrapper, $realtime, fault);
  endtask

  always @(posedge clk) begin
    if (reset_seen) begin
      if (read_valid === 1'b1 && $isunknown({read_buffer, read_half})) begin
        if (show_fault())
          $error("read timing: %s took stream data from an unknown buffer or half at %0.3f ns", scope,
                 $realtime);
      end else if (read_valid === 1'b1) begin
        check("stream data", halves[read_buffer][read_half]);
        if (read_scale_fresh === 1'b1)
          check("a fresh scale word", scales[read_buffer]);
      end
      if (read_qvalid === 1'b1 && read_qscale !== 1'b1)
        check("a query word", staging);
    end
    previous_edge = $realtime;
  end

  final begin
    foreach (halves[buffer, half])
      check_watched(halves[buffer][half]);
    foreach (scales[buffer])
      check_watched(scales[buffer]);
    check_watched(staging);
    if (faults > SHOWN_FAULTS)
      $display("read timing: %0d faults in all", faults);
  end
endmodule

// result words, as the result port's staging register takes them
module attn_read_timing_result (
  input logic clk,
  input logic reset,
  input logic captured
);
  import attn_read_timing_pkg::*;

  string   scope;
  string   results;
  string   fault;
  realtime previous_edge;
  bit      reset_seen;

  attn_read_timing_reset u_reset (
    .clk        (clk),
    .reset      (reset),
    .reset_seen (reset_seen)
  );

  initial begin
    scope = parent($sformatf("%m"), 1);
    results = {scope, ".u_results"};
    follow(results);
  end

  always @(posedge clk) begin
    if (reset_seen && captured === 1'b1) begin
      fault = judge(results, $realtime, previous_edge);
      if (fault != "" && show_fault())
        $error("read timing: %s took a result word from %s at %0.3f ns: %s", scope, results, $realtime,
               fault);
    end
    previous_edge = $realtime;
  end

  final
    check_watched(results);
endmodule

// Only RTL modules are bound, so on a netlist the binds find no target and the checker is left out.
bind attn_sram_256x128 attn_read_timing_macro u_read_timing (
  .macro_clock  (u_macro.clk),
  .chip_enable  (u_macro.ce_in),
  .write_enable (u_macro.we_in)
);

bind attn_sram_256x32 attn_read_timing_macro u_read_timing (
  .macro_clock  (u_macro.clk),
  .chip_enable  (u_macro.ce_in),
  .write_enable (u_macro.we_in)
);

bind attn_sequencer attn_read_timing_stream u_read_timing (
  .clk              (clk),
  .reset            (reset),
  .read_valid       (read_valid),
  .read_buffer      (read_buffer),
  .read_half        (read_half),
  .read_scale_fresh (read_scale_fresh),
  .read_qvalid      (read_qvalid),
  .read_qscale      (read_qscale)
);

bind attn_result_port attn_read_timing_result u_read_timing (
  .clk      (clk),
  .reset    (reset),
  .captured (captured)
);
