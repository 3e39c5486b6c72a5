# the sustained workload on a release's layouts, with sign-off's power and IR checks on it
# RELEASE names the release's folder in build/, its source target and its sign-off configuration
# (compact for release 2.0), and LAYOUT_BUILD the build folder that holds its layouts and views.
# SUSTAINED_GRADE=148 takes release 2.2's 148.5 MHz configuration, whose bench runs at 6.734 ns;
# release 2.2's own runs at 6.06 ns.
RELEASE ?= r21
LAYOUT_BUILD ?= build
SUSTAINED_GRADE ?=
SUSTAINED_SUFFIX = $(if $(SUSTAINED_GRADE),-$(SUSTAINED_GRADE))
SUSTAINED_PERIOD ?= $(if $(filter r22 r23,$(RELEASE)),$(if $(SUSTAINED_GRADE),,6.06))
SUSTAINED_PATCH = r22/sustained-workload.patch
SUSTAINED_RUN = +test=sustained +seed=13$(if $(SUSTAINED_PERIOD), +period_ns=$(SUSTAINED_PERIOD)) +verilator+error+limit+1000
SUSTAINED_DIR = build/sustained/$(RELEASE)$(SUSTAINED_SUFFIX)-$(REV)
SUSTAINED_SRC = $(SUSTAINED_DIR)/src
SUSTAINED_LAYOUT = $(LAYOUT_BUILD)/$(RELEASE)/pnr-$(REV)
SUSTAINED_HANDOFF = $(LAYOUT_BUILD)/handoff-$(RELEASE)$(SUSTAINED_SUFFIX)-$(REV)
SUSTAINED_SIGNOFF_OUT = build/signoff/sustained-$(RELEASE)$(SUSTAINED_SUFFIX)-$(REV)

.PHONY: sustained-source sustained-timeline sustained-config sustained-power sustained-current-fast

# the release's patched copy with the sustained run, its design files naming this copy's sources
sustained-source:
	$(MAKE) $(RELEASE)-source
	rm -rf $(SUSTAINED_SRC)
	mkdir -p $(SUSTAINED_DIR)
	cp -r build/$(RELEASE)/src-$(REV) $(SUSTAINED_SRC)
	patch -d $(SUSTAINED_SRC) -p1 -s --no-backup-if-mismatch < $(SUSTAINED_PATCH)
	sed -i 's#"build/$(RELEASE)/src-$(REV)/#"$(SUSTAINED_SRC)/#' $(SUSTAINED_SRC)/designs/*.json

# cycles by activity, over the whole run and over its steady passes
sustained-timeline: sustained-source
	python3 tools/bench_sim.py $(SUSTAINED_SRC)/designs/wce-$(REV).json --simulator "$(SIM)" --extra r21/timeline.sv \
	  --plusargs "$(SUSTAINED_RUN)" --show '^timeline' --out build/timeline/sustained-$(RELEASE)-$(REV)

# the release's configuration on this copy and on the layout in LAYOUT_BUILD, with the sustained run
# as the power check's workload over its window of steady passes
# It is written into build/ and never committed.
sustained-config: sustained-source
	sed -e 's#^design = .*#design = "$(SUSTAINED_SRC)/designs/wce-$(REV)$(SUSTAINED_SUFFIX).json"#' -e '/^design = /!s#"build/#"$(LAYOUT_BUILD)/#g' \
	  signoff/wce_$(RELEASE)$(if $(SUSTAINED_GRADE),_$(SUSTAINED_GRADE)).toml > $(SUSTAINED_DIR)/wce.toml
	printf '\n[power]\nworkload = "%s"\nfrom_ns = "sustained_from_ns"\nto_ns = "sustained_to_ns"\n' "$(SUSTAINED_RUN)" \
	  >> $(SUSTAINED_DIR)/wce.toml
	grep -q '^design = "$(SUSTAINED_SRC)/' $(SUSTAINED_DIR)/wce.toml
	$(SIGNOFF) validate $(SUSTAINED_DIR)/wce.toml

# power and static drop at the typical corner, power by group, unit and register group, and current
# density of the grid
sustained-power: sustained-config
	$(SIGNOFF) run $(SUSTAINED_DIR)/wce.toml -D rev=$(REV) --only power,ir --out $(SUSTAINED_SIGNOFF_OUT) -j $(THREADS)
	python3 flow/power_groups.py --netlist $(SUSTAINED_LAYOUT)/6_final.v --power $(SUSTAINED_SIGNOFF_OUT)/power/instances.tsv \
	  --design $(SUSTAINED_SRC)/designs/wce-$(REV).json --liberty $(POWER_LIBS) --out $(SUSTAINED_DIR)/power-groups.tsv
	python3 flow/power_analysis.py --signoff $(SUSTAINED_SIGNOFF_OUT) --netlist $(SUSTAINED_LAYOUT)/6_final.v \
	  --out $(SUSTAINED_DIR)/power-analysis.tsv
	$(MAKE) check-current CURRENT_DIR=$(SUSTAINED_SIGNOFF_OUT)/ir CURRENT_DEF=$(SUSTAINED_LAYOUT)/6_final.def \
	  CURRENT_REPORT=$(SUSTAINED_DIR)/current.txt

# current density at the fast corner on the sustained run's activity, on the hand-off's parasitics
# and feed points (make sustained-power and the release's hand-off views first)
SUSTAINED_CURRENT_DIR = $(SUSTAINED_DIR)/current-$(CURRENT_CORNER)
sustained-current-fast:
	mkdir -p $(SUSTAINED_CURRENT_DIR)
	HANDOFF_DIR=$(SUSTAINED_HANDOFF) CURRENT_OUT=$(SUSTAINED_CURRENT_DIR) CURRENT_CORNER=$(CURRENT_CORNER) \
	  CURRENT_DEF=$(SUSTAINED_LAYOUT)/6_final.def CURRENT_SPEF=$(SUSTAINED_HANDOFF)/wce_slow_1p08V_125C.spef \
	  CURRENT_SIGNOFF=$(SUSTAINED_SIGNOFF_OUT) \
	  $(OPENROAD) -no_init -exit -threads 1 flow/current_fast.tcl > $(SUSTAINED_CURRENT_DIR)/solve.log 2>&1 \
	  || { tail -n 20 $(SUSTAINED_CURRENT_DIR)/solve.log; exit 1; }
	grep -e 'activity of the workload' -e 'on the workload at' $(SUSTAINED_CURRENT_DIR)/solve.log
	$(MAKE) check-current CURRENT_DIR=$(SUSTAINED_CURRENT_DIR) CURRENT_DEF=$(SUSTAINED_LAYOUT)/6_final.def \
	  CURRENT_REPORT=$(SUSTAINED_CURRENT_DIR)/current.txt
