# txfb_monitor_eco1: the repeat flags, as an ECO on the final layout of
# txfb_monitor, whose RTL and scripts stay as released
ECO_REVISION := txfb_monitor_eco1
ECO_SOURCE := build/eco1
ECO_BUILD := build/$(ECO_REVISION)
ECO_FROZEN := build/txfb_monitor/6_final.odb
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_RTL = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.v))
eco_stamps = $(patsubst %,$(ECO_BUILD)/stamps/%.sha256,$1)

.PHONY: eco1-source eco1-synth

# The patched copy is written file by file only where its content changed,
# so that the stages after it see the dates of what really changed.
eco1-source:
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new $(ECO_SOURCE)
	cp -r rtl model tb tests $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_SOURCE).new -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	rsync -rc --delete $(ECO_SOURCE).new/ $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE).new


eco1-synth: eco1-source
	$(MAKE) --no-print-directory $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(call eco_stamps,$(ECO_RTL) flow/scripts/synth.tcl flow/txfb/setup.tcl)
	mkdir -p $(ECO_BUILD)/logs
	BUILD=$(ECO_BUILD) DEFINES=TXFB_NOTCH_MONITOR RTL="$(ECO_RTL)" \
	  $(YOSYS) -q -l $(ECO_BUILD)/logs/1_synth.log -c flow/scripts/synth.tcl

# The ECO runs on the frozen final database of txfb_monitor, which the
# released scripts rebuild; its detailed routing is pinned to the release's
# thread count, since a route repeats exactly only at the same count.
ECO_OUT := 5_11_repeat_flags
ECO_THREADS ?= 7
ECO_INPUTS := $(ECO_FROZEN) $(ECO_FROZEN:.odb=.slow.spef) $(ECO_FROZEN:.odb=.fast.spef) eco/rtl.patch \
  eco/repeat_flags.tcl eco/route_changed.tcl eco/splice_routes.tcl eco/wire_shapes.tcl eco/check_wires.tcl \
  flow/scripts/open.tcl flow/scripts/routing_layers.tcl flow/scripts/region_cells.tcl \
  flow/txfb/setup.tcl flow/txfb/clock.tcl flow/txfb/parasitics.tcl flow/sdc/txfb.sdc
# the own checks of the level read its folder as the flow's, whose rules
# stamp the same files
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(ECO_BUILD)))
$(call eco_stamps,$(sort $(ECO_RTL) flow/scripts/synth.tcl $(ECO_INPUTS))): $(ECO_BUILD)/stamps/%.sha256: % FORCE
	+$(call restamp,$@,file,$<)
endif

# The edits and placement, the changed nets' route in a scratch session
# that holds every other net, and the copy of that route into the database.
# A scratch session that has to release held nets stops with status 3, and
# the next one routes them with the changed nets.
ECO_RUN = ECO_FROZEN=$(ECO_FROZEN:.odb=) ECO_OUT=$(ECO_OUT) BUILD=$(ECO_BUILD) THREADS=$(ECO_THREADS) \
  $(OPENROAD) -exit -no_init -threads $(ECO_THREADS)
$(ECO_BUILD)/$(ECO_OUT).odb: $(call eco_stamps,$(ECO_INPUTS))
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_RUN) eco/repeat_flags.tcl > $(ECO_BUILD)/logs/$(ECO_OUT).log 2>&1
	rm -f $(ECO_BUILD)/reports/$(ECO_OUT)_released.txt $(ECO_BUILD)/reports/$(ECO_OUT)_released_drc.rpt \
	  $(ECO_BUILD)/logs/$(ECO_OUT)_route_*.log
	for session in 1 2 3 4; do \
	  $(ECO_RUN) eco/route_changed.tcl > $(ECO_BUILD)/logs/$(ECO_OUT)_route_$$session.log 2>&1; status=$$?; \
	  test $$status -eq 3 || break; \
	done; test $$status -eq 0
	$(ECO_RUN) eco/splice_routes.tcl > $(ECO_BUILD)/logs/$(ECO_OUT)_splice.log 2>&1
	$(call check_spares,$@,$(ECO_FROZEN:6_final.odb=3_2_place.odb))
	$(call check_wires,$@)

# Every net's wires against the frozen database: only the nets that the
# scratch session routed may differ.
ECO_ROUTED := $(ECO_BUILD)/reports/$(ECO_OUT)_routed.txt
wire_check = CHECK_ODB=$1 WIRE_REFERENCE=$(ECO_FROZEN) ROUTED_NETS=$(ECO_ROUTED) timeout 1800 \
  $(OPENROAD) -exit -no_init -threads 2 eco/check_wires.tcl > $(dir $1)logs/$(basename $(notdir $1))_wires.log 2>&1
check_wires = $(call wire_check,$1) || \
  { grep -E "violation|wire check|Error" $(dir $1)logs/$(basename $(notdir $1))_wires.log | head -20; mv $1 $1.failed; exit 1; }

