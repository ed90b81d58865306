diff -ruN a/rtl/txfb.v b/rtl/txfb.v
--- a/rtl/txfb.v	2026-12-26 00:22:05.243541919 +0000
+++ b/rtl/txfb.v	2026-12-26 00:22:10.618681898 +0000
@@ -108,6 +108,7 @@
   wire [1:0]  monitor_fail_band;
   wire        monitor_flag_valid;
   wire [3:0]  monitor_flag_bands;
+  wire [3:0]  monitor_flag_repeats;
   wire        monitor_flag_waiting;
   wire [3:0]  monitor_band_enable;
   wire [7:0]  monitor_window;
@@ -201,6 +202,7 @@
     .monitor_fail_band(monitor_fail_band),
     .monitor_flag_valid(monitor_flag_valid),
     .monitor_flag_bands(monitor_flag_bands),
+    .monitor_flag_repeats(monitor_flag_repeats),
     .monitor_band_enable(monitor_band_enable),
     .monitor_window(monitor_window),
     .monitor_subbands(monitor_subbands),
@@ -325,7 +327,8 @@
     .fail_valid(monitor_fail_valid),
     .fail_band(monitor_fail_band),
     .flag_valid(monitor_flag_valid),
-    .flag_bands(monitor_flag_bands)
+    .flag_bands(monitor_flag_bands),
+    .flag_repeats(monitor_flag_repeats)
   );
 
 `endif
diff -ruN a/rtl/txfb_config_regs.v b/rtl/txfb_config_regs.v
--- a/rtl/txfb_config_regs.v	2026-12-26 00:22:05.243757724 +0000
+++ b/rtl/txfb_config_regs.v	2026-12-26 00:22:05.405292032 +0000
@@ -30,7 +30,7 @@
 );
 
 `ifdef TXFB_NOTCH_MONITOR
-  localparam [31:0] BLOCK_ID = 32'h54460101;
+  localparam [31:0] BLOCK_ID = 32'h54460201;
 `else
   localparam [31:0] BLOCK_ID = 32'h54460001;
 `endif
diff -ruN a/rtl/txfb_notch_monitor.v b/rtl/txfb_notch_monitor.v
--- a/rtl/txfb_notch_monitor.v	2026-12-26 00:22:05.243966746 +0000
+++ b/rtl/txfb_notch_monitor.v	2026-12-26 00:22:05.403949926 +0000
@@ -19,7 +19,8 @@
   output reg         fail_valid,
   output reg  [1:0]  fail_band,
   output reg         flag_valid,
-  output reg  [3:0]  flag_bands
+  output reg  [3:0]  flag_bands,
+  output wire [3:0]  flag_repeats
 );
 
   localparam [2:0] EVAL_IDLE    = 3'd0;
@@ -98,15 +99,32 @@
     end
   end
 
-  // the evaluation copy is taken with the last sample, before the next window
-  // can replace the settings
+  // the window follows an evaluated window of its own burst
+  reg        window_chained;
+  reg  [3:0] repeat_memory;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      window_chained <= 1'b0;
+    end else if (sample_valid && (window_end || burst_end)) begin
+      window_chained <= window_complete && !burst_end;
+    end
+  end
+
+  // The evaluation copy is taken with the last sample, before the next window
+  // can replace the settings. The repeat memory is taken with it, from the
+  // flags of the window before, whose evaluation ended at least three symbols
+  // earlier.
   always @(posedge clk) begin
     if (sample_valid && window_complete) begin
       enable_eval <= enable_window;
       threshold_eval <= threshold_window;
+      repeat_memory <= window_chained ? flag_bands : 4'd0;
     end
   end
 
+  assign flag_repeats = flag_bands & repeat_memory;
+
   // hand-over to the slots
   reg        arrived;
   reg        arrived_first;
diff -ruN a/rtl/txfb_response.v b/rtl/txfb_response.v
--- a/rtl/txfb_response.v	2026-12-26 00:22:05.244344344 +0000
+++ b/rtl/txfb_response.v	2026-12-26 00:22:05.405098079 +0000
@@ -6,6 +6,7 @@
 `ifdef TXFB_NOTCH_MONITOR
   input  wire        flag_valid,
   input  wire [3:0]  flag_bands,
+  input  wire [3:0]  flag_repeats,
   output wire        flag_waiting,
 `endif
   output wire        busy,
@@ -32,9 +33,9 @@
   // arrive during the flag, because the stream unit checks busy when it takes
   // the header, so the read waits and starts once the flag has gone.
   reg       flag_pending;
-  reg [3:0] flag_pending_bands;
+  reg [7:0] flag_pending_bands;
   reg       flag_packet;
-  reg [3:0] flag_packet_bands;
+  reg [7:0] flag_packet_bands;
   reg       read_waiting;
 
   wire read_start = (read_valid || read_waiting) && !packet_valid;
@@ -83,7 +84,8 @@
 
   always @(posedge clk) begin
     if (flag_valid) begin
-      flag_pending_bands <= (flag_pending && !flag_start) ? (flag_pending_bands | flag_bands) : flag_bands;
+      flag_pending_bands <= (flag_pending && !flag_start) ? (flag_pending_bands | {flag_repeats, flag_bands})
+                                                          : {flag_repeats, flag_bands};
     end
     if (flag_start) begin
       flag_packet_bands <= flag_pending_bands;
@@ -130,7 +132,7 @@
 
 `ifdef TXFB_NOTCH_MONITOR
   assign busy = packet_valid || read_waiting;
-  assign m_axis_tdata = !flag_packet ? packet_byte : (bytes_left == 3'd2 ? TYPE_FLAG : {4'd0, flag_packet_bands});
+  assign m_axis_tdata = !flag_packet ? packet_byte : (bytes_left == 3'd2 ? TYPE_FLAG : flag_packet_bands);
 `else
   assign busy = packet_valid;
   assign m_axis_tdata = packet_byte;
diff -ruN a/rtl/txfb_stream.v b/rtl/txfb_stream.v
--- a/rtl/txfb_stream.v	2026-12-26 00:22:05.244554458 +0000
+++ b/rtl/txfb_stream.v	2026-12-26 00:22:10.619192906 +0000
@@ -35,6 +35,7 @@
   input  wire [1:0]   monitor_fail_band,
   input  wire         monitor_flag_valid,
   input  wire [3:0]   monitor_flag_bands,
+  input  wire [3:0]   monitor_flag_repeats,
   output wire [3:0]   monitor_band_enable,
   output wire [7:0]   monitor_window,
   output wire [27:0]  monitor_subbands,
@@ -325,6 +326,7 @@
 `ifdef TXFB_NOTCH_MONITOR
     .flag_valid(monitor_flag_valid),
     .flag_bands(monitor_flag_bands),
+    .flag_repeats(monitor_flag_repeats),
     .flag_waiting(monitor_flag_waiting),
 `endif
     .busy(response_busy),
