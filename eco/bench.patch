--- a/tb/txfb_tb.sv
+++ b/tb/txfb_tb.sv
@@ -22,9 +22,11 @@
   localparam realtime WATCHDOG = 6_000_000.0;
   localparam realtime DAC_HALF_PERIOD = 32.0;
   localparam realtime DAC_PHASE = 17.3;
+  localparam string CASE_FOLDER = "build/eco1/tests/cases/";
+  localparam int TIMED_WINDOWS = 16;
 
 `ifdef TXFB_NOTCH_MONITOR
-  localparam logic [31:0] ID = 32'h54460101;
+  localparam logic [31:0] ID = 32'h54460201;
   localparam bit MONITOR = 1'b1;
 `else
   localparam logic [31:0] ID = 32'h54460001;
@@ -53,6 +55,9 @@
   localparam logic [7:0] OP_DAC_PERIOD = 8'h2A;
   localparam logic [7:0] OP_DRAIN_SPACING = 8'h2B;
   localparam logic [7:0] OP_FLAGS_MET = 8'h2C;
+  localparam logic [7:0] OP_FLAGS_MERGED = 8'h2D;
+  localparam logic [7:0] OP_TIMING_REFERENCE = 8'h2E;
+  localparam logic [7:0] OP_HOLD_READ = 8'h2F;
   localparam logic [7:0] OP_HEADER = 8'hA5;
 
   localparam int RESET_CORE = 1;
@@ -118,12 +123,13 @@
   string test_name;
   int sample_total;
   int response_total;
-  logic [35:0] expected_flags [$];
+  logic [39:0] expected_flags [$];
   realtime sample_times [0:SAMPLES-1];
 
   // status shared by the processes
   int errors = 0;
   bit finished = 1'b0;
+  bit summarized = 1'b0;
   int gap_percent = 0;
   int stall_percent = 0;
   logic [33:0] beat_queue [$];
@@ -177,13 +183,20 @@
   realtime clk_high;
   realtime clk_low;
 
+  task automatic summarize();
+    if (summarized)
+      return;
+    summarized = 1'b1;
+    $display("SUMMARY test=%s samples=%0d responses=%0d lost_at_dac_reset=%0d core_resets=%0d dac_resets=%0d first_cycle_transfers=%0d notch_flags=%0d flags_met=%0d flags_merged=%0d held_reads=%0d",
+             test_name, samples_compared, responses_received, samples_lost, core_resets, dac_resets,
+             first_cycle_transfers, flag_packets, flags_met, merged_packets, held_reads);
+  endtask
+
   task automatic finish_bench();
     if (finished)
       return;
+    summarize();
     finished = 1'b1;
-    $display("SUMMARY test=%s samples=%0d responses=%0d lost_at_dac_reset=%0d core_resets=%0d dac_resets=%0d first_cycle_transfers=%0d notch_flags=%0d flags_met=%0d",
-             test_name, samples_compared, responses_received, samples_lost, core_resets, dac_resets,
-             first_cycle_transfers, flag_packets, flags_met);
     if (errors == 0) begin
       $display("BENCH PASS");
       $finish;
@@ -239,9 +252,15 @@
     end
   end
 
+  // the watchdog runs for each case
+  realtime case_start = 0.0;
+
   initial begin
-    #(WATCHDOG);
-    abort("watchdog expired");
+    forever begin
+      #(1000.0);
+      if ($realtime - case_start > WATCHDOG)
+        abort($sformatf("watchdog expired in case %s", test_name));
+    end
   end
 
   // symbol stream driver
@@ -276,8 +295,33 @@
   bit packet_waited = 1'b0;
   logic [7:0] previous_type = 8'h00;
   realtime packet_start = 0.0;
+  int packet_start_cycle = 0;
+  int packet_start_sample = 0;
+  bit packet_stalled = 1'b0;
+  bit previous_stalled = 1'b0;
   int flag_packets = 0;
   int flags_met = 0;
+  int merged_packets = 0;
+
+  // Flag timing against a reference burst. A burst with a held read repeats the reference
+  // burst beat for beat with the DAC clock fast enough that the fifo never fills, so every
+  // flag request falls in the same cycle after the burst's first beat as in the reference.
+  // The read's last beat is placed so that the waiting flag starts a given number of
+  // cycles away from the request of the flag after it.
+  int timing_next = 0;
+  int timing_mode = 0;
+  bit reference_valid = 1'b0;
+  int reference_start [0:TIMED_WINDOWS-1];
+  bit segment_first_pending = 1'b0;
+  int segment_first_cycle = 0;
+  int segment_windows = 0;
+  int hold_window = 0;
+  int hold_offset = 0;
+  bit hold_waiting = 1'b0;
+  bit hold_active = 1'b0;
+  bit hold_done = 1'b0;
+  int hold_release = 0;
+  int held_reads = 0;
 
   // monitor registers read as zero in txfb
   function automatic logic [31:0] expected_value(input logic [71:0] entry);
