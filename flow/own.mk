PLACED_ODB ?= $(FLOW_BUILD)/3_2_place.odb
SPEF ?=
CHECK_OPENROAD = timeout 1800 $(OPENROAD) -exit -no_init -threads 2

.PHONY: clock-report clock-report-fails utilization utilization-fails channel-mouths picture

clock-report utilization spare-report: CHECK_ODB = $(FLOW_BUILD)/6_final.odb

# insertion and skew of both clocks over their registers and SRAM clock pins
clock-report:
	mkdir -p $(FLOW_LOGS)
	CHECK_ODB=$(CHECK_ODB) SPEF=$(SPEF) $(CHECK_OPENROAD) flow/scripts/clock_report.tcl > $(FLOW_LOGS)/clock_report.log 2>&1; \
	  status=$$?; cat $(FLOW_LOGS)/clock_report.log; \
	  test $$status -eq 0 && grep -q "^clock report: PASS" $(FLOW_LOGS)/clock_report.log

# the report must fail on the placed database, whose clocks are still ideal
clock-report-fails: $(PLACED_ODB)
	mkdir -p $(FLOW_LOGS)
	CHECK_ODB=$(PLACED_ODB) $(CHECK_OPENROAD) flow/scripts/clock_report.tcl > $(FLOW_LOGS)/clock_report_fails.log 2>&1; \
	  status=$$?; grep -E "violation|clock report|Error" $(FLOW_LOGS)/clock_report_fails.log; \
	  test $$status -eq 1 && grep -q "^clock report: FAIL" $(FLOW_LOGS)/clock_report_fails.log && \
	  grep -q "violation: clk has no clock tree" $(FLOW_LOGS)/clock_report_fails.log

utilization:
	mkdir -p $(FLOW_LOGS)
	CHECK_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) flow/scripts/utilization.tcl > $(FLOW_LOGS)/utilization.log 2>&1; \
	  status=$$?; cat $(FLOW_LOGS)/utilization.log; \
	  test $$status -eq 0 && grep -qE "^utilization: (PASS|OPEN)" $(FLOW_LOGS)/utilization.log

# the check must fail on a copy of the placed database with a narrower core
utilization-fails: $(PLACED_ODB)
	mkdir -p $(FLOW_LOGS)
	CHECK_ODB=$(PLACED_ODB) $(CHECK_OPENROAD) flow/scripts/shrink_core.tcl > $(FLOW_LOGS)/shrink_core.log 2>&1
	CHECK_ODB=$(FLOW_BUILD)/shrunk.odb $(CHECK_OPENROAD) flow/scripts/utilization.tcl > $(FLOW_LOGS)/utilization_fails.log 2>&1; \
	  status=$$?; grep -E "^(core|utilization)|violation|Error" $(FLOW_LOGS)/utilization_fails.log; \
	  test $$status -eq 1 && grep -q "^utilization: FAIL" $(FLOW_LOGS)/utilization_fails.log && \
	  grep -q "violation: utilization" $(FLOW_LOGS)/utilization_fails.log

# nets through each channel mouth at global route, against the tracks there
channel-mouths:
	set -o pipefail; CHECK_ODB=$(FLOW_BUILD)/5_1_grt.odb $(OPENROAD) -exit -no_init -python flow/scripts/channel_mouths.py 2>&1 | \
	  grep -v "swig/python detected a memory leak"

# layout picture for a run record
IMAGE ?= $(FLOW_BUILD)/layout.png
picture:
	CHECK_ODB=$(CHECK_ODB) IMAGE=$(IMAGE) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/scripts/picture.tcl

# clock-gate enables and SRAM controls against asynchronously reset registers.
# NETLIST is also set by the scan and power benches, which come later, so the
# default is taken here only when it is not given on the command line.
STA ?= sta
CHECK_STA = timeout 600 $(STA) -no_init -no_splash -exit
GATE_BUILD := build/gate_enables
GATE_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(FLOW_BUILD)/1_synth.v)

.PHONY: gate-enables gate-enables-fails

