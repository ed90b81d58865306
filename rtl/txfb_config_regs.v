module txfb_config_regs (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        write_enable,
  input  wire [15:0] write_address,
  input  wire [31:0] write_data,
  input  wire [15:0] read_address,
  output reg  [31:0] read_data,
  input  wire        stream_error,
  input  wire        config_error,
  input  wire        active_page,
  input  wire        burst_active,
  input  wire        loop_busy,
  input  wire        drain_busy,
  input  wire [15:0] symbol_cycles,
  input  wire [31:0] symbol_count,
`ifdef TXFB_NOTCH_MONITOR
  input  wire        monitor_fail_valid,
  input  wire [1:0]  monitor_fail_band,
  output reg  [3:0]  monitor_band_enable,
  output reg  [7:0]  monitor_window,
  output reg  [27:0] monitor_subbands,
  output reg  [63:0] monitor_thresholds,
  output wire        monitor_write,
`endif
  output reg         corr_en,
  output reg  [14:0] clip_level,
  output reg  [6:0]  band_low,
  output reg  [6:0]  band_high
);

`ifdef TXFB_NOTCH_MONITOR
  localparam [31:0] BLOCK_ID = 32'h54460101;
`else
  localparam [31:0] BLOCK_ID = 32'h54460001;
`endif

  localparam [15:0] ADDRESS_ID            = 16'h0000;
  localparam [15:0] ADDRESS_CTRL          = 16'h0001;
  localparam [15:0] ADDRESS_CLIP_LEVEL    = 16'h0002;
  localparam [15:0] ADDRESS_BAND          = 16'h0003;
  localparam [15:0] ADDRESS_STATUS        = 16'h0004;
  localparam [15:0] ADDRESS_STREAM_ERRORS = 16'h0005;
  localparam [15:0] ADDRESS_CONFIG_ERRORS = 16'h0006;
  localparam [15:0] ADDRESS_SYMBOL_CYCLES = 16'h0007;
  localparam [15:0] ADDRESS_SYMBOL_COUNT  = 16'h0008;
`ifdef TXFB_NOTCH_MONITOR
  localparam [15:0] ADDRESS_MON_CTRL      = 16'h0010;
  localparam [15:0] ADDRESS_MON_BAND0     = 16'h0011;
  localparam [15:0] ADDRESS_MON_BAND1     = 16'h0012;
  localparam [15:0] ADDRESS_MON_BAND2     = 16'h0013;
  localparam [15:0] ADDRESS_MON_BAND3     = 16'h0014;
  localparam [15:0] ADDRESS_MON_FAILS0    = 16'h0015;
  localparam [15:0] ADDRESS_MON_FAILS1    = 16'h0016;
  localparam [15:0] ADDRESS_MON_FAILS2    = 16'h0017;
  localparam [15:0] ADDRESS_MON_FAILS3    = 16'h0018;
