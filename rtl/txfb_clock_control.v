module txfb_clock_control (
  input  wire clk,
  input  wire rst_n,
  input  wire burst_active,
  input  wire loop_busy,
  input  wire drain_busy,
  input  wire coefficient_pending,
`ifdef TXFB_NOTCH_MONITOR
  input  wire monitor_busy,
  input  wire monitor_flag_waiting,
  input  wire monitor_write,
  output wire monitor_enable,
`endif
  output wire transform_enable,
  output wire polyphase_enable,
  output wire peak_enable
);

  reg transform_on;
  reg polyphase_on;
  reg peak_on;

  always @(posedge clk) begin
    if (!rst_n) begin
      transform_on <= 1'b0;
      polyphase_on <= 1'b0;
      peak_on <= 1'b0;
    end else begin
      transform_on <= burst_active | loop_busy;
      polyphase_on <= burst_active | loop_busy | drain_busy | coefficient_pending;
      peak_on <= burst_active | loop_busy | drain_busy;
    end
  end

  // every gate stays open while the core reset is asserted
  assign transform_enable = transform_on | ~rst_n;
  assign polyphase_enable = polyphase_on | ~rst_n;
  assign peak_enable = peak_on | ~rst_n;

`ifdef TXFB_NOTCH_MONITOR
  // the monitor's gate also covers the peak unit's, so it sees every drained sample
  reg monitor_on;

  always @(posedge clk) begin
    if (!rst_n) begin
      monitor_on <= 1'b0;
    end else begin
      monitor_on <= burst_active | loop_busy | drain_busy | monitor_busy | monitor_flag_waiting | monitor_write;
    end
  end

  assign monitor_enable = monitor_on | ~rst_n;
`endif

endmodule
