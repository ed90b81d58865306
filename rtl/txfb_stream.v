module txfb_stream (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [31:0]  s_axis_tdata,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tuser,
  output wire         s_axis_tready,
  output wire [7:0]   m_axis_tdata,
  output wire         m_axis_tvalid,
  output wire         m_axis_tlast,
  input  wire         m_axis_tready,
  input  wire         xl_ready,
  output reg          xl_valid,
  output reg  [6:0]   xl_index,
  output reg  [15:0]  xl_data,
  output reg          sym_valid,
  input  wire         sym_take,
  output reg          sym_flush,
  output reg  [127:0] sym_mask,
  output reg          cf_valid,
  output reg          cf_write,
  output reg  [8:0]   cf_addr,
  output reg  [15:0]  cf_wdata,
  input  wire         cf_done,
  input  wire [15:0]  cf_rdata,
  output wire [14:0]  clip_level,
  input  wire         loop_busy,
  input  wire         drain_busy,
  input  wire [15:0]  symbol_cycles,
  input  wire [31:0]  symbol_count,
  input  wire         transform_enable,
`ifdef TXFB_NOTCH_MONITOR
  input  wire         monitor_fail_valid,
  input  wire [1:0]   monitor_fail_band,
  input  wire         monitor_flag_valid,
  input  wire [3:0]   monitor_flag_bands,
  output wire [3:0]   monitor_band_enable,
  output wire [7:0]   monitor_window,
  output wire [27:0]  monitor_subbands,
  output wire [63:0]  monitor_thresholds,
  output wire         monitor_write,
  output wire         monitor_flag_waiting,
`endif
  output reg          burst_active
);

  localparam [2:0] STATE_IDLE         = 3'd0;
  localparam [2:0] STATE_WRITE        = 3'd1;
  localparam [2:0] STATE_DROP         = 3'd2;
  localparam [2:0] STATE_COEFFICIENT  = 3'd3;
  localparam [2:0] STATE_TONEMAP_READ = 3'd4;

  localparam [3:0] OPERATION_WRITE  = 4'd1;
  localparam [3:0] OPERATION_READ   = 4'd2;
  localparam [3:0] OPERATION_SWITCH = 4'd3;

  localparam [3:0] TARGET_REGISTERS    = 4'd0;
  localparam [3:0] TARGET_TONEMAP      = 4'd1;
  localparam [3:0] TARGET_COEFFICIENTS = 4'd2;

  // boundary registers, u_peak and u_polyphase are placed far away
  reg         sym_take_q;
  reg         loop_busy_q;
  reg         drain_busy_q;
  reg         cf_done_q;
  reg  [15:0] cf_rdata_q;
  reg  [15:0] symbol_cycles_q;
  reg  [31:0] symbol_count_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      sym_take_q <= 1'b0;
      loop_busy_q <= 1'b0;
      drain_busy_q <= 1'b0;
      cf_done_q <= 1'b0;
    end else begin
      sym_take_q <= sym_take;
      loop_busy_q <= loop_busy;
      drain_busy_q <= drain_busy;
      cf_done_q <= cf_done;
    end
  end

  always @(posedge clk) begin
    cf_rdata_q <= cf_rdata;
    symbol_cycles_q <= symbol_cycles;
    symbol_count_q <= symbol_count;
  end

  // header decode on the way into the skid buffer, which keeps it out of the
  // packet decoder
  wire [3:0]  input_operation = s_axis_tdata[31:28];
  wire [3:0]  input_target = s_axis_tdata[27:24];
  wire        input_read = input_operation == OPERATION_READ;
  wire        input_switch = input_operation == OPERATION_SWITCH;
  wire        input_in_range = input_target == TARGET_REGISTERS
                            || (input_target == TARGET_TONEMAP && s_axis_tdata[15:7] == 9'd0)
                            || (input_target == TARGET_COEFFICIENTS && s_axis_tdata[15:9] == 7'd0);
  wire        input_valid = ((input_operation == OPERATION_WRITE || input_read) && input_in_range)
                         || (input_switch && input_target == TARGET_TONEMAP);
  wire [7:0]  input_decode = {input_valid && input_operation == OPERATION_WRITE,
                              input_valid && input_switch,
                              input_valid && input_read && input_target == TARGET_COEFFICIENTS,
                              input_valid && input_read && input_target == TARGET_TONEMAP,
                              input_valid,
                              input_read || input_switch,
                              input_read && input_target == TARGET_REGISTERS,
                              input_read};

  // input skid buffer
  reg  [41:0] skid [0:1];
  reg         skid_write;
  reg         skid_read;
  reg  [1:0]  skid_count;
  reg         ready;
  reg         pop;

  wire       push = s_axis_tvalid & s_axis_tready;
  wire [1:0] skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  // the free slot is loaded whenever ready is high, so tvalid only steers the pointers
  always @(posedge clk) begin
    if (ready) begin
      skid[skid_write] <= {input_decode, s_axis_tuser, s_axis_tlast, s_axis_tdata};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= 2'd0;
      ready <= 1'b1;
    end else begin
      if (push) begin
        skid_write <= ~skid_write;
      end
      if (pop) begin
        skid_read <= ~skid_read;
      end
      skid_count <= skid_count_next;
      ready <= ~skid_count_next[1];
    end
  end

  // forced low at once by the asynchronously asserted core reset
  assign s_axis_tready = ready & rst_n;

  wire [41:0] head = skid[skid_read];
  wire        head_valid = skid_count != 2'd0;
  wire        head_user = head[33];
  wire        head_last = head[32];
  wire [31:0] head_data = head[31:0];

  // header fields
  wire [3:0]  header_target = head_data[27:24];
  wire [15:0] header_address = head_data[15:0];

  wire header_read = head[34];
  wire header_register_read = head[35];
  wire header_single = head[36];
  wire header_valid = head[37];
  wire header_tonemap_read = head[38];
  wire header_coefficient_read = head[39];
  wire header_switch = head[40];
  wire header_write = head[41];

  // packet state
  reg  [2:0]  state;
  reg  [1:0]  packet_target;
  reg  [16:0] packet_address;   // bit 16: the write has run past 0xFFFF
  reg         packet_last;
  reg         packet_read;

  wire write_in_range = (packet_target == TARGET_REGISTERS[1:0] && !packet_address[16])
                     || (packet_target == TARGET_TONEMAP[1:0] && packet_address[16:7] == 10'd0)
                     || (packet_target == TARGET_COEFFICIENTS[1:0] && packet_address[16:9] == 8'd0);

  // symbol and loop state
  reg  [31:0] raw [0:15];
  reg  [3:0]  beat_count;
  reg         raw_full;
  reg  [4:0]  raw_beats;
  reg         raw_last;
  reg  [1:0]  flush_count;
  reg         map_busy;
  reg         take_seen;
  reg         end_taken;
  reg         active_page;

  wire response_busy;
  wire loop_idle = !raw_full && flush_count == 2'd0 && !map_busy && !sym_valid && !loop_busy_q && !take_seen;
  reg  register_read_pending;
  wire header_go = (!header_read || !(response_busy || register_read_pending)) && (header_register_read || loop_idle);

  // packet decoder
  reg data_accept;
  reg symbol_close;
  reg header_accept;
  reg write_beat;

  always @* begin
    pop = 1'b0;
    data_accept = 1'b0;
    symbol_close = 1'b0;
    header_accept = 1'b0;
    write_beat = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (head_valid) begin
          if (!head_user) begin
            data_accept = !raw_full;
            pop = !raw_full;
          end else if (beat_count != 4'd0) begin
            symbol_close = 1'b1;
          end else begin
            header_accept = header_go;
            pop = header_go;
          end
        end
      end
      STATE_WRITE: begin
        write_beat = head_valid;
        pop = head_valid;
      end
      STATE_DROP: begin
        pop = head_valid;
      end
      default: begin
        pop = 1'b0;
      end
    endcase
  end

  wire register_write = write_beat && packet_target == TARGET_REGISTERS[1:0] && write_in_range;
  wire tonemap_write = write_beat && packet_target == TARGET_TONEMAP[1:0] && write_in_range;
  wire coefficient_write = write_beat && packet_target == TARGET_COEFFICIENTS[1:0] && write_in_range;
  wire tonemap_read = header_accept && header_tonemap_read;
  wire coefficient_read = header_accept && header_coefficient_read;
  wire page_switch = header_accept && header_switch;

  wire stream_error = symbol_close || (data_accept && head_last && beat_count != 4'd15);
  wire config_error = (header_accept && (!header_valid || (header_single && !head_last)))
                   || (write_beat && !write_in_range);

  // tone map
  reg         tonemap_enable;
  reg         tonemap_write_enable;
  reg         tonemap_read_enable;
  reg  [7:0]  tonemap_address;
  reg  [15:0] tonemap_wdata;
  reg         tonemap_capture;
  reg         tonemap_loaded;
  reg  [15:0] tonemap_entry;
  wire [15:0] tonemap_dout;

  txfb_sram_1p256x16 u_tonemap (
    .clk(clk),
    .men(tonemap_enable),
    .wen(tonemap_write_enable),
    .ren(tonemap_read_enable),
    .addr(tonemap_address),
    .din(tonemap_wdata),
    .dout(tonemap_dout)
  );

  // responses
  wire [31:0] register_data;
  wire        response_valid = register_read_pending
                            || (state == STATE_TONEMAP_READ && tonemap_loaded)
                            || (state == STATE_COEFFICIENT && packet_read && cf_done_q);
  reg  [31:0] response_data;

  always @* begin
    if (state == STATE_TONEMAP_READ) begin
      response_data = {16'd0, tonemap_entry};
    end else if (state == STATE_COEFFICIENT) begin
      response_data = {16'd0, cf_rdata_q};
    end else begin
      response_data = register_data;
    end
  end

  wire        corr_en;
  wire [6:0]  band_low;
  wire [6:0]  band_high;

  txfb_config_regs u_config_regs (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(register_write),
    .write_address(packet_address[15:0]),
    .write_data(head_data),
    .read_address(packet_address[15:0]),
    .read_data(register_data),
    .stream_error(stream_error),
    .config_error(config_error),
    .active_page(active_page),
    .burst_active(burst_active),
    .loop_busy(loop_busy_q),
    .drain_busy(drain_busy_q),
    .symbol_cycles(symbol_cycles_q),
    .symbol_count(symbol_count_q),
`ifdef TXFB_NOTCH_MONITOR
    .monitor_fail_valid(monitor_fail_valid),
    .monitor_fail_band(monitor_fail_band),
    .monitor_band_enable(monitor_band_enable),
    .monitor_window(monitor_window),
    .monitor_subbands(monitor_subbands),
    .monitor_thresholds(monitor_thresholds),
    .monitor_write(monitor_write),
`endif
    .corr_en(corr_en),
    .clip_level(clip_level),
    .band_low(band_low),
    .band_high(band_high)
  );

  txfb_response u_response (
    .clk(clk),
    .rst_n(rst_n),
    .read_valid(response_valid),
    .read_data(response_data),
`ifdef TXFB_NOTCH_MONITOR
    .flag_valid(monitor_flag_valid),
    .flag_bands(monitor_flag_bands),
    .flag_waiting(monitor_flag_waiting),
`endif
    .busy(response_busy),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  // packet sequencer
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      packet_target <= 2'd0;
      packet_address <= 17'd0;
      packet_last <= 1'b0;
      packet_read <= 1'b0;
      active_page <= 1'b0;
      cf_valid <= 1'b0;
      cf_write <= 1'b0;
      cf_addr <= 9'd0;
      register_read_pending <= 1'b0;
    end else begin
      register_read_pending <= header_accept && header_register_read;
      case (state)
        STATE_IDLE: begin
          if (header_accept) begin
            packet_target <= header_target[1:0];
            packet_address <= {1'b0, header_address};
            packet_last <= head_last;
            packet_read <= header_read;
            if (page_switch) begin
              active_page <= ~active_page;
            end
            if (tonemap_read) begin
              state <= STATE_TONEMAP_READ;
            end else if (coefficient_read) begin
              state <= STATE_COEFFICIENT;
              cf_valid <= 1'b1;
              cf_write <= 1'b0;
              cf_addr <= header_address[8:0];
            end else if (!head_last && header_write) begin
              state <= STATE_WRITE;
            end else if (!head_last) begin
              state <= STATE_DROP;
            end
          end
        end
        STATE_WRITE: begin
          if (write_beat) begin
            packet_address <= packet_address + 17'd1;
            packet_last <= head_last;
            if (coefficient_write) begin
              state <= STATE_COEFFICIENT;
              cf_valid <= 1'b1;
              cf_write <= 1'b1;
              cf_addr <= packet_address[8:0];
            end else if (!write_in_range && !head_last) begin
              state <= STATE_DROP;
            end else if (head_last) begin
              state <= STATE_IDLE;
            end
          end
        end
        STATE_COEFFICIENT: begin
          // one idle cycle follows every cf_done before the next request
          if (cf_done_q) begin
            cf_valid <= 1'b0;
            if (packet_last) begin
              state <= STATE_IDLE;
            end else if (packet_read) begin
              state <= STATE_DROP;
            end else begin
              state <= STATE_WRITE;
            end
          end
        end
        STATE_TONEMAP_READ: begin
          if (tonemap_loaded) begin
            state <= packet_last ? STATE_IDLE : STATE_DROP;
          end
        end
        STATE_DROP: begin
          if (head_valid && head_last) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (coefficient_write) begin
      cf_wdata <= head_data[15:0];
    end
  end

  // raw symbol buffer
  always @(posedge clk) begin
    if (data_accept) begin
      raw[beat_count] <= head_data;
    end
  end

  // symbol mapping
  reg        map_issue;
  reg  [6:0] map_count;
  reg        map_flush;
  reg        map_end;
  reg  [4:0] map_beats;
  reg        sym_end;
  reg        issue_valid;
  reg  [6:0] issue_index;
  reg  [31:0] issue_word;
  reg        stage1_valid;
  reg  [6:0] stage1_index;
  reg  [3:0] stage1_pam;
  reg        stage1_present;
  reg        stage2_valid;
  reg  [6:0] stage2_index;
  reg  [3:0] stage2_pam;
  reg        stage2_present;
  reg        stage3_valid;
  reg  [6:0] stage3_index;
  reg  [11:0] stage3_gain;
  reg  [4:0] stage3_level;

  wire map_start = !map_busy && !sym_valid && xl_ready && transform_enable && (flush_count != 2'd0 || raw_full);
  wire map_lookup = map_issue && !map_flush;
  wire raw_release = issue_valid && issue_index == 7'd127 && !map_flush;
  wire symbol_loaded = xl_valid && xl_index == 7'd127;

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 4'd0;
      raw_full <= 1'b0;
      raw_beats <= 5'd0;
      raw_last <= 1'b0;
      flush_count <= 2'd0;
      map_busy <= 1'b0;
      map_issue <= 1'b0;
      map_count <= 7'd0;
      map_flush <= 1'b0;
      map_end <= 1'b0;
      map_beats <= 5'd0;
      sym_valid <= 1'b0;
      sym_flush <= 1'b0;
      sym_end <= 1'b0;
      take_seen <= 1'b0;
      end_taken <= 1'b0;
      burst_active <= 1'b0;
    end else begin
      if (data_accept) begin
        if (head_last || beat_count == 4'd15) begin
          raw_full <= 1'b1;
          raw_beats <= {1'b0, beat_count} + 5'd1;
          raw_last <= head_last;
          beat_count <= 4'd0;
        end else begin
          beat_count <= beat_count + 4'd1;
        end
      end else if (symbol_close) begin
        raw_full <= 1'b1;
        raw_beats <= {1'b0, beat_count};
        raw_last <= 1'b1;
        beat_count <= 4'd0;
      end else if (raw_release) begin
        raw_full <= 1'b0;
      end

      if (map_start) begin
        map_busy <= 1'b1;
        map_issue <= 1'b1;
        map_count <= 7'd0;
        map_flush <= flush_count != 2'd0;
        map_end <= flush_count == 2'd1;
        map_beats <= raw_beats;
        if (flush_count != 2'd0) begin
          flush_count <= flush_count - 2'd1;
        end else if (raw_last) begin
          flush_count <= 2'd3;
        end
      end else if (map_issue) begin
        map_count <= map_count + 7'd1;
        map_issue <= map_count != 7'd127;
      end

      if (symbol_loaded) begin
        map_busy <= 1'b0;
        sym_valid <= 1'b1;
        sym_flush <= map_flush;
        sym_end <= map_end;
      end else if (sym_take_q) begin
        sym_valid <= 1'b0;
      end

      // the burst ends a cycle after its last flush symbol has entered the loop
      take_seen <= sym_take_q;
      end_taken <= sym_take_q && sym_end;
      if (data_accept) begin
        burst_active <= 1'b1;
      end else if (end_taken && !raw_full && beat_count == 4'd0) begin
        burst_active <= 1'b0;
      end
    end
  end

  // tone-map port
  always @(posedge clk) begin
    if (!rst_n) begin
      tonemap_enable <= 1'b0;
      tonemap_write_enable <= 1'b0;
      tonemap_read_enable <= 1'b0;
      tonemap_address <= 8'd0;
      tonemap_capture <= 1'b0;
      tonemap_loaded <= 1'b0;
    end else begin
      tonemap_enable <= map_lookup || tonemap_write || tonemap_read;
      tonemap_write_enable <= tonemap_write;
      tonemap_read_enable <= map_lookup || tonemap_read;
      if (map_lookup) begin
        tonemap_address <= {active_page, map_count};
      end else if (tonemap_write) begin
        tonemap_address <= {~active_page, packet_address[6:0]};
      end else if (tonemap_read) begin
        tonemap_address <= {~active_page, header_address[6:0]};
      end
      tonemap_capture <= tonemap_enable && tonemap_read_enable;
      tonemap_loaded <= tonemap_capture;
    end
  end

  always @(posedge clk) begin
    if (tonemap_write) begin
      tonemap_wdata <= head_data[15:0];
    end
    if (tonemap_capture) begin
      tonemap_entry <= tonemap_dout;
    end
  end

  // mapping pipeline
  wire [11:0] entry_gain = tonemap_entry[11:0];
  wire [2:0]  entry_code = tonemap_entry[14:12];
  wire        entry_notch = tonemap_entry[15];
  reg  [4:0]  level;
  reg         level_off;

  always @* begin
    level_off = 1'b0;
    case (entry_code)
      3'd1: level = {stage2_pam[0], 4'd0} - 5'd8;
      3'd2: level = {stage2_pam[1:0], 3'd0} - 5'd12;
      3'd3: level = {stage2_pam[2:0], 2'd0} - 5'd14;
      3'd4: level = {stage2_pam, 1'b0} - 5'd15;
      default: begin
        level = 5'd0;
        level_off = 1'b1;
      end
    endcase
  end

  wire mask_bit = entry_notch || stage2_index < band_low || stage2_index > band_high || !corr_en || map_flush;
  wire value_zero = entry_notch || level_off || !stage2_present;
  wire signed [16:0] product = $signed({1'b0, stage3_gain}) * $signed(stage3_level);

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      xl_valid <= 1'b0;
    end else begin
      issue_valid <= map_issue;
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      xl_valid <= stage3_valid;
    end
  end

  always @(posedge clk) begin
    // the beat is picked a cycle ahead of the nibble, which splits the wide select
    if (map_issue) begin
      issue_index <= map_count;
      issue_word <= raw[map_count[6:3]];
    end
    if (issue_valid) begin
      stage1_index <= issue_index;
      stage1_pam <= issue_word[{issue_index[2:0], 2'b00} +: 4];
      stage1_present <= !map_flush && {1'b0, issue_index[6:3]} < map_beats;
    end
    if (stage1_valid) begin
      stage2_index <= stage1_index;
      stage2_pam <= stage1_pam;
      stage2_present <= stage1_present;
    end
    if (stage2_valid) begin
      stage3_index <= stage2_index;
      stage3_gain <= value_zero ? 12'd0 : entry_gain;
      stage3_level <= level;
      sym_mask <= {mask_bit, sym_mask[127:1]};
    end
    if (stage3_valid) begin
      xl_index <= stage3_index;
      xl_data <= product[16:1];
    end
  end

endmodule
