# the workload's cycles by activity, on release 2.1's patched copy or on another given as TIMELINE_SRC
# (build/compact/src-REV for release 2.0)
TIMELINE_SRC ?= $(R21_SRC)
TIMELINE_DIR = build/timeline/$(notdir $(patsubst %/,%,$(dir $(TIMELINE_SRC))))-$(REV)

.PHONY: r21-timeline r21-enable-checks
r21-timeline: $(TIMELINE_SRC)/patched
	python3 tools/bench_sim.py $(TIMELINE_SRC)/designs/wce-$(REV).json --simulator "$(SIM)" --extra r21/timeline.sv \
	  --run +test=workload --show '^timeline' --out $(TIMELINE_DIR)

# every run of the bench with the checks on the register enables bound into the units
ENABLE_CHECKS_DIR = build/enable-checks/r21-$(REV)
r21-enable-checks: $(R21_SRC)/patched
	python3 tools/bench_sim.py $(R21_SRC)/designs/wce-$(REV).json --simulator "$(SIM)" \
	  --extra $(R21_SRC)/tb/wce_enable_checks.sv --jobs $(THREADS) --out $(ENABLE_CHECKS_DIR)
