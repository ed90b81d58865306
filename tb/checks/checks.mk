CHECKS_BUILD ?= build/checks

.PHONY: bench-checks bench-checks-fails

# The bound checkers reach inside the design, which signoff's bench refuses, and its
# mutant runs simulate a flat netlist without these names, so they run here on the RTL.
bench-checks:
	@status=0; \
	for revision in txfb txfb_monitor; do \
	  $(PYTHON) tb/checks/run_checks.py $$revision --out $(CHECKS_BUILD)/$$revision || status=1; \
	done; \
	exit $$status

bench-checks-fails:
	tb/checks/run_fails.sh $(CHECKS_BUILD)/fails
