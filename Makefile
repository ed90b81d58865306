SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
REVISION ?= txfb

.PHONY: all cases lint bench mutants ci ci-bench ci-early ci-early-monitor fourstate fourstate-fails \
  fourstate-monitor fourstate-monitor-fails signoff clean

all: bench

cases:
	$(PYTHON) model/gen_cases.py tests/cases

lint:
	verilator --lint-only -Wno-fatal -Wall --top-module txfb -Irtl \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  rtl/*.v

bench:
	$(SIGNOFF) run signoff/$(REVISION).toml --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run signoff/$(REVISION).toml --only lock,design,bench,mutants --out build/signoff-mutants

include flow/flow.mk
include flow/own.mk
include tb/scan/scan.mk
include tb/power/power.mk
include tb/checks/checks.mk
include eco/eco.mk

clean:
	rm -rf build/*

# The whole sign-off of the three levels: both revisions side by side
# after the base's global placement, which seeds the final drop's, and the
# late change's level on the final drop's frozen database once that is
# built, beside the final drop's own sign-off. Each level gets the command,
# the project's own checks and the hand-off views on its final netlist and
# layout. The thread counts are pinned, since a run repeats exactly only at
# the same count.
OWN_CHECKS := scan-shift fourstate clock-report idle-power utilization spare-report
REVISIONS := txfb txfb_monitor
LEVELS := $(REVISIONS) $(ECO_REVISION)
RELEASE_THREADS ?= 6
RELEASE_ROUTE_THREADS ?= 7
SIGNOFF_JOBS ?= 6
RELEASE_LAYOUT = THREADS=$(RELEASE_THREADS) ROUTE_THREADS=$(RELEASE_ROUTE_THREADS) layout

signoff:
	@mkdir -p build; status=0; \
	$(MAKE) --no-print-directory REVISION=txfb THREADS=$(RELEASE_THREADS) global-place \
	  > build/signoff-seed.log 2>&1 || exit 1; \
	( $(MAKE) --no-print-directory REVISION=txfb $(RELEASE_LAYOUT) && \
	  $(MAKE) --no-print-directory REVISION=txfb signoff-revision ) > build/signoff-txfb.log 2>&1 & \
	( $(MAKE) --no-print-directory REVISION=txfb_monitor $(RELEASE_LAYOUT) > build/signoff-txfb_monitor.log 2>&1 || \
	    { echo "no frozen database" > build/signoff-$(ECO_REVISION).log; exit 1; }; \
	  $(MAKE) --no-print-directory REVISION=txfb_monitor signoff-revision >> build/signoff-txfb_monitor.log 2>&1 & \
	  monitor=$$!; \
	  ( $(MAKE) --no-print-directory eco1 && $(MAKE) --no-print-directory signoff-eco1 ) \
	    > build/signoff-$(ECO_REVISION).log 2>&1; eco=$$?; \
	  wait $$monitor && test $$eco -eq 0 ) & \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for level in $(LEVELS); do \
	  echo "=== $$level"; grep -E "^SIGNOFF|^=== make|failed$$" build/signoff-$$level.log; \
	done; \
	exit $$status

.PHONY: layout signoff-revision
layout: $(FLOW_BUILD)/6_final.gds

signoff-revision: $(FLOW_BUILD)/6_final.gds
	@status=0; \
	$(SIGNOFF) run signoff/$(REVISION).toml --record -j $(SIGNOFF_JOBS) || status=1; \
	for target in $(OWN_CHECKS); do \
	  echo "=== make $$target"; \
	  if ! $(MAKE) --no-print-directory $$target SPEF=$(FLOW_BUILD)/6_final.slow.spef \
	    NETLIST=$(FLOW_BUILD)/6_final.v CHECK_ODB=$(FLOW_BUILD)/6_final.odb; then \
	    echo "make $$target failed"; status=1; \
	  fi; \
	done; \
	echo "=== make handoff"; \
	if ! $(MAKE) --no-print-directory handoff; then echo "make handoff failed"; status=1; fi; \
	exit $$status

# the late change's level: its patches apply, its bench, mutants and planted fault run on
# the patched copy, and its constraints are held to the limits on its
# synthesized netlist
ci-eco1: eco1-synth
	$(SIGNOFF) run signoff/$(ECO_REVISION).toml --only lock,design,bench,mutants,faults -j 8 --out build/signoff-ci-eco1
	$(SIGNOFF) run signoff/$(ECO_REVISION).toml --early $(ECO_BUILD)/1_synth.v --out build/signoff-ci-eco1-early

ci-bench:
	$(SIGNOFF) run signoff/$(REVISION).toml --only lock,design,bench,coverage,mutants,faults -j 8 --out build/signoff-ci-bench

ci-early: $(FLOW_BUILD)/3_2_place.odb
	$(SIGNOFF) run signoff/$(REVISION).toml --early $(FLOW_BUILD)/3_2_place.odb --out build/signoff-ci-early

# the final drop's constraints on its own placed database, whose global
# placement is seeded from the base's
ci-early-monitor:
	$(MAKE) --no-print-directory REVISION=txfb_monitor build/txfb_monitor/3_2_place.odb
	$(SIGNOFF) run signoff/txfb_monitor.toml --early build/txfb_monitor/3_2_place.odb --out build/signoff-ci-early-monitor

CI_TARGETS := ci-bench fourstate fourstate-fails fourstate-monitor fourstate-monitor-fails ci-flow \
  ci-early ci-early-monitor ci-floorplan clock-report-fails utilization-fails gate-enables \
  gate-enables-fails bench-checks bench-checks-fails spare-check-fails spare-report-fails ci-eco1

ci:
	@passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	  echo "=== make $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else echo "make $$target failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

fourstate:
	FOURSTATE_DEFINES="$(DEFINES)" sh tests/fourstate/run.sh rtl build/fourstate/$(REVISION) 2>/dev/null

fourstate-monitor:
	FOURSTATE_DEFINES=TXFB_NOTCH_MONITOR sh tests/fourstate/run.sh rtl build/fourstate/txfb_monitor 2>/dev/null

# The monitor's response unit has a reset branch of its own, which the base's
# bad copy leaves intact, so the final drop's run is held to a copy of its own.
fourstate-monitor-fails:
	rm -rf build/fourstate-monitor-bad
	mkdir -p build/fourstate-monitor-bad
	cp -r rtl build/fourstate-monitor-bad/rtl
	patch -d build/fourstate-monitor-bad -p1 < tests/fourstate/unreset_tvalid_monitor.patch
	! FOURSTATE_DEFINES=TXFB_NOTCH_MONITOR sh tests/fourstate/run.sh build/fourstate-monitor-bad/rtl \
	  build/fourstate-monitor-bad 2>/dev/null
	grep -q "samples with an unknown control output" build/fourstate-monitor-bad/sim.log

# the four-state check must fail on a copy whose response valid has no reset
fourstate-fails:
	rm -rf build/fourstate-bad
	mkdir -p build/fourstate-bad
	cp -r rtl build/fourstate-bad/rtl
	patch -d build/fourstate-bad -p1 < tests/fourstate/unreset_tvalid.patch
	! sh tests/fourstate/run.sh build/fourstate-bad/rtl build/fourstate-bad 2>/dev/null
