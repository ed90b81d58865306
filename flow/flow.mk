FLOW_DESIGN ?= txfb
REVISION ?= txfb
# the final-drop revision is the same design with the monitor's define set,
# built in the same floorplan into a folder of its own
ifeq ($(REVISION),txfb_monitor)
export DEFINES ?= TXFB_NOTCH_MONITOR
# its global route ends with a few dozen GCells over (22 after 50
# iterations, 26 after 15, run 22), which the detailed router clears
export GRT_ALLOW_CONGESTION ?= 1
# Its global placement starts from the base's: the base's flops stand where
# they stood there, every other cell starts at the mean of its neighbours,
# and the placer spreads them from there. Placed on its own, the final drop
# crowded the transform unit into the west column at channel B's mouth
# (32,200 um2 of its cells in the 480 um west of the channel there, against
# 18,000 in the base) and kept 26 GCells of overflow with its own routing
# reserve; seeded so, 11,600 um2 stand there and none is over (run 23). The
# placer's incremental mode from the flops alone left 37 over with the
# base's reserve against 558, but its global route then stopped the repair
# with GRT-0228 (an edge's usage at 65535) on both trials.
SEED_BUILD ?= build/txfb
export SEED_FILE ?= $(SEED_BUILD)/3_1_global.seed
export SEED_MODE ?= skip
endif
# The rounds after the targeted one repair without buffering in both
# revisions: the final drop's fifth round stopped with RSZ-0074 on a net
# whose global route reached one of its two pins (run 25), and the base's
# fifth did so on u_transform._18892_ (run 29), while the resizer's setup
# repair had placed no buffer on extracted wires in any round (RSZ-0075).
ECO_LATE_ARGS ?= ECO_SKIP_BUFFERING=1
FLOW_BUILD ?= build/$(REVISION)
OPENROAD ?= openroad
YOSYS ?= yosys

export DESIGN_DIR := flow/$(FLOW_DESIGN)
export BUILD := $(FLOW_BUILD)

FLOW_SETUP := $(DESIGN_DIR)/setup.tcl
FLOW_LOGS := $(FLOW_BUILD)/logs
export THREADS ?= 4
FLOW_OPENROAD = $(OPENROAD) -exit -no_init -threads $(THREADS)

# A stage depends on content stamps of its sources and settings, not on the
# sources' dates, so a fresh checkout over a kept build folder redoes only
# the stages whose inputs read differently. The databases keep date rules.
STAMPS := $(FLOW_BUILD)/stamps
stamps = $(patsubst %,$(STAMPS)/%.sha256,$1)
settings = $(patsubst %,$(STAMPS)/settings/%,$1)

