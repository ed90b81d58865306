REVISION ?= txfb
PYTHON ?= python3
NETLIST ?= build/$(REVISION)/6_final.v
SPEF ?=
POWER_BUILD ?= build/power/$(REVISION)
POWER_CORNER ?= slow_1p08V_125C

# four symbols at the DAC rate
POWER_WINDOW_NS ?= 32768

# the cell functions do not depend on the corner
POWER_MODEL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
POWER_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_64x64_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
POWER_GENERATED := $(POWER_BUILD)/cells.v $(POWER_BUILD)/netlist/txfb_netlist.v $(POWER_BUILD)/netlist/txfb.v
POWER_SOURCES := tb/power/power.vlt $(POWER_BUILD)/cells.v tb/power/sg13g2_slgcp_1.v tb/power/sg13g2_dllrq_1.v \
  $(POWER_SRAM_MODELS) $(POWER_BUILD)/netlist/txfb_netlist.v $(POWER_BUILD)/netlist/txfb.v \
  tb/txfb_tb.sv tb/power/txfb_power_tb.sv tb/power/txfb_power_main.cpp

.PHONY: idle-power idle-power-fails power-models

power-models:
	mkdir -p $(POWER_BUILD)
	$(PYTHON) tb/power/gen_power_models.py cells $(POWER_MODEL_LIB) $(POWER_BUILD)/cells.v
	$(PYTHON) tb/power/gen_power_models.py netlist $(NETLIST) $(POWER_BUILD)/netlist

$(POWER_GENERATED): power-models ;

# the bench takes the revision's defines, so that it expects the final drop's
# identity and monitor registers from its netlist
$(POWER_BUILD)/obj/sim: $(POWER_SOURCES)
	verilator --cc --exe --build -j 2 --timing --trace --trace-underscore --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -DFUNCTIONAL $(addprefix -D,$(DEFINES)) --top-module txfb_power_tb --Mdir $(POWER_BUILD)/obj -o sim \
	  $(POWER_SOURCES) > $(POWER_BUILD)/compile.log 2>&1 || { tail -20 $(POWER_BUILD)/compile.log; exit 1; }

# the vcd is kept only when the bench passes its own checks
$(POWER_BUILD)/%.vcd: $(POWER_BUILD)/obj/sim tests/cases/%_cmd.hex
	rm -f $@ $@.part
	timeout 300 $(POWER_BUILD)/obj/sim +test=$* +period_ns=7.2727 +window_ns=$(POWER_WINDOW_NS) \
	  +vcd=$@.part > $(POWER_BUILD)/$*.log 2>&1; status=$$?; \
	  grep -E "^(POWER WINDOW|BENCH|ERROR|SUMMARY)|Error|Assertion" $(POWER_BUILD)/$*.log | head -20; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(POWER_BUILD)/$*.log && \
	  grep -q "^POWER WINDOW $*" $(POWER_BUILD)/$*.log
	mv $@.part $@

idle-power: $(POWER_BUILD)/workload.vcd $(POWER_BUILD)/idle.vcd
	POWER_NETLIST=$(NETLIST) POWER_SPEF=$(SPEF) POWER_CORNER=$(POWER_CORNER) \
	  POWER_WORKLOAD_VCD=$(POWER_BUILD)/workload.vcd POWER_IDLE_VCD=$(POWER_BUILD)/idle.vcd \
	  sta -no_init -exit flow/scripts/idle_power.tcl > $(POWER_BUILD)/idle_power.log 2>&1; status=$$?; \
	  grep -vE "^(OpenSTA|License|This|under|$$)" $(POWER_BUILD)/idle_power.log; \
	  test $$status -eq 0 && grep -q "^idle power: PASS" $(POWER_BUILD)/idle_power.log

# the check must fail on a copy whose unit clock gates never close
idle-power-fails:
	mkdir -p $(POWER_BUILD)/open-gates
	$(PYTHON) tb/power/gen_power_models.py open-gates $(NETLIST) $(POWER_BUILD)/open-gates/txfb_open_gates.v
	$(MAKE) --no-print-directory -f tb/power/power.mk idle-power NETLIST=$(POWER_BUILD)/open-gates/txfb_open_gates.v \
	  SPEF= POWER_BUILD=$(POWER_BUILD)/open-gates > $(POWER_BUILD)/open-gates/make.log 2>&1; status=$$?; \
	  grep -E "power|ratio" $(POWER_BUILD)/open-gates/make.log; \
	  test $$status -ne 0 && grep -q "^idle power: FAIL$$" $(POWER_BUILD)/open-gates/make.log
