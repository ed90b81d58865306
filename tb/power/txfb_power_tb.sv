`timescale 1ns/1ps

module txfb_power_tb (
  output logic dump_window
);

  localparam int STEADY_SAMPLES = 256;
  localparam int SETUP_RESPONSES = 4;
  localparam realtime IDLE_SETTLE = 1000.0;

  txfb_tb bench ();

  string test_name;
  real window_ns;
  realtime window_start;

  initial begin
    dump_window = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      $fatal(1, "txfb_power_tb: +test missing");
    if (!$value$plusargs("window_ns=%f", window_ns))
      $fatal(1, "txfb_power_tb: +window_ns missing");

    // workload: two symbols after the first sample, with the loop in step with the DAC
    // idle: once the setup reads are answered and the unit clock gates have closed
    case (test_name)
      "workload":
        wait (bench.sample_index >= STEADY_SAMPLES);
      "idle": begin
        wait (bench.responses_received >= SETUP_RESPONSES);
        #(IDLE_SETTLE);
      end
      default:
        $fatal(1, "txfb_power_tb: no window defined for test %s", test_name);
    endcase

    window_start = $realtime;
    dump_window = 1'b1;
    #(window_ns);
    dump_window = 1'b0;
    $display("POWER WINDOW %s %0.3f ns to %0.3f ns", test_name, window_start, $realtime);
  end

  // window checks
  always @(negedge bench.dac_clk)
    if (dump_window && test_name == "workload" && !bench.dac_sample_valid)
      $fatal(1, "txfb_power_tb: DAC output idle within the workload window");

  always @(posedge bench.clk)
    if (dump_window && test_name == "idle" && bench.s_axis_tvalid)
      $fatal(1, "txfb_power_tb: stream traffic within the idle window");

endmodule
