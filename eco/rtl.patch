--- a/rtl/attn_apb_regs.sv
+++ b/rtl/attn_apb_regs.sv
@@ -20,6 +20,7 @@
   input  logic        status_busy,
   input  logic        status_core_reset,
   input  logic        load_error,
+  input  logic        nan_error,
   output logic        enable
 );
 
@@ -28,9 +29,11 @@
   localparam logic [11:0] GROUPS = 12'h008;
   localparam logic [11:0] ERROR = 12'h00C;
   localparam logic [11:0] ID = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h4154_0001 | (32'(LANES) << 8);
+  // bits 7:0 are the revision: 0x02 adds ERROR.NAN
+  localparam logic [31:0] ID_VALUE = 32'h4154_0002 | (32'(LANES) << 8);
 
   logic        error;
+  logic        error_nan;
   logic        pending;
   logic        access;
   logic        mapped;
@@ -47,7 +50,7 @@
       CTRL:    read_value = {31'd0, enable};
       STATUS:  read_value = {30'd0, status_busy, status_core_reset};
       GROUPS:  read_value = {16'd0, groups};
-      ERROR:   read_value = {31'd0, error};
+      ERROR:   read_value = {30'd0, error_nan, error};
       ID:      read_value = ID_VALUE;
       default: begin
         read_value = 32'd0;
@@ -71,11 +74,12 @@
       apb_prdata <= apb_pwrite ? 32'd0 : read_value;
   end
 
-  // A clear and a new load error in the same cycle leave ERROR.LOAD set.
+  // A clear and a new event in the same cycle leave ERROR.LOAD or ERROR.NAN set.
   always_ff @(posedge pclk) begin
     if (reset) begin
       enable <= 1'b0;
       error <= 1'b0;
+      error_nan <= 1'b0;
     end else begin
       if (access && apb_pwrite && apb_paddr == CTRL && apb_pstrb[0])
         enable <= apb_pwdata[0];
@@ -83,6 +87,10 @@
         error <= 1'b1;
       else if (access && apb_pwrite && apb_paddr == ERROR && apb_pstrb[0] && apb_pwdata[0])
         error <= 1'b0;
+      if (nan_error)
+        error_nan <= 1'b1;
+      else if (access && apb_pwrite && apb_paddr == ERROR && apb_pstrb[0] && apb_pwdata[1])
+        error_nan <= 1'b0;
     end
   end
 
--- a/rtl/attn_cluster.sv
+++ b/rtl/attn_cluster.sv
@@ -627,6 +627,11 @@
   logic        apb_busy;
   logic        apb_core_reset;
   logic        apb_load_error;
+  logic        apb_nan_error;
+  logic        nan_result;
+
+  // ERROR.NAN: an accepted result beat whose first value is the BF16 NaN that a NaN row drains as
+  assign nan_result = m_result_tvalid && m_result_tready && m_result_tdata[15:0] == 16'h7FC0;
 
   attn_status_crossing u_crossing (
     .clk_core        (clk_core),
@@ -634,6 +639,7 @@
     .core_groups     (group_count),
     .core_busy       (load_busy || sequencer_busy),
     .core_load_error (load_error),
+    .core_nan_result (nan_result),
     .core_enable     (core_enable),
     .pclk            (pclk),
     .apb_reset       (apb_reset),
@@ -641,7 +647,8 @@
     .apb_groups      (apb_groups),
     .apb_busy        (apb_busy),
     .apb_core_reset  (apb_core_reset),
-    .apb_load_error  (apb_load_error)
+    .apb_load_error  (apb_load_error),
+    .apb_nan_error   (apb_nan_error)
   );
 
   attn_apb_regs u_apb (
@@ -661,6 +668,7 @@
     .status_busy       (apb_busy),
     .status_core_reset (apb_core_reset),
     .load_error        (apb_load_error),
+    .nan_error         (apb_nan_error),
     .enable            (apb_enable)
   );
 
--- a/rtl/attn_status_crossing.sv
+++ b/rtl/attn_status_crossing.sv
@@ -2,13 +2,15 @@
 // toggle makes the core load its status into a held register and return an
 // acknowledge, after which the APB side copies the held word. The core side has no
 // reset, which keeps a core reset from breaking a transfer. The first copy after an APB
-// reset is skipped because the held word may predate it.
+// reset is skipped because the held word may predate it. ERROR.LOAD and ERROR.NAN travel
+// alike: a pending bit in the core, one bit of the held word, and a pulse at capture.
 module attn_status_crossing (
   input  logic        clk_core,
   input  logic        core_reset,
   input  logic [15:0] core_groups,
   input  logic        core_busy,
   input  logic        core_load_error,
+  input  logic        core_nan_result,
   output logic        core_enable,
 
   input  logic        pclk,
@@ -17,7 +19,8 @@
   output logic [15:0] apb_groups,
   output logic        apb_busy,
   output logic        apb_core_reset,
-  output logic        apb_load_error
+  output logic        apb_load_error,
+  output logic        apb_nan_error
 );
 
   logic        request;
@@ -26,6 +29,8 @@
   logic        acknowledge_apb;
   logic [17:0] held;
   logic        error_pending;
+  logic        nan_pending;
+  logic        held_nan;
   logic        load;
 
   // core side
@@ -56,6 +61,19 @@
       error_pending <= 1'b1;
   end
 
+  // NAN has a held bit of its own, outside the 18-bit word
+  always_ff @(posedge clk_core) begin
+    if (load)
+      held_nan <= nan_pending || core_nan_result;
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (core_reset || load)
+      nan_pending <= 1'b0;
+    else if (core_nan_result)
+      nan_pending <= 1'b1;
+  end
+
   // APB side
   logic round_done;
   logic primed;
@@ -98,5 +116,6 @@
   end
 
   assign apb_load_error = capture && held[17];
+  assign apb_nan_error = capture && held_nan;
 
 endmodule