.PHONY: eco1-wires eco1-wires-fails
eco1-wires:
	$(call wire_check,$(ECO_BUILD)/6_final.odb); status=$$?; \
	  grep -E "violation|wire check|Error" $(ECO_BUILD)/logs/6_final_wires.log | head -20; \
	  test $$status -eq 0

# the check must stop on a net that the ECO did not route
eco1-wires-fails: $(ECO_BUILD)/$(ECO_OUT).odb eco/spoil_wires.tcl
	CHECK_ODB=$< ROUTED_NETS=$(ECO_ROUTED) SPOILED_ODB=$(ECO_BUILD)/spoiled_wires.odb \
	  $(OPENROAD) -exit -no_init eco/spoil_wires.tcl > $(ECO_BUILD)/logs/spoil_wires.log 2>&1
	$(call wire_check,$(ECO_BUILD)/spoiled_wires.odb); status=$$?; \
	  grep -E "violation|wire check|Error" $(ECO_BUILD)/logs/spoiled_wires_wires.log | head -5; \
	  net=$$(sed -n 's/^spoiled: //p' $(ECO_BUILD)/logs/spoil_wires.log); \
	  test $$status -eq 1 && test -n "$$net" && grep -qF "violation: $$net: wires differ" $(ECO_BUILD)/logs/spoiled_wires_wires.log

# the level from a clean checkout: the frozen level first, then the patched
# copy, its synthesis, the ECO, and fill, extraction and GDS by the
# released final stage
.PHONY: eco1 signoff-eco1
ECO_FINAL := REVISION=txfb_monitor FLOW_BUILD=$(ECO_BUILD) FINAL_FROM=$(ECO_OUT) \
  SPARE_REFERENCE=$(ECO_FROZEN:6_final.odb=3_2_place.odb)
eco1: eco1-source
	$(MAKE) --no-print-directory REVISION=txfb_monitor THREADS=$(RELEASE_THREADS) \
	  ROUTE_THREADS=$(RELEASE_ROUTE_THREADS) final
	$(MAKE) --no-print-directory $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/$(ECO_OUT).odb
	$(MAKE) --no-print-directory $(ECO_FINAL) THREADS=$(RELEASE_THREADS) $(ECO_BUILD)/6_final.gds

# The own checks take the patched RTL, bench and cases. The power bench is
# the released one with the patched testbench in its sources.
ECO_CHECK := REVISION=$(ECO_REVISION) DEFINES=TXFB_NOTCH_MONITOR FLOW_BUILD=$(ECO_BUILD) \
  NETLIST=$(ECO_BUILD)/6_final.v SPEF=$(ECO_BUILD)/6_final.slow.spef CHECK_ODB=$(ECO_BUILD)/6_final.odb
ECO_POWER_SOURCES = $(subst $(POWER_BUILD)/,build/power/$(ECO_REVISION)/,$(subst tb/txfb_tb.sv,$(ECO_SOURCE)/tb/txfb_tb.sv,$(POWER_SOURCES)))

.PHONY: fourstate-eco1 idle-power-eco1
fourstate-eco1:
	FOURSTATE_DEFINES=TXFB_NOTCH_MONITOR sh tests/fourstate/run.sh $(ECO_SOURCE)/rtl build/fourstate/$(ECO_REVISION) 2>/dev/null

idle-power-eco1:
	$(MAKE) --no-print-directory idle-power $(ECO_CHECK) POWER_BUILD=build/power/$(ECO_REVISION) \
	  'POWER_SOURCES=$(ECO_POWER_SOURCES)'

signoff-eco1:
	@status=0; \
	$(SIGNOFF) run signoff/$(ECO_REVISION).toml --record -j $(SIGNOFF_JOBS) || status=1; \
	for target in scan-shift clock-report utilization spare-report; do \
	  echo "=== make $$target"; \
	  if ! $(MAKE) --no-print-directory $$target $(ECO_CHECK); then echo "make $$target failed"; status=1; fi; \
	done; \
	for target in fourstate-eco1 idle-power-eco1 eco1-wires; do \
	  echo "=== make $$target"; \
	  if ! $(MAKE) --no-print-directory $$target; then echo "make $$target failed"; status=1; fi; \
	done; \
	echo "=== make handoff"; \
	if ! $(MAKE) --no-print-directory handoff $(ECO_FINAL) HANDOFF_DIR=build/handoff/$(ECO_REVISION); then \
	  echo "make handoff failed"; status=1; fi; \
	exit $$status

# pictures of the new cells for the run record
.PHONY: eco1-picture
eco1-picture:
	$(PYTHON_EXE) flow/scripts/cell_picture.py \
	  '^(repeat_|u_notch_monitor\.(window_chained|repeat_memory)|u_stream\.u_response\.flag_(pending|packet)_bands\\\[[4-7])' \
	  $(ECO_BUILD)/6_final.def $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef) -- \
	  $(ECO_BUILD)/eco_monitor.png 1320 130 1460 310 $(ECO_BUILD)/eco_response.png 320 110 600 390
