PLACED_ODB ?= $(FLOW_BUILD)/3_2_place.odb
SPEF ?=
CHECK_OPENROAD = timeout 1800 $(OPENROAD) -exit -no_init -threads 2

.PHONY: clock-report clock-report-fails utilization utilization-fails channel-mouths picture

clock-report utilization: CHECK_ODB = $(FLOW_BUILD)/6_final.odb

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
