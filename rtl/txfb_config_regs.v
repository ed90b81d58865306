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

  // saturating error counters, a cycle behind the decoder
  always @(posedge clk) begin
    if (!rst_n) begin
      stream_error_q <= 1'b0;
      config_error_q <= 1'b0;
      stream_errors <= 16'd0;
      config_errors <= 16'd0;
    end else begin
      stream_error_q <= stream_error;
      config_error_q <= config_error;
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
      default:               read_data = 32'd0;
    endcase
  end

endmodule
