REVISION ?= txfb
NETLIST ?= build/$(REVISION)/6_final.v
SCAN_BUILD ?= build/scan/$(REVISION)
SCAN_TIMEOUT ?= 100
SCAN_MAKEFILE := $(lastword $(MAKEFILE_LIST))

SCAN_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_MODELS := $(addprefix $(SCAN_SRAM)/,RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
SCAN_FAIL := { echo "scan shift: FAIL"; exit 1; }

.PHONY: scan-shift scan-shift-fails

# The flop models are used with a 0.1 ns clock-to-Q. At zero delay a flop on a
# deeper branch of the clock tree takes its neighbour's new value and a bit is lost.
scan-shift:
	@test -f $(NETLIST) || { echo "netlist $(NETLIST) not found"; $(SCAN_FAIL); }
	@mkdir -p $(SCAN_BUILD) || $(SCAN_FAIL)
	@sed 's/buf (Q, int_fwire_IQ)/buf #0.1 (Q, int_fwire_IQ)/' $(SCAN_CELLS)/sg13g2_stdcell.v > $(SCAN_BUILD)/sg13g2_stdcell.v && \
	  grep -q "buf #0.1 (Q" $(SCAN_BUILD)/sg13g2_stdcell.v || { echo "no flop models from $(SCAN_CELLS)"; $(SCAN_FAIL); }
	@iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $(SCAN_BUILD)/sim tb/scan/scan_shift_tb.sv $(NETLIST) \
	  $(SCAN_MODELS) $(SCAN_BUILD)/sg13g2_stdcell.v $(SCAN_CELLS)/sg13g2_udp.v > $(SCAN_BUILD)/compile.log 2>&1 || \
	  { grep -v "sorry: ifnone" $(SCAN_BUILD)/compile.log | tail -5; $(SCAN_FAIL); }
	@timeout $(SCAN_TIMEOUT) vvp -n $(SCAN_BUILD)/sim +chains=55 > $(SCAN_BUILD)/even.log 2>&1 & even=$$!; \
	  timeout $(SCAN_TIMEOUT) vvp -n $(SCAN_BUILD)/sim +chains=aa > $(SCAN_BUILD)/odd.log 2>&1; odd=$$?; \
	  wait $$even; even=$$?; \
	  grep -h "^chain" $(SCAN_BUILD)/even.log $(SCAN_BUILD)/odd.log | sort -s -n -k 2; \
	  test $$even -ne 124 -a $$odd -ne 124 || { echo "time-out after $(SCAN_TIMEOUT) s"; $(SCAN_FAIL); }; \
	  test $$even -eq 0 -a $$odd -eq 0 || { echo "vvp exit status $$even and $$odd"; $(SCAN_FAIL); }; \
	  passed=$$(cat $(SCAN_BUILD)/even.log $(SCAN_BUILD)/odd.log | grep -c "^chain [0-7]: length [0-9]* PASS$$"); \
	  test $$passed -eq 8 || $(SCAN_FAIL); \
	  echo "scan shift: PASS"

# The dac_clk flops lead chain 0, so its lockup latch is there. The bad copy
# feeds that latch a constant, and the check must then fail on chain 0 alone.
scan-shift-fails:
	@test -f $(NETLIST) || { echo "netlist $(NETLIST) not found"; exit 1; }
	@mkdir -p $(SCAN_BUILD)/broken
	@sed "/sg13g2_dllrq_1 scan_lockup_1 /s/\.D([^)]*)/.D(1'b0)/" $(NETLIST) > $(SCAN_BUILD)/broken/txfb.v
	@grep -q "scan_lockup_1 (.D(1'b0)" $(SCAN_BUILD)/broken/txfb.v || { echo "lockup latch scan_lockup_1 not found"; exit 1; }
	@$(MAKE) --no-print-directory -f $(SCAN_MAKEFILE) scan-shift NETLIST=$(SCAN_BUILD)/broken/txfb.v \
	  SCAN_BUILD=$(SCAN_BUILD)/broken > $(SCAN_BUILD)/broken/result.log 2>&1; \
	  status=$$?; cat $(SCAN_BUILD)/broken/result.log; \
	  test $$status -ne 0 && \
	  test "$$(grep -c "^chain [0-7]: .* FAIL$$" $(SCAN_BUILD)/broken/result.log)" -eq 1 && \
	  grep -q "^chain 0: .* FAIL$$" $(SCAN_BUILD)/broken/result.log && \
	  grep -qx "scan shift: FAIL" $(SCAN_BUILD)/broken/result.log