@@ -338,6 +382,17 @@
       packet_seen = 1'b0;
     end else begin
       response_cycle++;
+      if (segment_first_pending && s_axis_tvalid && s_axis_tready && !s_axis_tuser) begin
+        segment_first_pending = 1'b0;
+        segment_first_cycle = response_cycle;
+      end
+      if (hold_waiting && s_axis_tvalid && s_axis_tready && s_axis_tuser && s_axis_tdata[31:24] == 8'h20) begin
+        hold_waiting = 1'b0;
+        hold_active = 1'b1;
+        hold_release = segment_first_cycle + reference_start[hold_window] - 8 + hold_offset;
+      end
+      if (m_axis_tvalid && !m_axis_tready)
+        packet_stalled = 1'b1;
       if (held) begin
         if (!m_axis_tvalid)
           fail("m_axis_tvalid fell before the transfer");
@@ -350,6 +405,8 @@
         packet_seen = 1'b1;
         packet_waited = response_cycle <= packet_end_cycle + 2;
         packet_start = $realtime;
+        packet_start_cycle = response_cycle;
+        packet_start_sample = sample_index;
       end
       if (m_axis_tvalid && m_axis_tready) begin
         if (packet_length < 8)
@@ -360,7 +417,7 @@
             if (packet_length != 2)
               fail($sformatf("notch flag of %0d bytes", packet_length));
             else
-              check_flag(packet[1], packet_start);
+              check_flag(packet[1], packet_start, packet_start_sample);
           end else if (packet[0] != 8'h01) begin
             fail($sformatf("response packet of type 0x%02h", packet[0]));
           end else if (packet_length != 5) begin
@@ -370,9 +427,13 @@
           end else begin
             check_response({packet[4], packet[3], packet[2], packet[1]});
           end
+          if (packet[0] == 8'h01 && hold_active)
+            release_read();
           if (packet_waited && previous_type != packet[0])
             flags_met++;
           previous_type = packet[0];
+          previous_stalled = packet_stalled;
+          packet_stalled = 1'b0;
           packet_length = 0;
           packet_seen = 1'b0;
           packet_end_cycle = response_cycle;
@@ -387,41 +448,168 @@
         end
       end
     end
-    m_axis_tready <= stall_percent == 0 || $urandom_range(99) >= stall_percent;
+    if (hold_active)
+      m_axis_tready <= response_cycle >= hold_release;
+    else
+      m_axis_tready <= stall_percent == 0 || $urandom_range(99) >= stall_percent;
   end
 
-  // Flags come in window order. A flag may stand for several windows when one waited
-  // for the next, so expected band sets are merged until they make up the packet.
-  task automatic check_flag(input logic [7:0] value, input realtime start);
-    logic [3:0] bands;
-    logic [35:0] entry;
+  // Flags come in window order, and a flag stands for several windows when one waited
+  // for the next. Windows are paired with a packet by time, because two equal requests
+  // merge into the byte of one. A window whose last sample left the DAC more than
+  // FLAG_CYCLES before the packet started has made its request, so it goes into this
+  // packet unless an earlier one took it. A window whose last sample cannot have been
+  // written by then is left for a later packet. A window between the two is paired by
+  // its bands. Once the packet's bands are complete, the windows after it whose bands it
+  // holds stay optional: the next packet decides whether this one carried them, since it
+  // cannot hold a window that it is too late for or whose bands it lacks. A flag that
+  // waited behind a stalled packet may leave well after its window.
+  int optional_windows = 0;
+
+  function automatic bit request_made(input int last, input realtime start);
+    return sample_times[last] > 0.0 && start - sample_times[last] > FLAG_CYCLES * period_ns;
+  endfunction
+
+  function automatic bit flag_late(input int last, input realtime start);
+    return stall_percent == 0 && !(packet_waited && previous_stalled) && sample_index > last &&
+           request_made(last, start);
+  endfunction
+
+  // whether the packet can be paired with the windows from queue position first on
+  function automatic bit pairing_fits(input int first, input logic [7:0] value, input realtime start,
+                                      input int start_sample, input int made);
+    logic [7:0] bands;
+    int position;
     int last;
+    bands = 8'd0;
+    position = first;
+    do begin
+      if (position >= expected_flags.size())
+        return 1'b0;
+      last = int'(expected_flags[position][31:0]);
+      if (sample_index < last - FIFO_REACH || flag_late(last, start))
+        return 1'b0;
+      bands |= expected_flags[position][39:32];
+      position++;
+    end while (position < expected_flags.size() &&
+               (position < made ||
+                (bands != value && (bands & ~value) == 8'd0 &&
+                 start_sample >= int'(expected_flags[position][31:0]) - FIFO_REACH)));
+    return bands == value;
+  endfunction
+
+  task automatic check_flag(input logic [7:0] value, input realtime start, input int start_sample);
+    logic [7:0] bands;
+    logic [39:0] entry;
+    int last;
+    int first_window;
+    int windows;
+    int made;
+    int carried;
     flag_packets++;
     if (!MONITOR) begin
       fail($sformatf("notch flag 0x%02h from txfb", value));
       return;
     end
-    if (value[7:4] != 4'd0)
-      fail($sformatf("notch flag 0x%02h with bits 7:4 set", value));
-    bands = 4'd0;
+    if ((value[7:4] & ~value[3:0]) != 4'd0)
+      fail($sformatf("notch flag 0x%02h repeats a band that did not fail", value));
+
+    // a window whose last sample was lost goes with a later window that made its request
+    made = 1;
+    for (int i = 0; i < expected_flags.size(); i++)
+      if (request_made(int'(expected_flags[i][31:0]), start))
+        made = i + 1;
+
+    // optional windows that the last packet carried
+    carried = 0;
+    while (carried < optional_windows && !pairing_fits(carried, value, start, start_sample, made))
+      carried++;
+    if (!pairing_fits(carried, value, start, start_sample, made))
+      carried = 0;
+    if (carried != 0)
+      merged_packets++;
+    repeat (carried) begin
+      void'(expected_flags.pop_front());
+      segment_windows++;
+    end
+    made = made > carried ? made - carried : 1;
+    optional_windows = 0;
+
+    first_window = segment_windows;
+    windows = 0;
+    bands = 8'd0;
     do begin
       if (expected_flags.size() == 0) begin
         fail($sformatf("notch flag 0x%02h with none expected", value));
         return;
       end
       entry = expected_flags.pop_front();
-      bands |= entry[35:32];
+      segment_windows++;
+      windows++;
+      bands |= entry[39:32];
       last = int'(entry[31:0]);
       if (sample_index < last - FIFO_REACH)
         fail($sformatf("notch flag 0x%02h at DAC sample %0d, before the window's last sample %0d can be in the fifo",
                        value, sample_index, last));
-      else if (stall_percent == 0 && sample_index > last && sample_times[last] > 0.0 &&
-               start - sample_times[last] > FLAG_CYCLES * period_ns)
+      else if (flag_late(last, start))
         fail($sformatf("notch flag 0x%02h %0.1f ns after the DAC sent the window's last sample %0d",
                        value, start - sample_times[last], last));
-    end while (bands != value[3:0] && (bands & ~value[3:0]) == 4'd0);
-    if (bands != value[3:0])
-      fail($sformatf("notch flag 0x%02h, expected bands 0x%01h", value, bands));
+    end while (expected_flags.size() != 0 &&
+               (windows < made ||
+                (bands != value && (bands & ~value) == 8'd0 &&
+                 start_sample >= int'(expected_flags[0][31:0]) - FIFO_REACH)));
+    if (bands != value)
+      fail($sformatf("notch flag 0x%02h, expected 0x%02h from %0d windows", value, bands, windows));
+    else
+      while (optional_windows < expected_flags.size() &&
+             (expected_flags[optional_windows][39:32] & ~value) == 8'd0 &&
+             start_sample >= int'(expected_flags[optional_windows][31:0]) - FIFO_REACH)
+        optional_windows++;
+    if (windows > 1)
+      merged_packets++;
+    if (timing_mode != 0)
+      check_timing(first_window, windows);
+  endtask
+
+  task automatic release_read();
+    hold_active = 1'b0;
+    hold_done = 1'b1;
+    held_reads++;
+    if (response_cycle != hold_release + 5)
+      fail($sformatf("held read ended in cycle %0d, %0d planned", response_cycle, hold_release + 5));
+  endtask
+
+  // Cycles are counted from the burst's first beat. The request of the flag of window w
+  // is made two cycles before that flag is seen in the reference, and a waiting flag is
+  // seen two cycles after the end of the packet that it waited for.
+  task automatic check_timing(input int first_window, input int windows);
+    int relative;
+    int request;
+    relative = packet_start_cycle - segment_first_cycle;
+    if (first_window >= TIMED_WINDOWS) begin
+      fail($sformatf("flag of window %0d beyond the timed windows", first_window));
+    end else if (timing_mode == 1) begin
+      if (packet_waited)
+        fail($sformatf("reference flag of window %0d waited for another packet", first_window));
+      reference_start[first_window] = relative;
+    end else if (hold_done) begin
+      hold_done = 1'b0;
+      request = segment_first_cycle + reference_start[hold_window] - 2;
+      if (first_window != hold_window - 1)
+        fail($sformatf("flag of window %0d first after the held read, window %0d expected", first_window,
+                       hold_window - 1));
+      else if (windows != (hold_offset > 0 ? 2 : 1))
+        fail($sformatf("waiting flag started %0d cycles after the request of window %0d and reported %0d windows",
+                       packet_start_cycle - 1 - request, hold_window, windows));
+      else if (packet_start_cycle != hold_release + 7)
+        fail($sformatf("waiting flag seen in cycle %0d, %0d expected", packet_start_cycle, hold_release + 7));
+      else if (hold_offset == 0)
+        $display("NOTE [%0.3f ns] the flag of window %0d started in cycle %0d, in which window %0d made its request, and was sent alone",
+                 $realtime, first_window, request, hold_window);
+    end else if (!packet_waited && relative != reference_start[first_window]) begin
+      fail($sformatf("flag of window %0d seen %0d cycles after the burst's first beat, %0d in the reference",
+                     first_window, relative, reference_start[first_window]));
+    end
   endtask
 
   // SYMBOL_CYCLES is read just before SYMBOL_COUNT, so a count of zero means that no
@@ -698,13 +886,15 @@
   task automatic wait_flags();
     int still;
     still = 0;
-    while (expected_flags.size() != 0 && still <= RESPONSE_TIMEOUT) begin
+    while (expected_flags.size() > optional_windows && still <= RESPONSE_TIMEOUT) begin
       @(posedge clk);
       still++;
     end
-    if (expected_flags.size() != 0)
+    if (expected_flags.size() > optional_windows)
       fail($sformatf("%0d notch flags missing, the first for the window ending at sample %0d",
-                     expected_flags.size(), expected_flags[0][31:0]));
+                     expected_flags.size() - optional_windows, expected_flags[optional_windows][31:0]));
+    expected_flags.delete();
+    optional_windows = 0;
   endtask
 
   task automatic wait_responses(input int count);
@@ -721,7 +911,7 @@
   // sequencer
   task automatic load_cases();
     string base;
-    base = {"tests/cases/", test_name};
+    base = {CASE_FOLDER, test_name};
     for (int i = 0; i < COMMANDS; i++)
       commands[i] = 40'd0;
     for (int i = 0; i < SAMPLES; i++) begin
@@ -754,7 +944,7 @@
 
     // notch flags stand after the sentinel of the read responses, each with its window's last sample
     for (int i = response_total + 1; i < RESPONSES && expected_responses[i][71:64] == FLAG_NOTCH; i++)
-      expected_flags.push_back({expected_responses[i][35:32], expected_responses[i][31:0]});
+      expected_flags.push_back({expected_responses[i][39:32], expected_responses[i][31:0]});
     if (!MONITOR)
       expected_flags.delete();
   endtask
@@ -809,6 +999,15 @@
           end
         end
         OP_SEGMENT: begin
+          timing_mode = timing_next;
+          timing_next = 0;
+          segment_windows = 0;
+          segment_first_pending = 1'b1;
+          if (timing_mode == 2) begin
+            if (!reference_valid)
+              abort("held read before a reference burst");
+            hold_waiting = 1'b1;
+          end
           segment_start = sample_limit;
           sample_limit += int'(argument);
           if (sample_limit > sample_total)
@@ -849,6 +1048,23 @@
           if (MONITOR && flags_met < int'(argument))
             fail($sformatf("%0d notch flags met a read response, at least %0d expected", flags_met,
                            argument));
+        OP_FLAGS_MERGED:
+          if (MONITOR && merged_packets < int'(argument))
+            fail($sformatf("%0d notch flags merged two windows or more, at least %0d expected", merged_packets,
+                           argument));
+        OP_TIMING_REFERENCE: begin
+          timing_next = 1;
+          reference_valid = 1'b1;
+          for (int i = 0; i < TIMED_WINDOWS; i++)
+            reference_start[i] = -1000000;
+        end
+        OP_HOLD_READ: begin
+          timing_next = 2;
+          hold_window = int'(argument[7:0]);
+          hold_offset = int'($signed(argument[15:8]));
+          if (hold_window < 1 || hold_window >= TIMED_WINDOWS)
+            abort($sformatf("held read aimed at window %0d", hold_window));
+        end
         OP_DRAIN_SPACING: begin
           spacing_check = argument != 0;
           spacing_count = 0;
@@ -868,16 +1084,52 @@
     end
   endtask
 
-  initial begin
-    if (!$value$plusargs("test=%s", test_name))
-      abort("+test missing");
-    status_reads = $test$plusargs("status_reads");
-    load_cases();
-    void'($urandom(commands[0][31:0]));
-    $display("test %s: %0d samples and %0d responses expected", test_name, sample_total, response_total);
+  // state that each case starts from
+  task automatic clear_case();
+    summarized = 1'b0;
+    gap_percent = 0;
+    stall_percent = 0;
+    sample_index = 0;
+    sample_limit = 0;
+    segment_start = 0;
+    samples_compared = 0;
+    response_index = 0;
+    responses_received = 0;
+    expected_flags.delete();
+    optional_windows = 0;
+    samples_lost = 0;
+    measure_pending = 1'b0;
+    measure_armed = 1'b0;
+    measuring = 1'b0;
+    underflow_samples = 0;
+    first_cycle_transfers = 0;
+    core_resets = 0;
+    dac_resets = 0;
+    spacing_check = 1'b0;
+    spacing_count = 0;
+    spacing_after_reset = 1'b0;
+    dac_half_period = DAC_HALF_PERIOD;
+    read_own.delete();
+    own_addresses.delete();
+    packet_open = 1'b0;
+    symbol_beats = 0;
+    flag_packets = 0;
+    flags_met = 0;
+    merged_packets = 0;
+    previous_type = 8'h00;
+    timing_next = 0;
+    timing_mode = 0;
+    reference_valid = 1'b0;
+    hold_waiting = 1'b0;
+    hold_active = 1'b0;
+    hold_done = 1'b0;
+    held_reads = 0;
+  endtask
 
-    // power-up reset of both domains, asserted after time zero so that it is an edge
+  // power-up reset of both domains, asserted after time zero so that it is an edge
+  task automatic power_up_reset();
     #1.0;
+    power_up = 1'b1;
     rst_n = 1'b0;
     dac_rst_n = 1'b0;
     repeat (3) @(posedge dac_clk);
@@ -893,6 +1145,15 @@
     #(period_ns / 3.0);
     core_quiet = 1'b0;
     rst_n = 1'b1;
+  endtask
+
+  task automatic run_case();
+    case_start = $realtime;
+    clear_case();
+    load_cases();
+    void'($urandom(commands[0][31:0]));
+    $display("test %s: %0d samples and %0d responses expected", test_name, sample_total, response_total);
+    power_up_reset();
 
     run_commands();
 
@@ -902,11 +1163,33 @@
     wait_flags();
     if (reset_busy)
       fail("reset still armed at the end");
+    if (hold_waiting || hold_active || hold_done)
+      fail("held read not resolved at the end");
     if (status_reads && status_pairs == 0)
       fail("no status read answered");
     if (sample_limit != sample_total)
       fail($sformatf("%0d samples declared, %0d in the case file", sample_limit, sample_total));
     repeat (20) @(posedge clk);
+    summarize();
+  endtask
+
+  // +test names one case or several, separated by commas, run in turn
+  initial begin
+    string tests;
+    int first;
+    if (!$value$plusargs("test=%s", tests))
+      abort("+test missing");
+    status_reads = $test$plusargs("status_reads");
+    first = 0;
+    for (int i = 0; i <= tests.len(); i++) begin
+      if (i == tests.len() || tests[i] == ",") begin
+        test_name = tests.substr(first, i - 1);
+        if (test_name.len() == 0)
+          abort($sformatf("empty case name in +test=%s", tests));
+        run_case();
+        first = i + 1;
+      end
+    end
     finish_bench();
   end
 