`endif

  reg [15:0] stream_errors;
  reg [15:0] config_errors;
  reg        stream_error_q;
  reg        config_error_q;

  // control registers
  always @(posedge clk) begin
    if (!rst_n) begin
      corr_en <= 1'b1;
      clip_level <= 15'h7fff;
      band_low <= 7'd0;
      band_high <= 7'd127;
    end else if (write_enable) begin
      if (write_address == ADDRESS_CTRL) begin
        corr_en <= write_data[0];
      end
      if (write_address == ADDRESS_CLIP_LEVEL) begin
        clip_level <= write_data[14:0];
      end
      if (write_address == ADDRESS_BAND) begin
        band_low <= write_data[6:0];
        band_high <= write_data[14:8];
      end
    end
  end

`ifdef TXFB_NOTCH_MONITOR
  reg  [15:0] monitor_fails [0:3];

  wire [7:0]  window_field = write_data[15:8];
  wire        window_valid = window_field != 8'd0 && window_field[1:0] == 2'd0;
  wire        monitor_ctrl_write = write_enable && write_address == ADDRESS_MON_CTRL;
  wire        monitor_refused = monitor_ctrl_write && !window_valid;
  wire [3:0]  monitor_band_write = {4{write_enable}} & {write_address == ADDRESS_MON_BAND3,
                                                         write_address == ADDRESS_MON_BAND2,
                                                         write_address == ADDRESS_MON_BAND1,
                                                         write_address == ADDRESS_MON_BAND0};
  wire [15:0] fail_count = monitor_fails[monitor_fail_band];

  assign monitor_write = monitor_ctrl_write || monitor_band_write != 4'd0;

  // monitor settings, a refused window leaves MON_CTRL as it was
  integer band;

  always @(posedge clk) begin
    if (!rst_n) begin
      monitor_band_enable <= 4'd0;
      monitor_window <= 8'd0;
      monitor_subbands <= 28'd0;
      monitor_thresholds <= 64'd0;
    end else begin
      if (monitor_ctrl_write && window_valid) begin
        monitor_band_enable <= write_data[3:0];
        monitor_window <= window_field;
      end
      for (band = 0; band < 4; band = band + 1) begin
        if (monitor_band_write[band]) begin
          monitor_subbands[band * 7 +: 7] <= write_data[6:0];
          monitor_thresholds[band * 16 +: 16] <= write_data[31:16];
        end
      end
    end
  end

  // failed windows, one band at a time
  always @(posedge clk) begin
    if (!rst_n) begin
      monitor_fails[0] <= 16'd0;
      monitor_fails[1] <= 16'd0;
      monitor_fails[2] <= 16'd0;
      monitor_fails[3] <= 16'd0;
    end else if (monitor_fail_valid && fail_count != 16'hffff) begin
      monitor_fails[monitor_fail_band] <= fail_count + 16'd1;
    end
  end

`endif
  // saturating error counters, a cycle behind the decoder
  always @(posedge clk) begin
    if (!rst_n) begin
      stream_error_q <= 1'b0;
      config_error_q <= 1'b0;
      stream_errors <= 16'd0;
      config_errors <= 16'd0;
    end else begin
      stream_error_q <= stream_error;
`ifdef TXFB_NOTCH_MONITOR
      config_error_q <= config_error | monitor_refused;
`else
      config_error_q <= config_error;
`endif
      if (stream_error_q && stream_errors != 16'hffff) begin
        stream_errors <= stream_errors + 16'd1;
      end
      if (config_error_q && config_errors != 16'hffff) begin
        config_errors <= config_errors + 16'd1;
      end
    end
  end

  // read mux
  always @* begin
    case (read_address)
      ADDRESS_ID:            read_data = BLOCK_ID;
      ADDRESS_CTRL:          read_data = {31'd0, corr_en};
      ADDRESS_CLIP_LEVEL:    read_data = {17'd0, clip_level};
      ADDRESS_BAND:          read_data = {17'd0, band_high, 1'b0, band_low};
      ADDRESS_STATUS:        read_data = {29'd0, drain_busy, active_page, burst_active | loop_busy};
      ADDRESS_STREAM_ERRORS: read_data = {16'd0, stream_errors};
      ADDRESS_CONFIG_ERRORS: read_data = {16'd0, config_errors};
      ADDRESS_SYMBOL_CYCLES: read_data = {16'd0, symbol_cycles};
      ADDRESS_SYMBOL_COUNT:  read_data = symbol_count;
`ifdef TXFB_NOTCH_MONITOR
      ADDRESS_MON_CTRL:      read_data = {16'd0, monitor_window, 4'd0, monitor_band_enable};
      ADDRESS_MON_BAND0:     read_data = {monitor_thresholds[15:0], 9'd0, monitor_subbands[6:0]};
      ADDRESS_MON_BAND1:     read_data = {monitor_thresholds[31:16], 9'd0, monitor_subbands[13:7]};
      ADDRESS_MON_BAND2:     read_data = {monitor_thresholds[47:32], 9'd0, monitor_subbands[20:14]};
      ADDRESS_MON_BAND3:     read_data = {monitor_thresholds[63:48], 9'd0, monitor_subbands[27:21]};
      ADDRESS_MON_FAILS0:    read_data = {16'd0, monitor_fails[0]};
      ADDRESS_MON_FAILS1:    read_data = {16'd0, monitor_fails[1]};
      ADDRESS_MON_FAILS2:    read_data = {16'd0, monitor_fails[2]};
      ADDRESS_MON_FAILS3:    read_data = {16'd0, monitor_fails[3]};
`endif
      default:               read_data = 32'd0;
    endcase
  end

endmodule
