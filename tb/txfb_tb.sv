`timescale 1ns/1ps

// the clock period and the reset phases come from plusargs and the case files
/* verilator lint_off ZERODLY */

module txfb_tb;

  localparam int COMMANDS = 8192;
  localparam int SAMPLES = 65536;
  localparam int RESPONSES = 1024;
  localparam int ERROR_LIMIT = 20;
  localparam int LOSS_LIMIT = 64;
  localparam int RESYNC_LENGTH = 8;
  localparam int DAC_TIMEOUT = 4000;
  localparam int RESYNC_TIMEOUT = 400;
  localparam int RESPONSE_TIMEOUT = 20000;
  localparam int SYMBOL_CYCLES = 1065;
  localparam int FLAG_CYCLES = 260;
  localparam int FIFO_REACH = 20;
  localparam int BLOCK = 128;
  localparam int DRAIN_CYCLES = 8;
  localparam realtime WATCHDOG = 6_000_000.0;
  localparam realtime DAC_HALF_PERIOD = 32.0;
  localparam realtime DAC_PHASE = 17.3;

`ifdef TXFB_NOTCH_MONITOR
  localparam logic [31:0] ID = 32'h54460101;
  localparam bit MONITOR = 1'b1;
`else
  localparam logic [31:0] ID = 32'h54460001;
  localparam bit MONITOR = 1'b0;
`endif

  // command opcodes, shared with model/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_DATA = 8'h01;
  localparam logic [7:0] OP_DATA_LAST = 8'h02;
  localparam logic [7:0] OP_CONFIG = 8'h03;
  localparam logic [7:0] OP_CONFIG_LAST = 8'h04;
  localparam logic [7:0] OP_IDLE = 8'h10;
  localparam logic [7:0] OP_WAIT_DAC = 8'h11;
  localparam logic [7:0] OP_WAIT_RESPONSES = 8'h12;
  localparam logic [7:0] OP_WAIT_SAMPLES = 8'h13;
  localparam logic [7:0] OP_SEGMENT = 8'h20;
  localparam logic [7:0] OP_MEASURE = 8'h21;
  localparam logic [7:0] OP_STALL = 8'h22;
  localparam logic [7:0] OP_GAP = 8'h23;
  localparam logic [7:0] OP_ARM_RESET = 8'h24;
  localparam logic [7:0] OP_RESET_DELAY = 8'h25;
  localparam logic [7:0] OP_RESET_LENGTH = 8'h26;
  localparam logic [7:0] OP_AWAIT_RESET = 8'h27;
  localparam logic [7:0] OP_REPORT_UNDERFLOW = 8'h29;
  localparam logic [7:0] OP_DAC_PERIOD = 8'h2A;
  localparam logic [7:0] OP_DRAIN_SPACING = 8'h2B;
  localparam logic [7:0] OP_FLAGS_MET = 8'h2C;
  localparam logic [7:0] OP_HEADER = 8'hA5;

  localparam int RESET_CORE = 1;
  localparam int RESET_DAC = 2;
  localparam int RESET_IMMEDIATE = 4;

  localparam logic [31:0] READ_SYMBOL_CYCLES = 32'h20000007;
  localparam logic [31:0] READ_SYMBOL_COUNT = 32'h20000008;

  // response flags, shared with model/txfb_stream_model.py
  localparam logic [7:0] FLAG_OPTIONAL = 8'h01;
  localparam logic [7:0] FLAG_ID = 8'h02;
  localparam logic [7:0] FLAG_FIGURE_CYCLES = 8'h04;
  localparam logic [7:0] FLAG_NONZERO = 8'h08;
  localparam logic [7:0] FLAG_AT_MOST = 8'h10;
  localparam logic [7:0] FLAG_MONITOR = 8'h20;
  localparam logic [7:0] FLAG_NOTCH = 8'h40;
  localparam logic [7:0] FLAG_SENTINEL = 8'hFF;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic dac_clk = 1'b0;
  logic dac_rst_n = 1'b1;
  logic [31:0] s_axis_tdata = 32'd0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  wire s_axis_tready;
  wire [7:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  wire [11:0] dac_sample;
  wire dac_sample_valid;
  wire [7:0] scan_out;

  txfb dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .dac_clk(dac_clk),
    .dac_rst_n(dac_rst_n),
    .dac_sample(dac_sample),
    .dac_sample_valid(dac_sample_valid),
    .scan_in(8'd0),
    .scan_enable(1'b0),
    .test_mode(1'b0),
    .scan_out(scan_out)
  );

  // case files
  logic [39:0] commands [0:COMMANDS-1];
  logic [15:0] expected_samples [0:SAMPLES-1];
  logic [71:0] expected_responses [0:RESPONSES-1];
  string test_name;
  int sample_total;
  int response_total;
  logic [35:0] expected_flags [$];
  realtime sample_times [0:SAMPLES-1];

  // status shared by the processes
  int errors = 0;
  bit finished = 1'b0;
  int gap_percent = 0;
  int stall_percent = 0;
  logic [33:0] beat_queue [$];
  int sample_index = 0;
  int sample_limit = 0;
  int segment_start = 0;
  int samples_compared = 0;
  int response_index = 0;
  int responses_received = 0;
  bit resyncing = 1'b0;
  int resync_base = 0;
  logic [11:0] resync_samples [$];
  int resync_idle = 0;
  int samples_lost = 0;
  bit core_quiet = 1'b0;
  bit dac_quiet = 1'b0;
  bit power_up = 1'b1;
  bit measure_pending = 1'b0;
  bit measure_armed = 1'b0;
  bit measuring = 1'b0;
  int measure_start = 0;
  int measure_end = 0;
  int underflow_samples = 0;
  int release_edges = 3;
  int first_cycle_transfers = 0;
  int core_resets = 0;
  int dac_resets = 0;
  bit reset_busy = 1'b0;
  int reset_delay_ps = 0;
  int reset_length_ps = 0;
  event reset_done;

  // drain spacing, checked while dac_clk runs faster than the drain
  bit spacing_check = 1'b0;
  bit spacing_after_reset = 1'b0;
  int spacing_count = 0;
  realtime last_sample_time = 0.0;

  // status reads of the bench, answered in request order together with those of the case
  bit status_reads = 1'b0;
  bit read_own [$];
  logic [31:0] own_addresses [$];
  bit packet_open = 1'b0;
  int symbol_beats = 0;
  int status_pairs = 0;
  logic [31:0] status_cycles = 32'd0;
  logic [31:0] last_cycles = 32'd0;
  logic [31:0] last_count = 32'd0;

  real period_ns;
  realtime clk_high;
  realtime clk_low;

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY test=%s samples=%0d responses=%0d lost_at_dac_reset=%0d core_resets=%0d dac_resets=%0d first_cycle_transfers=%0d notch_flags=%0d flags_met=%0d",
             test_name, samples_compared, responses_received, samples_lost, core_resets, dac_resets,
             first_cycle_transfers, flag_packets, flags_met);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "txfb_tb: %0d errors", errors);
    end
  endtask

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    $display("ERROR [%0.3f ns] %s", $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish_bench();
  endtask

  task automatic abort(input string message);
    if (finished)
      return;
    errors++;
    $display("ERROR [%0.3f ns] %s", $realtime, message);
    finish_bench();
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      abort("+period_ns missing");
    if (period_ns < 1.0 || period_ns > 100.0)
      abort($sformatf("+period_ns=%f out of range", period_ns));
    clk_high = $rtoi(period_ns * 500.0) / 1000.0;
    clk_low = period_ns - clk_high;
    forever begin
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  // the case files may slow the DAC clock for a stretch
  realtime dac_half_period = DAC_HALF_PERIOD;

  initial begin
    #(DAC_PHASE);
    forever begin
      dac_clk = 1'b1;
      #(dac_half_period);
      dac_clk = 1'b0;
      #(dac_half_period);
    end
  end

  initial begin
    #(WATCHDOG);
    abort("watchdog expired");
  end

  // symbol stream driver
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
      beat_queue.delete();
    end else begin
      if (!s_axis_tvalid || s_axis_tready) begin
        if (beat_queue.size() != 0 && (gap_percent == 0 || $urandom_range(99) >= gap_percent)) begin
          {s_axis_tuser, s_axis_tlast, s_axis_tdata} <= beat_queue.pop_front();
          s_axis_tvalid <= 1'b1;
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  function automatic bit stream_idle();
    return beat_queue.size() == 0 && !s_axis_tvalid;
  endfunction

  // response stream monitor
  logic [7:0] packet [0:7];
  int packet_length = 0;
  bit held = 1'b0;
  logic [8:0] held_beat;
  int response_cycle = 0;
  int packet_end_cycle = -2;
  bit packet_seen = 1'b0;
  bit packet_waited = 1'b0;
  logic [7:0] previous_type = 8'h00;
  realtime packet_start = 0.0;
  int flag_packets = 0;
  int flags_met = 0;

  // monitor registers read as zero in txfb
  function automatic logic [31:0] expected_value(input logic [71:0] entry);
    if ((entry[71:64] & FLAG_ID) != 0)
      return ID;
    if ((entry[71:64] & FLAG_MONITOR) != 0 && !MONITOR)
      return 32'd0;
    return entry[31:0];
  endfunction

  function automatic bit response_matches(input logic [71:0] entry, input logic [31:0] value);
    logic [31:0] mask;
    mask = entry[63:32];
    return (value & mask) == (expected_value(entry) & mask);
  endfunction

  task automatic check_response(input logic [31:0] value);
    logic [71:0] entry;
    logic [7:0] flags;
    responses_received++;
    entry = expected_responses[response_index];
    flags = entry[71:64];
    if (response_index >= response_total || flags == FLAG_SENTINEL) begin
      fail($sformatf("read response 0x%08h with no read outstanding", value));
      return;
    end
    if ((flags & FLAG_OPTIONAL) != 0) begin
      response_index++;
      if (response_matches(expected_responses[response_index], value) &&
          expected_responses[response_index][71:64] != FLAG_SENTINEL) begin
        entry = expected_responses[response_index];
        flags = entry[71:64];
      end else begin
        if (!response_matches(entry, value))
          fail($sformatf("response %0d: expected 0x%08h under mask 0x%08h, got 0x%08h",
                         response_index - 1, expected_value(entry), entry[63:32], value));
        return;
      end
    end
    if (!response_matches(entry, value))
      fail($sformatf("response %0d: expected 0x%08h under mask 0x%08h, got 0x%08h",
                     response_index, expected_value(entry), entry[63:32], value));
    if ((flags & FLAG_NONZERO) != 0 && value == 32'd0)
      fail($sformatf("response %0d: zero", response_index));
    if ((flags & FLAG_AT_MOST) != 0 && value > entry[31:0])
      fail($sformatf("response %0d: %0d exceeds the limit of %0d", response_index, value, entry[31:0]));
    if ((flags & FLAG_FIGURE_CYCLES) != 0)
      $display("FIGURE symbol_cycles %0d", value);
    response_index++;
  endtask

  // A packet whose valid rises within two cycles of the end of the previous one was
  // waiting for it, and a flag and a read response that follow each other so have met.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_length = 0;
      held = 1'b0;
      packet_seen = 1'b0;
    end else begin
      response_cycle++;
      if (held) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before the transfer");
        else if ({m_axis_tlast, m_axis_tdata} != held_beat)
          fail("m_axis beat changed while stalled");
      end
      held = m_axis_tvalid && !m_axis_tready;
      held_beat = {m_axis_tlast, m_axis_tdata};
      if (m_axis_tvalid && !packet_seen) begin
        packet_seen = 1'b1;
        packet_waited = response_cycle <= packet_end_cycle + 2;
        packet_start = $realtime;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (packet_length < 8)
          packet[packet_length] = m_axis_tdata;
        packet_length++;
        if (m_axis_tlast) begin
          if (packet[0] == 8'h02) begin
            if (packet_length != 2)
              fail($sformatf("notch flag of %0d bytes", packet_length));
            else
              check_flag(packet[1], packet_start);
          end else if (packet[0] != 8'h01) begin
            fail($sformatf("response packet of type 0x%02h", packet[0]));
          end else if (packet_length != 5) begin
            fail($sformatf("read response of %0d bytes", packet_length));
          end else if (read_own.size() != 0 && read_own.pop_front()) begin
            check_status({packet[4], packet[3], packet[2], packet[1]});
          end else begin
            check_response({packet[4], packet[3], packet[2], packet[1]});
          end
          if (packet_waited && previous_type != packet[0])
            flags_met++;
          previous_type = packet[0];
          packet_length = 0;
          packet_seen = 1'b0;
          packet_end_cycle = response_cycle;
        end else if (packet[0] == 8'h02 && packet_length >= 2) begin
          fail("notch flag without m_axis_tlast on its second byte");
          packet_length = 0;
          packet_seen = 1'b0;
        end else if (packet_length >= 5) begin
          fail("read response without m_axis_tlast on its fifth byte");
          packet_length = 0;
          packet_seen = 1'b0;
        end
      end
    end
    m_axis_tready <= stall_percent == 0 || $urandom_range(99) >= stall_percent;
  end

  // Flags come in window order. A flag may stand for several windows when one waited
  // for the next, so expected band sets are merged until they make up the packet.
  task automatic check_flag(input logic [7:0] value, input realtime start);
    logic [3:0] bands;
    logic [35:0] entry;
    int last;
    flag_packets++;
    if (!MONITOR) begin
      fail($sformatf("notch flag 0x%02h from txfb", value));
      return;
    end
    if (value[7:4] != 4'd0)
      fail($sformatf("notch flag 0x%02h with bits 7:4 set", value));
    bands = 4'd0;
    do begin
      if (expected_flags.size() == 0) begin
        fail($sformatf("notch flag 0x%02h with none expected", value));
        return;
      end
      entry = expected_flags.pop_front();
      bands |= entry[35:32];
      last = int'(entry[31:0]);
      if (sample_index < last - FIFO_REACH)
        fail($sformatf("notch flag 0x%02h at DAC sample %0d, before the window's last sample %0d can be in the fifo",
                       value, sample_index, last));
      else if (stall_percent == 0 && sample_index > last && sample_times[last] > 0.0 &&
               start - sample_times[last] > FLAG_CYCLES * period_ns)
        fail($sformatf("notch flag 0x%02h %0.1f ns after the DAC sent the window's last sample %0d",
                       value, start - sample_times[last], last));
    end while (bands != value[3:0] && (bands & ~value[3:0]) == 4'd0);
    if (bands != value[3:0])
      fail($sformatf("notch flag 0x%02h, expected bands 0x%01h", value, bands));
  endtask

  // SYMBOL_CYCLES is read just before SYMBOL_COUNT, so a count of zero means that no
  // symbol had left the loop when SYMBOL_CYCLES was read
  task automatic check_status(input logic [31:0] value);
    logic [31:0] address;
    address = own_addresses.pop_front();
    if (address == READ_SYMBOL_CYCLES) begin
      status_cycles = value;
      if (value != 0 && value != SYMBOL_CYCLES)
        fail($sformatf("SYMBOL_CYCLES %0d, expected %0d", value, SYMBOL_CYCLES));
      if (value < last_cycles)
        fail($sformatf("SYMBOL_CYCLES fell from %0d to %0d", last_cycles, value));
      if (last_count != 0 && value == 0)
        fail($sformatf("SYMBOL_CYCLES zero after %0d symbols", last_count));
      last_cycles = value;
    end else begin
      status_pairs++;
      if (value < last_count)
        fail($sformatf("SYMBOL_COUNT fell from %0d to %0d", last_count, value));
      if (value == 0 && status_cycles != 0)
        fail($sformatf("SYMBOL_CYCLES %0d before any symbol has left the loop", status_cycles));
      last_count = value;
    end
  endtask

  task automatic queue_status_reads();
    read_own.push_back(1'b1);
    own_addresses.push_back(READ_SYMBOL_CYCLES);
    beat_queue.push_back({2'b11, READ_SYMBOL_CYCLES});
    read_own.push_back(1'b1);
    own_addresses.push_back(READ_SYMBOL_COUNT);
    beat_queue.push_back({2'b11, READ_SYMBOL_COUNT});
  endtask

  // a case packet gets a response when its header reads a register or an entry in range
  function automatic bit answered(input logic [31:0] header);
    case (header[27:24])
      4'd0: return header[31:28] == 4'd2;
      4'd1: return header[31:28] == 4'd2 && header[15:7] == 9'd0;
      4'd2: return header[31:28] == 4'd2 && header[15:9] == 7'd0;
      default: return 1'b0;
    endcase
  endfunction

  // core-side reset and port checks
  always @(posedge clk) begin
    if (!rst_n) begin
      release_edges = 0;
      if (s_axis_tready)
        fail("s_axis_tready high during the core reset");
      if (m_axis_tvalid)
        fail("m_axis_tvalid high during the core reset");
    end else if (release_edges < 3) begin
      release_edges++;
      if (release_edges < 3) begin
        if (s_axis_tready)
          fail($sformatf("s_axis_tready high on edge %0d after the core reset", release_edges));
        if (m_axis_tvalid)
          fail($sformatf("m_axis_tvalid high on edge %0d after the core reset", release_edges));
      end else if (!s_axis_tready) begin
        fail("s_axis_tready low on the third edge after the core reset");
      end else if (s_axis_tvalid) begin
        first_cycle_transfers++;
      end
    end
  end

  // DAC scoreboard

  // With the fifo never full every write shows at dac_sample within the same number of
  // dac_clk cycles, so each spacing is good to one dac_clk period. The first interval
  // after a DAC reset may be a cycle short: a sample held during the reset goes out at
  // once and the next one is fetched in the cycle after.
  task automatic check_spacing(input bit index_known, input int position);
    realtime step;
    realtime slack;
    realtime nominal;
    step = $realtime - last_sample_time;
    slack = 2.0 * dac_half_period + 0.01;
    if (spacing_count == 1 && spacing_after_reset) begin
      nominal = (DRAIN_CYCLES - 1) * period_ns;
      if (step < nominal - slack || step > nominal + period_ns + slack)
        fail($sformatf("first samples after the DAC reset %0.3f ns apart, expected %0d or %0d cycles",
                       step, DRAIN_CYCLES - 1, DRAIN_CYCLES));
    end else if (spacing_count > 0) begin
      nominal = DRAIN_CYCLES * period_ns;
      if (step < nominal - slack)
        fail($sformatf("DAC samples %0.3f ns apart, fewer than %0d cycles", step, DRAIN_CYCLES));
      else if (index_known && position % BLOCK != 0 && step > nominal + slack)
        fail($sformatf("DAC samples %0.3f ns apart within a block (segment offset %0d), expected %0d cycles",
                       step, position, DRAIN_CYCLES));
    end
    last_sample_time = $realtime;
    spacing_count++;
  endtask

  task automatic resolve_resync(input bit final_check);
    int count;
    int last_start;
    int found;
    bit same;
    count = resync_samples.size();
    last_start = sample_limit - count;
    if (last_start > resync_base + LOSS_LIMIT)
      last_start = resync_base + LOSS_LIMIT;
    found = -1;
    for (int start = resync_base; start <= last_start && found < 0; start++) begin
      same = 1'b1;
      for (int offset = 0; offset < count; offset++)
        if (expected_samples[start + offset][11:0] != resync_samples[offset])
          same = 1'b0;
      if (same && (!final_check || start + count == sample_limit))
        found = start;
    end
    resyncing = 1'b0;
    if (found < 0) begin
      fail($sformatf("after the DAC reset at sample %0d the next %0d samples match no point within %0d samples",
                     resync_base, count, LOSS_LIMIT));
      sample_index = sample_limit;
    end else begin
      $display("NOTE [%0.3f ns] DAC reset: %0d samples lost, resumed at sample %0d", $realtime,
               found - resync_base, found);
      samples_lost += found - resync_base;
      samples_compared += count;
      sample_index = found + count;
    end
    resync_samples.delete();
  endtask

  task automatic observe_dac();
    if (dac_sample_valid) begin
      if (spacing_check && !dac_quiet && !core_quiet)
        check_spacing(!resyncing && sample_index < sample_limit, sample_index - segment_start);
      if (dac_quiet) begin
        fail("dac_sample_valid high three dac_clk cycles after the DAC reset");
      end else if (core_quiet) begin
        fail("dac_sample_valid high three dac_clk cycles after the core reset");
      end else if (resyncing) begin
        resync_samples.push_back(dac_sample);
        resync_idle = 0;
        if (resync_samples.size() >= RESYNC_LENGTH)
          resolve_resync(1'b0);
      end else if (sample_index >= sample_limit) begin
        fail($sformatf("DAC sample %0d with none expected", $signed(dac_sample)));
      end else begin
        sample_times[sample_index] = $realtime;
        if (dac_sample != expected_samples[sample_index][11:0])
          fail($sformatf("DAC sample %0d (segment offset %0d): expected %0d, got %0d", sample_index,
                         sample_index - segment_start, $signed(expected_samples[sample_index][11:0]),
                         $signed(dac_sample)));
        if (measure_armed && sample_index == measure_start) begin
          measuring = 1'b1;
          measure_armed = 1'b0;
        end
        sample_index++;
        samples_compared++;
        if (measuring && sample_index == measure_end)
          measuring = 1'b0;
      end
    end else begin
      if (dac_sample != 12'd0)
        fail($sformatf("dac_sample %0d while dac_sample_valid is low", $signed(dac_sample)));
      if (measuring)
        underflow_samples++;
      if (resyncing)
        resync_idle++;
    end
  endtask

  always @(negedge dac_clk)
    if (!power_up)
      observe_dac();

  // resets
  task automatic pulse_reset(input int kind, input int after_samples, input int delay_ps,
                             input int length_ps);
    if ((kind & RESET_IMMEDIATE) == 0)
      while (sample_index - segment_start < after_samples)
        @(negedge dac_clk);
    else
      @(negedge dac_clk);
    #(delay_ps / 1000.0);
    if ((kind & RESET_DAC) != 0) begin
      dac_rst_n = 1'b0;
      dac_resets++;

      // samples still leaving in the first cycles are compared in order, the rest of the fifo is lost
      fork
        begin
          repeat (3) @(posedge dac_clk);
          dac_quiet = 1'b1;
          if ((kind & RESET_CORE) == 0 && !core_quiet) begin
            if (resyncing)
              resolve_resync(1'b0);
            resyncing = 1'b1;
            resync_base = sample_index;
            resync_idle = 0;
            resync_samples.delete();
          end
        end
      join_none
    end
    if ((kind & RESET_CORE) != 0) begin
      rst_n = 1'b0;
      core_resets++;
      #0.001;
      if (s_axis_tready || m_axis_tvalid)
        fail("s_axis_tready or m_axis_tvalid not forced low by the core reset");
      fork
        begin
          repeat (3) @(posedge dac_clk);
          core_quiet = 1'b1;
          resyncing = 1'b0;
          resync_samples.delete();
          sample_index = sample_limit;
          measuring = 1'b0;
        end
      join_none
    end
    #(length_ps / 1000.0);
    if ((kind & RESET_DAC) != 0) begin
      @(posedge dac_clk);
      #(21.3);
      if (!dac_quiet)
        abort("DAC reset shorter than three dac_clk cycles");
      dac_quiet = 1'b0;
      dac_rst_n = 1'b1;
      spacing_count = 0;
      spacing_after_reset = 1'b1;
    end
    if ((kind & RESET_CORE) != 0) begin
      @(posedge clk);
      #(period_ns / 3.0);
      if (!core_quiet)
        abort("core reset shorter than three dac_clk cycles");
      core_quiet = 1'b0;
      rst_n = 1'b1;
      spacing_count = 0;
      spacing_after_reset = 1'b0;
    end
    reset_busy = 1'b0;
    ->reset_done;
  endtask

  // waits
  task automatic wait_stream();
    while (!stream_idle())
      @(posedge clk);
  endtask

  task automatic wait_dac();
    int last_index;
    int still;
    wait_stream();
    last_index = sample_index;
    still = 0;
    while (sample_index != sample_limit || resyncing) begin
      @(negedge dac_clk);
      if (resyncing && resync_idle > RESYNC_TIMEOUT)
        resolve_resync(1'b1);
      if (sample_index == last_index && !resyncing) begin
        still++;
        if (still > DAC_TIMEOUT)
          abort($sformatf("DAC output stalled at sample %0d of %0d", sample_index, sample_limit));
      end else begin
        still = 0;
        last_index = sample_index;
      end
    end
    repeat (4) @(negedge dac_clk);
  endtask

  task automatic wait_flags();
    int still;
    still = 0;
    while (expected_flags.size() != 0 && still <= RESPONSE_TIMEOUT) begin
      @(posedge clk);
      still++;
    end
    if (expected_flags.size() != 0)
      fail($sformatf("%0d notch flags missing, the first for the window ending at sample %0d",
                     expected_flags.size(), expected_flags[0][31:0]));
  endtask

  task automatic wait_responses(input int count);
    int still;
    still = 0;
    while (response_index < count || read_own.size() != 0) begin
      @(posedge clk);
      still++;
      if (still > RESPONSE_TIMEOUT)
        abort($sformatf("read response %0d missing", response_index));
    end
  endtask

  // sequencer
  task automatic load_cases();
    string base;
    base = {"tests/cases/", test_name};
    for (int i = 0; i < COMMANDS; i++)
      commands[i] = 40'd0;
    for (int i = 0; i < SAMPLES; i++) begin
      expected_samples[i] = 16'hFFFF;
      sample_times[i] = 0.0;
    end
    for (int i = 0; i < RESPONSES; i++)
      expected_responses[i] = 72'd0;
    $readmemh({base, "_cmd.hex"}, commands);
    $readmemh({base, "_dac.hex"}, expected_samples);
    $readmemh({base, "_rsp.hex"}, expected_responses);
    if (commands[0][39:32] != OP_HEADER)
      abort($sformatf("%s_cmd.hex missing or not a case file", base));
    sample_total = -1;
    for (int i = 0; i < SAMPLES && sample_total < 0; i++)
      if (expected_samples[i] == 16'h8000)
        sample_total = i;
    if (sample_total < 0)
      abort($sformatf("%s_dac.hex missing or too long", base));
    response_total = -1;
    for (int i = 0; i < RESPONSES && response_total < 0; i++) begin
      if (expected_responses[i][71:64] == FLAG_SENTINEL) begin
        response_total = i;
      end else if ((expected_responses[i][71:64] & FLAG_NOTCH) != 0) begin
        abort($sformatf("%s_rsp.hex: notch flags must follow the read responses", base));
      end
    end
    if (response_total < 0)
      abort($sformatf("%s_rsp.hex missing or too long", base));

    // notch flags stand after the sentinel of the read responses, each with its window's last sample
    for (int i = response_total + 1; i < RESPONSES && expected_responses[i][71:64] == FLAG_NOTCH; i++)
      expected_flags.push_back({expected_responses[i][35:32], expected_responses[i][31:0]});
    if (!MONITOR)
      expected_flags.delete();
  endtask

  task automatic run_commands();
    logic [7:0] operation;
    logic [31:0] argument;
    int position;
    position = 1;
    forever begin
      if (position >= COMMANDS)
        abort("command list without an end");
      operation = commands[position][39:32];
      argument = commands[position][31:0];
      position++;
      case (operation)
        OP_END:
          return;
        OP_DATA, OP_DATA_LAST: begin
          beat_queue.push_back({1'b0, operation == OP_DATA_LAST, argument});
          symbol_beats++;
          if (symbol_beats == 16 || operation == OP_DATA_LAST) begin
            symbol_beats = 0;
            if (status_reads)
              queue_status_reads();
          end
        end
        OP_CONFIG, OP_CONFIG_LAST: begin
          beat_queue.push_back({1'b1, operation == OP_CONFIG_LAST, argument});
          if (status_reads && !packet_open && answered(argument))
            read_own.push_back(1'b0);
          packet_open = operation == OP_CONFIG;
          symbol_beats = 0;
        end
        OP_IDLE: begin
          wait_stream();
          repeat (int'(argument[30:0])) begin
            @(posedge clk);
            if (argument[31] && !s_axis_tready)
              fail("s_axis_tready low while idle");
          end
        end
        OP_WAIT_DAC:
          wait_dac();
        OP_WAIT_RESPONSES: begin
          wait_stream();
          wait_responses(int'(argument));
        end
        OP_WAIT_SAMPLES: begin
          while (sample_index - segment_start < int'(argument)) begin
            @(negedge dac_clk);
          end
        end
        OP_SEGMENT: begin
          segment_start = sample_limit;
          sample_limit += int'(argument);
          if (sample_limit > sample_total)
            abort("segments exceed the expected samples");
          if (measure_pending) begin
            measure_pending = 1'b0;
            measure_armed = 1'b1;
            measure_start = segment_start;
            measure_end = sample_limit;
          end
        end
        OP_MEASURE:
          measure_pending = 1'b1;
        OP_STALL:
          stall_percent = int'(argument);
        OP_GAP:
          gap_percent = int'(argument);
        OP_RESET_DELAY:
          reset_delay_ps = int'(argument);
        OP_RESET_LENGTH:
          reset_length_ps = int'(argument);
        OP_ARM_RESET: begin
          if (reset_busy)
            abort("reset armed twice");
          if (status_reads && (argument[31:28] & RESET_CORE) != 0)
            abort("status reads and a core reset in one run");
          reset_busy = 1'b1;
          fork
            pulse_reset(int'(argument[31:28]), int'(argument[27:0]), reset_delay_ps, reset_length_ps);
          join_none
        end
        OP_AWAIT_RESET:
          if (reset_busy)
            @(reset_done);
        OP_DAC_PERIOD:
          dac_half_period = argument / 2000.0;
        OP_FLAGS_MET:
          if (MONITOR && flags_met < int'(argument))
            fail($sformatf("%0d notch flags met a read response, at least %0d expected", flags_met,
                           argument));
        OP_DRAIN_SPACING: begin
          spacing_check = argument != 0;
          spacing_count = 0;
          spacing_after_reset = 1'b0;
        end
        OP_REPORT_UNDERFLOW: begin
          if (measure_armed || measuring)
            fail("measured burst incomplete");
          $display("FIGURE underflow_samples %0d", underflow_samples);
          if (underflow_samples != 0)
            fail($sformatf("dac_sample_valid low for %0d dac_clk cycles within a sustained burst",
                           underflow_samples));
        end
        default:
          abort($sformatf("unknown command 0x%02h at line %0d", operation, position - 1));
      endcase
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      abort("+test missing");
    status_reads = $test$plusargs("status_reads");
    load_cases();
    void'($urandom(commands[0][31:0]));
    $display("test %s: %0d samples and %0d responses expected", test_name, sample_total, response_total);

    // power-up reset of both domains, asserted after time zero so that it is an edge
    #1.0;
    rst_n = 1'b0;
    dac_rst_n = 1'b0;
    repeat (3) @(posedge dac_clk);
    core_quiet = 1'b1;
    dac_quiet = 1'b1;
    power_up = 1'b0;
    repeat (8) @(posedge dac_clk);
    #(21.3);
    dac_quiet = 1'b0;
    #(21.3);
    dac_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns / 3.0);
    core_quiet = 1'b0;
    rst_n = 1'b1;

    run_commands();

    wait_stream();
    wait_responses(response_total);
    wait_dac();
    wait_flags();
    if (reset_busy)
      fail("reset still armed at the end");
    if (status_reads && status_pairs == 0)
      fail("no status read answered");
    if (sample_limit != sample_total)
      fail($sformatf("%0d samples declared, %0d in the case file", sample_limit, sample_total));
    repeat (20) @(posedge clk);
    finish_bench();
  end

endmodule