# A stamp is rewritten only when its text changes. The work is done by
# $(shell) while make expands the recipe, and the line that is left empty is
# marked + as recursive, so that make -n also brings the stamps up to date,
# prints nothing for them and plans only the stages whose inputs changed.
restamp = $(if $(shell sh flow/stamp.sh $1 $2 '$(subst ','\'',$3)' && echo written),,$(error cannot write $1))

# The stamps are explicit targets, so a setting must be listed here before
# a stage can name it. Made by a pattern rule, they led make 4.4.1 to redo
# the placement for make grt on a placed database although none of its
# stamps had changed.
RTL_FILES = $(wildcard rtl/*.v)
STAMPED_FILES := $(RTL_FILES) $(wildcard flow/scripts/*.tcl flow/sdc/*.sdc $(DESIGN_DIR)/*.tcl)
STAMPED_SETTINGS := RTL_FILES DEFINES SEED_FILE SEED_MODE PLACE_MOUTH_DENSITY PLACE_CHANNEL_DENSITY CTS_DELAY_DERATE \
  GRT_ALLOW_CONGESTION GRT_ITERATIONS GRT_STOP GRT_LAYER_ADJUSTMENTS DRT_END_ITER DRT_ANTENNA_ROUNDS \
  ECO_CLOCK_TRIM ECO_LATE_ARGS FINAL_FROM
.PHONY: FORCE
$(call stamps,$(STAMPED_FILES)): $(STAMPS)/%.sha256: % FORCE
	+$(call restamp,$@,file,$<)
$(call settings,$(STAMPED_SETTINGS)): $(STAMPS)/settings/%: FORCE
	+$(call restamp,$@,value,$($*))

.PRECIOUS: $(FLOW_BUILD)/%.slow.spef $(FLOW_BUILD)/%.fast.spef
# no database or parasitics file is deleted as an intermediate
.SECONDARY:

# The spares against the place stage's database after every later stage. A
# stage whose spares fail keeps its database only as .failed, so that make
# builds it again.
SPARE_REFERENCE ?= $(FLOW_BUILD)/3_2_place.odb
spare_check = CHECK_ODB=$1 SPARE_REFERENCE=$2 timeout 1800 $(OPENROAD) -exit -no_init -threads 2 \
  flow/scripts/check_spares.tcl > $(dir $1)logs/$(basename $(notdir $1))_spares.log 2>&1
check_spares = $(call spare_check,$1,$2) || \
  { grep -E "violation|spare check|Error" $(dir $1)logs/$(basename $(notdir $1))_spares.log | head -20; mv $1 $1.failed; exit 1; }

.PHONY: grt route eco final gds cts check-stage check-stage-fails synth floorplan pdn global-place place report-place ci-flow ci-floorplan check-floorplan check-floorplan-fails

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_3_pins.odb
pdn: $(FLOW_BUILD)/2_4_pdn.odb
global-place: $(FLOW_BUILD)/3_1_global.odb
place: $(FLOW_BUILD)/3_2_place.odb

$(FLOW_BUILD)/1_synth.v: $(call stamps,$(RTL_FILES) flow/scripts/synth.tcl $(FLOW_SETUP)) $(call settings,RTL_FILES DEFINES)
	mkdir -p $(FLOW_LOGS)
	$(YOSYS) -q -l $(FLOW_LOGS)/1_synth.log -c flow/scripts/synth.tcl

$(FLOW_BUILD)/2_3_pins.odb: $(FLOW_BUILD)/1_synth.v \
  $(call stamps,flow/scripts/floorplan.tcl flow/scripts/open.tcl $(DESIGN_DIR)/floorplan.tcl $(FLOW_SETUP))
	$(FLOW_OPENROAD) flow/scripts/floorplan.tcl > $(FLOW_LOGS)/2_floorplan.log 2>&1

$(FLOW_BUILD)/2_4_pdn.odb: $(FLOW_BUILD)/2_3_pins.odb $(call stamps,flow/scripts/pdn.tcl)
	$(FLOW_OPENROAD) flow/scripts/pdn.tcl > $(FLOW_LOGS)/2_4_pdn.log 2>&1

# the global placement also writes its flops' positions, which seed another
# revision's
$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/2_4_pdn.odb $(SEED_FILE) \
  $(call stamps,flow/scripts/global_place.tcl flow/scripts/seed_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/spares.tcl flow/sdc/txfb.sdc $(DESIGN_DIR)/parasitics.tcl) \
  $(call settings,SEED_FILE SEED_MODE PLACE_MOUTH_DENSITY PLACE_CHANNEL_DENSITY)
	$(FLOW_OPENROAD) flow/scripts/global_place.tcl > $(FLOW_LOGS)/3_1_global.log 2>&1

ifneq ($(SEED_FILE),)
ifneq ($(abspath $(SEED_BUILD)),$(abspath $(FLOW_BUILD)))
# the seeding revision's placement, built first if it is missing
$(SEED_FILE):
	$(MAKE) --no-print-directory REVISION=txfb FLOW_BUILD=$(SEED_BUILD) DEFINES= GRT_ALLOW_CONGESTION=0 SEED_FILE= SEED_MODE= global-place
	test -f $@ || { echo "$@ is missing: place the base revision again"; exit 1; }
endif
endif

$(FLOW_BUILD)/3_2_place.odb: $(FLOW_BUILD)/3_1_global.odb $(call stamps,flow/scripts/detail_place.tcl flow/scripts/region_cells.tcl)
	$(FLOW_OPENROAD) flow/scripts/detail_place.tcl > $(FLOW_LOGS)/3_2_place.log 2>&1
	$(call check_spares,$@,$(FLOW_BUILD)/3_1_global.odb)

report-place: $(FLOW_BUILD)/3_2_place.odb
	QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/scripts/report.tcl > $(FLOW_LOGS)/report_place.log 2>&1
	grep -E "^(worst|tns|Design area)" $(FLOW_LOGS)/report_place.log

CHECK_ODB ?= $(FLOW_BUILD)/3_2_place.odb
check-floorplan:
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) -exit -no_init flow/scripts/check_floorplan.tcl

# the check must also fail on a database with a macro turned and a pin moved
check-floorplan-fails: $(FLOW_BUILD)/3_2_place.odb
	$(OPENROAD) -exit -no_init flow/scripts/spoil_floorplan.tcl > $(FLOW_LOGS)/spoil_floorplan.log 2>&1
	CHECK_ODB=$(FLOW_BUILD)/spoiled.odb $(OPENROAD) -exit -no_init flow/scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_spoiled.log 2>&1; \
	  status=$$?; cat $(FLOW_LOGS)/check_spoiled.log; \
	  test $$status -eq 1 && grep -q "violation: pair A is MX over MX" $(FLOW_LOGS)/check_spoiled.log && \
	  grep -q "violation: pin clk is not on the north edge" $(FLOW_LOGS)/check_spoiled.log

# the placed design holds no unconstrained endpoint, unmatched constraint,
# illegal macro or open supply pin, and keeps to the floorplan
check-stage: $(FLOW_BUILD)/3_2_place.odb
	CHECK_ODB=$(FLOW_BUILD)/3_2_place.odb $(FLOW_OPENROAD) flow/scripts/check_stage.tcl > $(FLOW_LOGS)/check_stage.log 2>&1; \
	  status=$$?; grep -E "violation|stage check|cannot run|Error|STA-[0-9]+" $(FLOW_LOGS)/check_stage.log; \
	  test $$status -eq 0 && ! grep -qE "STA-[0-9]+" $(FLOW_LOGS)/check_stage.log

ci-flow: $(FLOW_BUILD)/3_2_place.odb
	$(MAKE) check-stage
	$(MAKE) check-floorplan CHECK_ODB=$(FLOW_BUILD)/3_2_place.odb

ci-floorplan: ci-flow check-floorplan-fails check-stage-fails

# the stage check must also fail on the database before placement, whose
# scan inputs are still open
check-stage-fails: $(FLOW_BUILD)/2_4_pdn.odb
	CHECK_ODB=$(FLOW_BUILD)/2_4_pdn.odb $(FLOW_OPENROAD) flow/scripts/check_stage.tcl > $(FLOW_LOGS)/check_stage_fails.log 2>&1; \
	  status=$$?; grep -E "violation|stage check" $(FLOW_LOGS)/check_stage_fails.log | head -5; \
	  test $$status -eq 1 && grep -q "unconstrained endpoints" $(FLOW_LOGS)/check_stage_fails.log

cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_2_place.odb \
  $(call stamps,flow/scripts/cts.tcl flow/scripts/clock_trim.tcl flow/scripts/clock_fanout.tcl flow/scripts/clock_leaves.tcl $(DESIGN_DIR)/clock.tcl) \
  $(call stamps,flow/scripts/sram_capture.tcl flow/scripts/region_cells.tcl flow/scripts/spares.tcl flow/scripts/spare_clocks.tcl) \
  $(call stamps,flow/scripts/eco_targets.tcl flow/scripts/eco_split.tcl) \
  $(call settings,CTS_DELAY_DERATE)
	$(FLOW_OPENROAD) flow/scripts/cts.tcl > $(FLOW_LOGS)/4_cts.log 2>&1
	$(call check_spares,$@,$(SPARE_REFERENCE))

grt: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_10_eco.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/5_0_grt.odb: $(FLOW_BUILD)/4_cts.odb \
  $(call stamps,flow/scripts/global_route.tcl flow/scripts/routing_layers.tcl $(DESIGN_DIR)/clock.tcl) \
  $(call settings,GRT_ALLOW_CONGESTION GRT_ITERATIONS GRT_STOP GRT_LAYER_ADJUSTMENTS)
	$(FLOW_OPENROAD) flow/scripts/global_route.tcl > $(FLOW_LOGS)/5_0_grt.log 2>&1
	$(call check_spares,$@,$(SPARE_REFERENCE))

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_0_grt.odb $(call stamps,flow/scripts/global_route_repair.tcl flow/scripts/region_cells.tcl) \
  $(call stamps,flow/scripts/eco_targets.tcl flow/scripts/eco_split.tcl $(DESIGN_DIR)/clock.tcl)
	$(FLOW_OPENROAD) flow/scripts/global_route_repair.tcl > $(FLOW_LOGS)/5_1_grt.log 2>&1
	$(call check_spares,$@,$(SPARE_REFERENCE))

ROUTE_THREADS ?= 12

# the router's own limit of iterations; run 15 stopped at 17 on the portrait
# outline's stubborn shorts, which the landscape outline does not have
export DRT_END_ITER ?= 64
export DRT_ANTENNA_ROUNDS ?= 1
$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_grt.odb $(call stamps,flow/scripts/detail_route.tcl flow/scripts/macro_edges.tcl) \
  $(call settings,DRT_END_ITER DRT_ANTENNA_ROUNDS)
	THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/detail_route.tcl > $(FLOW_LOGS)/5_2_route.log 2>&1
	$(call check_spares,$@,$(SPARE_REFERENCE))

$(FLOW_BUILD)/%.slow.spef: $(FLOW_BUILD)/%.odb $(call stamps,flow/scripts/extract.tcl flow/scripts/corner_spef.tcl)
	EXTRACT_IN=$* $(FLOW_OPENROAD) flow/scripts/extract.tcl > $(FLOW_LOGS)/$*_extract.log 2>&1
# the extraction writes both corners
$(FLOW_BUILD)/%.fast.spef: $(FLOW_BUILD)/%.slow.spef
	test -f $@

# timing ECO on extracted parasitics, the changed nets routed again; the
# first round also routes every SRAM net again, the second only what it
# changes, after splitting the nets still over their limits; each round
# lists the scripts that eco.tcl sources under its settings
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/5_2_route.slow.spef $(call stamps,flow/scripts/eco.tcl flow/scripts/region_cells.tcl) \
  $(call settings,ECO_CLOCK_TRIM)
	ECO_IN=5_2_route ECO_OUT=5_3_eco ECO_SRAM_NETS=1 ECO_SPLIT=0 THREADS=$(ROUTE_THREADS) \
	  $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/eco.tcl > $(FLOW_LOGS)/5_3_eco.log 2>&1
	$(call check_spares,$@,$(SPARE_REFERENCE))

$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/5_3_eco.odb $(FLOW_BUILD)/5_3_eco.slow.spef \
  $(call stamps,flow/scripts/eco.tcl flow/scripts/region_cells.tcl flow/scripts/eco_split.tcl)
	ECO_IN=5_3_eco ECO_OUT=5_4_eco ECO_SRAM_NETS=0 ECO_SPLIT=1 THREADS=$(ROUTE_THREADS) \
	  $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/eco.tcl > $(FLOW_LOGS)/5_4_eco.log 2>&1
	$(call check_spares,$@,$(SPARE_REFERENCE))

# the third round repairs what the second one's new buffers moved, on
# their extracted wires
$(FLOW_BUILD)/5_5_eco.odb: $(FLOW_BUILD)/5_4_eco.odb $(FLOW_BUILD)/5_4_eco.slow.spef $(call stamps,flow/scripts/eco.tcl flow/scripts/region_cells.tcl)
	ECO_IN=5_4_eco ECO_OUT=5_5_eco ECO_SRAM_NETS=0 ECO_SPLIT=0 THREADS=$(ROUTE_THREADS) \
	  $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/eco.tcl > $(FLOW_LOGS)/5_5_eco.log 2>&1
	$(call check_spares,$@,$(SPARE_REFERENCE))

# the fourth round makes the targeted edits of flow/scripts/eco_targets.tcl
# (clock window, clock sinks over their slew, weak drivers and buffer chains
# on failing setup paths, port hold), the fifth splits data nets over their
# extracted limits and repairs timing alone on the edited wires, the sixth
# repairs timing once more, and the seventh below steps late clock sinks up
$(FLOW_BUILD)/5_6_eco.odb: $(FLOW_BUILD)/5_5_eco.odb $(FLOW_BUILD)/5_5_eco.slow.spef \
  $(call stamps,flow/scripts/eco.tcl flow/scripts/eco_targets.tcl flow/scripts/eco_split.tcl)
	ECO_IN=5_5_eco ECO_OUT=5_6_eco ECO_SRAM_NETS=0 ECO_SPLIT=0 ECO_TARGETS=1 ECO_REPAIR=0 THREADS=$(ROUTE_THREADS) \
	  $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/eco.tcl > $(FLOW_LOGS)/5_6_eco.log 2>&1
	$(call check_spares,$@,$(SPARE_REFERENCE))

$(FLOW_BUILD)/5_7_eco.odb: $(FLOW_BUILD)/5_6_eco.odb $(FLOW_BUILD)/5_6_eco.slow.spef $(call stamps,flow/scripts/eco.tcl flow/scripts/eco_split.tcl flow/scripts/eco_targets.tcl) $(call settings,ECO_LATE_ARGS)
	$(ECO_LATE_ARGS) ECO_IN=5_6_eco ECO_OUT=5_7_eco ECO_SRAM_NETS=0 ECO_SPLIT=1 ECO_SPLIT_CLOCK=0 ECO_SPLIT_STAGES=1 ECO_REPAIR_DESIGN=0 ECO_SETUP_MARGIN=0.1 \
	  THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/eco.tcl > $(FLOW_LOGS)/5_7_eco.log 2>&1
	$(call check_spares,$@,$(SPARE_REFERENCE))

# the last round repairs hold with 0.1 ns of margin against the wire-load
# models that time its own hold buffers: run 18's came out 0.12 ns short at
# the bank 0 SRAM's data pins once extracted.
# From the sixth round on, each round also splits the data nets still over
# their extracted limits, since no later round repairs the design: run 32's
# txfb_monitor left its sixth round with 44 slew and 22 capacitance misses
# and its seventh with 22 and 6, on hold buffers that its fifth round's
# routes had taken round the west end of the bank strips.
ECO_LATE_SPLIT := ECO_SPLIT=1 ECO_SPLIT_CLOCK=0 ECO_SPLIT_STAGES=1
$(FLOW_BUILD)/5_8_eco.odb: $(FLOW_BUILD)/5_7_eco.odb $(FLOW_BUILD)/5_7_eco.slow.spef $(call stamps,flow/scripts/eco.tcl flow/scripts/eco_split.tcl flow/scripts/eco_targets.tcl) $(call settings,ECO_LATE_ARGS)
	$(ECO_LATE_ARGS) ECO_IN=5_7_eco ECO_OUT=5_8_eco ECO_SRAM_NETS=0 $(ECO_LATE_SPLIT) ECO_REPAIR_DESIGN=0 ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.1 \
	  THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/eco.tcl > $(FLOW_LOGS)/5_8_eco.log 2>&1
	$(call check_spares,$@,$(SPARE_REFERENCE))

ECO_RETAP_SCRIPTS := flow/scripts/eco_retap.tcl flow/scripts/eco_targets.tcl flow/scripts/eco_split.tcl flow/scripts/sram_capture.tcl

# the seventh moves a late clock sink's own buffer one level up the tree
# (flow/scripts/eco_retap.tcl) and repairs timing again
$(FLOW_BUILD)/5_9_eco.odb: $(FLOW_BUILD)/5_8_eco.odb $(FLOW_BUILD)/5_8_eco.slow.spef \
  $(call stamps,flow/scripts/eco.tcl $(ECO_RETAP_SCRIPTS)) $(call settings,ECO_LATE_ARGS)
	$(ECO_LATE_ARGS) ECO_IN=5_8_eco ECO_OUT=5_9_eco ECO_SRAM_NETS=0 $(ECO_LATE_SPLIT) ECO_RETAP=1 ECO_REPAIR_DESIGN=0 ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.1 \
	  THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/eco.tcl > $(FLOW_LOGS)/5_9_eco.log 2>&1
	$(call check_spares,$@,$(SPARE_REFERENCE))

# the eighth brings the SRAMs' clock pins towards the registers that
# capture their read data (flow/scripts/eco_retap.tcl), on the arrivals
# that the seventh round's extraction gives, and repairs timing again
$(FLOW_BUILD)/5_10_eco.odb: $(FLOW_BUILD)/5_9_eco.odb $(FLOW_BUILD)/5_9_eco.slow.spef \
  $(call stamps,flow/scripts/eco.tcl $(ECO_RETAP_SCRIPTS)) $(call settings,ECO_LATE_ARGS)
	$(ECO_LATE_ARGS) ECO_IN=5_9_eco ECO_OUT=5_10_eco ECO_SRAM_NETS=0 $(ECO_LATE_SPLIT) ECO_SRAM_ALIGN=1 ECO_REPAIR_DESIGN=0 ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.1 \
	  THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/eco.tcl > $(FLOW_LOGS)/5_10_eco.log 2>&1
	$(call check_spares,$@,$(SPARE_REFERENCE))

# FINAL_FROM=5_2_route takes the routed database without the ECO
export FINAL_FROM ?= 5_10_eco
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/$(FINAL_FROM).odb $(call stamps,flow/scripts/final.tcl flow/scripts/corner_spef.tcl) \
  $(call settings,FINAL_FROM)
	$(FLOW_OPENROAD) flow/scripts/final.tcl > $(FLOW_LOGS)/6_final.log 2>&1
	$(call check_spares,$@,$(SPARE_REFERENCE))

# the layer paths in the technology file count from the DEF's folder
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
PYTHON_EXE ?= python3
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(FLOW_BUILD)/klayout.lyt --reference-dir $(FLOW_BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=txfb -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/6_gds.log 2>&1

# hand-off views of the final database, each built in a session of its own,
# into build/handoff/<revision>; nothing of it is committed
HANDOFF_DIR ?= build/handoff/$(REVISION)
HANDOFF_VIEWS := $(HANDOFF_DIR)/txfb.gds $(HANDOFF_DIR)/txfb.v $(HANDOFF_DIR)/txfb.lef \
  $(HANDOFF_DIR)/txfb_slow.lib $(HANDOFF_DIR)/txfb_fast.lib \
  $(HANDOFF_DIR)/txfb_slow.spef $(HANDOFF_DIR)/txfb_fast.spef \
  $(HANDOFF_DIR)/txfb_func.sdc $(HANDOFF_DIR)/txfb_scan_shift.sdc $(HANDOFF_DIR)/txfb_spares.csv
.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	ls -l $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/txfb.gds: $(FLOW_BUILD)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/txfb.v: $(FLOW_BUILD)/6_final.odb
	mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_BUILD)/6_final.v $@
$(HANDOFF_DIR)/txfb_%.spef: $(FLOW_BUILD)/6_final.%.spef
	mkdir -p $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/txfb.lef: $(FLOW_BUILD)/6_final.odb $(call stamps,flow/scripts/handoff.tcl)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=abstract $(FLOW_OPENROAD) flow/scripts/handoff.tcl > $(FLOW_LOGS)/handoff_abstract.log 2>&1
$(HANDOFF_DIR)/txfb_%.lib: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.slow.spef $(call stamps,flow/scripts/handoff.tcl flow/sdc/txfb.sdc)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=model HANDOFF_CORNER=$* $(FLOW_OPENROAD) flow/scripts/handoff.tcl > $(FLOW_LOGS)/handoff_model_$*.log 2>&1
$(HANDOFF_DIR)/txfb_spares.csv: $(FLOW_BUILD)/6_final.odb $(call stamps,flow/scripts/spare_map.tcl)
	mkdir -p $(HANDOFF_DIR)
	CHECK_ODB=$< SPARE_MAP=$@ $(FLOW_OPENROAD) flow/scripts/spare_map.tcl > $(FLOW_LOGS)/handoff_spares.log 2>&1
$(HANDOFF_DIR)/txfb_func.sdc $(HANDOFF_DIR)/txfb_scan_shift.sdc: $(HANDOFF_DIR)/txfb_%.sdc: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.slow.spef $(call stamps,flow/scripts/handoff.tcl flow/sdc/txfb.sdc)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=sdc HANDOFF_MODE=$* $(FLOW_OPENROAD) flow/scripts/handoff.tcl > $(FLOW_LOGS)/handoff_sdc_$*.log 2>&1

# Missing stamps are written while the makefile is read, because make takes
# a prerequisite that it has just created for a changed one, whatever its
# date. A build made before the stamps existed is then judged by date once.
ifneq ($(wildcard $(FLOW_BUILD)/1_synth.v),)
$(foreach file,$(STAMPED_FILES),$(if $(wildcard $(call stamps,$(file))),,$(call restamp,$(call stamps,$(file)),file,$(file))))
$(foreach name,$(STAMPED_SETTINGS),$(if $(wildcard $(call settings,$(name))),,$(call restamp,$(call settings,$(name)),value,$($(name)))))
endif
