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

ECO_STAMPED = $(ECO_RTL) flow/scripts/synth.tcl flow/txfb/setup.tcl
$(call eco_stamps,$(ECO_STAMPED)): $(ECO_BUILD)/stamps/%.sha256: % FORCE
	+$(call restamp,$@,file,$<)

eco1-synth: eco1-source
	$(MAKE) --no-print-directory $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(call eco_stamps,$(ECO_RTL) flow/scripts/synth.tcl flow/txfb/setup.tcl)
	mkdir -p $(ECO_BUILD)/logs
	BUILD=$(ECO_BUILD) DEFINES=TXFB_NOTCH_MONITOR RTL="$(ECO_RTL)" \
	  $(YOSYS) -q -l $(ECO_BUILD)/logs/1_synth.log -c flow/scripts/synth.tcl