gate-enables: $(GATE_NETLIST)
	mkdir -p $(GATE_BUILD)
	NETLIST=$(GATE_NETLIST) $(CHECK_STA) flow/scripts/check_gate_enables.tcl > $(GATE_BUILD)/gate_enables.log 2>&1; \
	  status=$$?; cat $(GATE_BUILD)/gate_enables.log; \
	  test $$status -eq 0 && grep -q "^gate enables: PASS" $(GATE_BUILD)/gate_enables.log

# the check must fail on the design synthesized with the peak gate enable and
# the tone-map write enable reset asynchronously
gate-enables-fails:
	rm -rf $(GATE_BUILD)/bad
	mkdir -p $(GATE_BUILD)/bad/logs
	cp -r rtl $(GATE_BUILD)/bad/rtl
	patch -s -d $(GATE_BUILD)/bad -p1 < tests/gate_enables/async_enables.patch
	BUILD=$(GATE_BUILD)/bad RTL="$$(echo $(GATE_BUILD)/bad/rtl/*.v)" \
	  $(YOSYS) -q -l $(GATE_BUILD)/bad/logs/1_synth.log -c flow/scripts/synth.tcl
	NETLIST=$(GATE_BUILD)/bad/1_synth.v $(CHECK_STA) flow/scripts/check_gate_enables.tcl > $(GATE_BUILD)/bad/logs/gate_enables.log 2>&1; \
	  status=$$?; grep -E "^(gate enables|violation: u_gate_|violation: .*u_sram)|Error" $(GATE_BUILD)/bad/logs/gate_enables.log; \
	  test $$status -eq 1 && grep -q "^gate enables: FAIL" $(GATE_BUILD)/bad/logs/gate_enables.log && \
	  grep -q "violation: u_gate_peak.u_gate/GATE reaches u_clock_control.peak_on_reg, RESET_B on core_rst_n" $(GATE_BUILD)/bad/logs/gate_enables.log && \
	  grep -q "violation: u_stream.u_tonemap.u_sram/A_WEN reaches u_stream.tonemap_write_enable_reg, RESET_B on core_rst_n" $(GATE_BUILD)/bad/logs/gate_enables.log

# the estimate on the global routes against extraction, on the nets of the
# worst paths; SPEF left empty extracts ROUTED_ODB with the flow's rules
GRT_ODB ?= $(FLOW_BUILD)/5_1_grt.odb
ROUTED_ODB ?= $(FLOW_BUILD)/5_2_route.odb
RC_SCRIPT ?=
.PHONY: rc-compare
rc-compare:
	mkdir -p $(FLOW_LOGS)
	RC_STEP=routed GRT_ODB=$(GRT_ODB) ROUTED_ODB=$(ROUTED_ODB) SPEF=$(SPEF) $(CHECK_OPENROAD) flow/scripts/rc_compare.tcl \
	  > $(FLOW_LOGS)/rc_compare_routed.log 2>&1 || { grep -E "Error|rc compare" $(FLOW_LOGS)/rc_compare_routed.log; exit 1; }
	RC_STEP=estimate GRT_ODB=$(GRT_ODB) RC_SCRIPT=$(RC_SCRIPT) $(CHECK_OPENROAD) flow/scripts/rc_compare.tcl \
	  > $(FLOW_LOGS)/rc_compare.log 2>&1; status=$$?; \
	  grep -vE "^[[:space:]]+Layer |^\[INFO|^OpenROAD|^Features|^This program|^Components" $(FLOW_LOGS)/rc_compare.log; \
	  test $$status -eq 0 && grep -q "^summary, estimate over extraction" $(FLOW_LOGS)/rc_compare.log

# test wires on each layer and via chains, extracted with the sign-off rules;
# the table gives the nominal per-um values; flow/txfb/parasitics.tcl takes
# their capacitance times 1.12, as sign-off does at the slow corner
.PHONY: rc-measure
rc-measure:
	mkdir -p $(FLOW_BUILD)/rc $(FLOW_LOGS)
	RC_OUT=$(FLOW_BUILD)/rc/structures.spef $(OPENROAD) -exit -no_init -threads 1 flow/scripts/rc_structures.tcl > $(FLOW_LOGS)/rc_structures.log 2>&1
	$(PYTHON) flow/scripts/rc_table.py $(FLOW_BUILD)/rc/structures.spef

# the spare cells against the place stage's database, and their reach and
# room on a database
SPARE_ODB ?= $(FLOW_BUILD)/6_final.odb
SPOILED_SPARES := $(FLOW_BUILD)/spoiled_spares.odb
.PHONY: spare-check spare-check-fails spare-report spare-report-fails
spare-check:
	mkdir -p $(dir $(SPARE_ODB))logs
	$(call spare_check,$(SPARE_ODB),$(SPARE_REFERENCE)); status=$$?; \
	  grep -E "violation|spare check|Error" $(dir $(SPARE_ODB))logs/$(basename $(notdir $(SPARE_ODB)))_spares.log | head -20; \
	  test $$status -eq 0

spare-report:
	mkdir -p $(FLOW_LOGS)
	CHECK_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) flow/scripts/spare_report.tcl > $(FLOW_LOGS)/spare_report.log 2>&1; \
	  status=$$?; grep -vE "^\[|^OpenROAD|^Features|^This program|^Components" $(FLOW_LOGS)/spare_report.log; \
	  test $$status -eq 0 && grep -q "spare report: limits.* 0 failures" $(FLOW_LOGS)/spare_report.log

$(SPOILED_SPARES): $(PLACED_ODB) flow/scripts/spoil_spares.tcl
	CHECK_ODB=$(PLACED_ODB) SPOILED_ODB=$@ $(CHECK_OPENROAD) flow/scripts/spoil_spares.tcl > $(FLOW_LOGS)/spoil_spares.log 2>&1

spare-check-fails: $(SPOILED_SPARES)
	CHECK_ODB=$(SPOILED_SPARES) SPARE_REFERENCE=$(PLACED_ODB) $(CHECK_OPENROAD) flow/scripts/check_spares.tcl \
	  > $(FLOW_LOGS)/spare_check_fails.log 2>&1; \
	  status=$$?; grep -E "violation|spare check|Error" $(FLOW_LOGS)/spare_check_fails.log | head -12; \
	  test $$status -eq 1 && grep -q "violation: spare_b2_flop0 is missing" $(FLOW_LOGS)/spare_check_fails.log && \
	  grep -q "violation: spare_c1_flop0 moved" $(FLOW_LOGS)/spare_check_fails.log && \
	  grep -q "violation: spare_a2_nand0/A is open" $(FLOW_LOGS)/spare_check_fails.log && \
	  grep -q "violation: spare_b1_xor/B is on spare_b1_se" $(FLOW_LOGS)/spare_check_fails.log && \
	  grep -q "violation: spare_d1_xor is not dont_touch" $(FLOW_LOGS)/spare_check_fails.log && \
	  grep -q "violation: cluster b2 of the grid is missing" $(FLOW_LOGS)/spare_check_fails.log

spare-report-fails: $(SPOILED_SPARES)
	CHECK_ODB=$(SPOILED_SPARES) $(CHECK_OPENROAD) flow/scripts/spare_report.tcl > $(FLOW_LOGS)/spare_report_fails.log 2>&1; \
	  status=$$?; grep -E "over|^b1 |failures|Error" $(FLOW_LOGS)/spare_report_fails.log | head -20; \
	  test $$status -eq 1 && grep -q "^flop .* over 150" $(FLOW_LOGS)/spare_report_fails.log && \
	  grep -qE "^b1 .* spare_b1_secopy +1\*" $(FLOW_LOGS)/spare_report_fails.log

# the routed layout with the spare clusters marked, for a run record
SPARE_IMAGE ?= $(FLOW_BUILD)/spares.png
.PHONY: spare-picture
spare-picture:
	$(PYTHON_EXE) flow/scripts/cell_picture.py '^spare_' $(FLOW_BUILD)/6_final.def \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef) -- \
	  $(SPARE_IMAGE) 0 0 1742.4 1088.64
