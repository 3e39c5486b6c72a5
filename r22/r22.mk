# release 2.2, the compact derivative of release 2.1 closed at 165 MHz, one layout for both grades
# a later release runs this flow on its own patched copy, in folders of its own name (R22_TAG)
R22_TAG = r22
R22_DIR = build/$(R22_TAG)
R22_PATCHES = $(R21_PATCHES) $(R22_OWN_PATCHES)
R22_OWN_PATCHES = r22/release-2.2.patch
R22_TOML = signoff/wce_r22.toml
R22_TOML_148 = signoff/wce_r22_148.toml
R22_SRC = $(R22_DIR)/src-$(REV)
R22_SYNTH_DIR = $(R22_DIR)/synth-$(REV)
R22_STAMPS = build/stamps/$(R22_TAG)-$(REV)
R22_SDC = constraints/r22/wce_func.sdc
R22_SDC_FILES = $(wildcard constraints/r22/*.sdc)
R22_RTL_FLAGS = SYNTH_DIR=$(R22_SYNTH_DIR) STAMP_DIR=$(R22_STAMPS) SYNTH_SDC=$(R22_SDC) \
  RTL_FILES="$(sort $(wildcard $(R22_SRC)/rtl/*.sv))"

.PHONY: r22-source r22-synth

# patched copy, its design files naming the copy's sources, one for each grade
r22-source: $(R22_SRC)/patched

$(eval $(call content_stamp,$(R22_TAG)-source,$(R22_PATCHES) $(wildcard rtl/*.sv tb/*.sv) designs/wce-$(REV).json r22/r22.mk))
$(R22_SRC)/patched: $(call stamp,$(R22_TAG)-source)
	rm -rf $(R22_SRC)
	mkdir -p $(R22_SRC)
	cp -r rtl tb designs $(R22_SRC)/
	for patch in $(R22_PATCHES); do patch -d $(R22_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -e 's#"rtl/#"$(R22_SRC)/rtl/#' -e 's#"tb/#"$(R22_SRC)/tb/#' $(R22_SRC)/designs/*.json
	for design in $(R22_SRC)/designs/wce-*.json; do \
	  sed -e 's#"constraints/wce_func.sdc"#"$(R22_SDC)"#' $$design > $${design%.json}-148.json || exit 1; \
	  sed -i -e 's#"period_ns": 6.734#"period_ns": 6.06#' -e 's#"target_ns": 6.734#"target_ns": 6.06#' \
	    -e 's#"constraints/wce_func.sdc"#"$(R22_SDC)"#' -e 's#+test=\([a-z0-9]*\) #+test=\1 +period_ns=6.06 #' $$design || exit 1; \
	  grep -q '"period_ns": 6.06' $$design && grep -q '"period_ns": 6.734' $${design%.json}-148.json || exit 1; \
	done
	touch $@

# synthesis and layout time the 165 MHz grade whatever CORE_PERIOD the caller holds
r22-synth: r22-source
	env -u CORE_PERIOD $(MAKE) $(R22_RTL_FLAGS) synth

# release 2.1's layouts timed at 6.06 ns, on the router's extraction of their hand-off views, on
# sign-off's and without parasitics, with the failing endpoints by class
R22_ANALYSIS = build/analysis-r22
.PHONY: r22-analysis
r22-analysis:
	mkdir -p $(R22_ANALYSIS)
	sed -e 's/"period_ns": 6.734/"period_ns": 6.06/; s/"target_ns": 6.734/"target_ns": 6.06/' \
	  -e 's#"constraints/wce_func.sdc"#"$(R22_SDC)"#' $(R21_SRC)/designs/wce-$(REV).json > $(R22_ANALYSIS)/wce-$(REV).json
	sed -e 's#build/r22/src-$$rev/designs/wce-$$rev.json#$(R22_ANALYSIS)/wce-$$rev.json#' -e 's#build/r22/synth-#build/r21/synth-#' \
	  -e 's#build/r22/pnr-#build/r21/pnr-#' -e 's#"wce-r22-$$rev"#"wce-r21-at-165-$$rev"#' signoff/wce_r22.toml \
	  > $(R22_ANALYSIS)/r21_at_165.toml
	grep -q 'build/r21/pnr-' $(R22_ANALYSIS)/r21_at_165.toml
	$(SIGNOFF) run $(R22_ANALYSIS)/r21_at_165.toml -D rev=$(REV) --only slack,clocks,electrical \
	  --out $(R22_ANALYSIS)/signoff-$(REV) -j $(THREADS) || true
	test -s $(R22_ANALYSIS)/signoff-$(REV)/parasitics/slow_1p08V_125C.spef
	for case in router:build/handoff-r21-$(REV)/wce_slow_1p08V_125C.spef:0.5 \
	  signoff:$(R22_ANALYSIS)/signoff-$(REV)/parasitics/slow_1p08V_125C.spef:0.5 nowire::3; do \
	  IFS=: read name spef bound <<< "$$case"; \
	  PNR_DIR=$(R21_PNR) HANDOFF_DIR=$(R22_ANALYSIS)/work-$$name-$(REV) CORNER=slow_1p08V_125C THREADS=1 \
	    TIMING_NETLIST=build/handoff-r21-$(REV)/wce.v TIMING_SPEF=$$spef TIMING_BOUND=$$bound TIMING_SDC=$(R22_SDC) \
	    TIMING_OUT=$(R22_ANALYSIS)/$$name-$(REV).tsv $(OPENROAD) -no_init -exit flow/endpoint_timing.tcl \
	    > $(R22_ANALYSIS)/$$name-$(REV).log 2>&1 || { tail -n 20 $(R22_ANALYSIS)/$$name-$(REV).log; exit 1; }; \
	done
	python3 flow/endpoint_classes.py --router $(R22_ANALYSIS)/router-$(REV).tsv \
	  --signoff $(R22_ANALYSIS)/signoff-$(REV).tsv --nowire $(R22_ANALYSIS)/nowire-$(REV).tsv \
	  --out $(R22_ANALYSIS)/classes-$(REV).tsv
	PNR_DIR=$(R21_PNR) HANDOFF_DIR=$(R22_ANALYSIS)/work-paths-$(REV) CORNER=slow_1p08V_125C THREADS=1 \
	  TIMING_NETLIST=build/handoff-r21-$(REV)/wce.v TIMING_SPEF=build/handoff-r21-$(REV)/wce_slow_1p08V_125C.spef \
	  TIMING_SDC=$(R22_SDC) ENDPOINTS="$$(awk -F'\t' 'NR > 1 {print $$11}' $(R22_ANALYSIS)/classes-$(REV).tsv)" \
	  $(OPENROAD) -no_init -exit flow/endpoint_paths.tcl > $(R22_ANALYSIS)/paths-$(REV).txt 2>&1 \
	  || { tail -n 20 $(R22_ANALYSIS)/paths-$(REV).txt; exit 1; }
	# release 2.1's RTL synthesized against the 165 MHz constraints
	env -u CORE_PERIOD $(MAKE) SYNTH_DIR=$(R22_ANALYSIS)/synth-$(REV) STAMP_DIR=$(R22_ANALYSIS)/stamps-$(REV) \
	  SYNTH_SDC=$(R22_SDC) RTL_FILES="$(sort $(wildcard $(R21_SRC)/rtl/*.sv))" synth
	grep FLOW-040 $(R22_ANALYSIS)/synth-$(REV)/synth.log

# clock tree, placement and repair
# Release 2.1's tree with its skew bounded: unbounded, the tree builder spent 0.336 ns of skew, and
# clocked the input transform's X register 0.224 ns before the row register that feeds it. The
# repair at global routing moves only the cells that it adds or resizes, and the routed repair on
# the router's extraction keeps the views' margin, as in release 2.1.
R22_CTS_OPTIONS ?= $(R21_CTS_OPTIONS) -max_skew 0.2
R22_ECO_SETUP_MARGIN ?= 0.25
# The final stage makes capture clocks late where a register's data misses the views' margin and
# the paths that it launches have room, up to 0.4 ns, in its first four of six rounds (run record
# Late capture clocks in the second revision).
R22_SETTINGS = $(COMPACT_SETTINGS) CTS_OPTIONS="$(R22_CTS_OPTIONS)" ECO_SETUP_MARGIN=$(R22_ECO_SETUP_MARGIN) \
  ECO_MEND_WIRING=1 ECO_DESIGN_MARGIN=30 ECO_ROUNDS=6 ROUTE_HOLD_CELLS=1 ECO_FINAL_REPAIR=1 ECO_SLEW_CHECK=1 ECO_FINAL_CLOCK_SLEW=0.25 \
  ECO_FINAL_USEFUL_SKEW=0.4 ECO_FINAL_ROUNDS=6 $(R22_MORE_SETTINGS) $(R22_CLOCK_TRANSITION)
# Release 2.2's base revision: sign-off's extraction read 0.2503 ns at a spare leaf buffer's input
# where the final stage read 0.248 ns on the router's, so its clock drivers are sized to 0.24 ns on
# the routed layout (run record Release 2.2.1). Later releases on this flow have their own settings.
R22_CLOCK_TRANSITION = $(if $(filter r22,$(R22_TAG)),$(if $(filter base,$(REV)),ECO_CLOCK_TRANSITION=0.24))

# derived in the specification, section Release 2.2, from the densest layout that routed clean and
# the most that the tree and the repairs added to a layout of the derivative
R22_UTILIZATION_CEILING = 74.7
R22_SHARE_CEILING = 82.2

R22_PNR = $(R22_DIR)/$(if $(TRIAL),trial-$(TRIAL)-,pnr-)$(REV)
R22_PNR_STAMPS = build/stamps/$(R22_TAG)-$(if $(TRIAL),trial-$(TRIAL)-)$(REV)
R22_HOOKS = PLACE_HOOK=r22/place_hook.tcl \
  PLACE_HOOK_FILES="r21/place_hook.tcl compact/place_hook.tcl compact/spare_plan.py eco/spare_plan.py" \
  CTS_HOOK=r22/cts_hook.tcl CTS_HOOK_FILES="r22/cts_spares.tcl tools/clock_tree_repair.tcl" CLOCK_TREE_SCRIPT=tools/clock_tree_repair.tcl ROUTE_HOOK=r21/route_hook.tcl ROUTE_HOOK_FILES=compact/route_hook.tcl ECO_HOOK=r21/eco_hook.tcl \
  ECO_HOOK_FILES=tools/open_nets.tcl OPEN_NETS_SCRIPT=tools/open_nets.tcl \
  FINISH_HOOK=compact/finish_hook.tcl FINISH_HOOK_FILES="eco/decap.tcl compact/spare_plan.py eco/spare_plan.py"
R22_FLOW_FLAGS = PNR_DIR=$(R22_PNR) SYNTH_DIR=$(R22_SYNTH_DIR) STAMP_DIR=$(R22_PNR_STAMPS) \
  RTL_FILES="$(sort $(wildcard $(R22_SRC)/rtl/*.sv))" SDC=$(R22_SDC) SDC_FILES="$(R22_SDC_FILES)" SYNTH_SDC=$(R22_SDC) \
  FLOORPLAN_SCRIPT=compact/floorplan.tcl PDN_SCRIPT=compact/pdn.tcl \
  FLOORPLAN_SETTINGS="$(R22_PNR)/settings.txt compact/compact.mk r22/r22.mk" \
  UTILIZATION=$(COMPACT_UTILIZATION) UTILIZATION_HELD=0 UTILIZATION_CEILING=$(R22_UTILIZATION_CEILING) \
  CHECK_HALO=$(COMPACT_HALO) CHECK_PIN_HALO=$(COMPACT_PIN_HALO) $(R22_SETTINGS) $(R22_HOOKS)

.PHONY: r22-settings r22-global-place r22-cts r22-global-route r22-route r22-finish r22-check-floorplan r22-ci-flow

r22-settings:
	mkdir -p $(R22_PNR)
	printf '%s\n' $(R22_SETTINGS) > $(R22_PNR)/settings.txt.new
	if cmp -s $(R22_PNR)/settings.txt.new $(R22_PNR)/settings.txt; then rm $(R22_PNR)/settings.txt.new; \
	  else mv $(R22_PNR)/settings.txt.new $(R22_PNR)/settings.txt; fi

r22-global-place r22-place r22-cts r22-global-route r22-route r22-eco r22-finish r22-check-floorplan r22-check-place r22-ci-flow: r22-%: r22-synth r22-settings
	mkdir -p $(R22_PNR_STAMPS)
	if [ $(R22_PNR_STAMPS) != $(R22_STAMPS) ]; then cp -p $(R22_STAMPS)/synth.sha $(R22_PNR_STAMPS)/synth.sha; fi
	env -u CORE_PERIOD $(MAKE) $(R22_FLOW_FLAGS) $*

# what CI runs of release 2.2: through global placement with the floorplan and scan check, the bench
# with the enable checks, the placed netlist against the patched RTL, and sign-off's early check
.PHONY: test-r22 r22-enable-checks
test-r22: r22-ci-flow
	$(MAKE) r22-enable-checks
	$(MAKE) $(R22_RTL_FLAGS) EQUIV_NETLIST=$(R22_PNR)/3_2_global.v EQUIV_NAME=$(R22_TAG)-$(REV)-3_2_global equiv
	$(SIGNOFF) run $(R22_TOML) -D rev=$(REV) --early $(R22_PNR)/3_2_global.def \
	  --out $(R22_SIGNOFF_OUT)/early -j $(THREADS)

r22-enable-checks: $(R22_SRC)/patched
	python3 tools/bench_sim.py $(R22_SRC)/designs/wce-$(REV).json --simulator "$(SIM)" \
	  --extra $(R22_SRC)/tb/wce_enable_checks.sv --jobs $(THREADS) --out build/enable-checks/$(R22_TAG)-$(REV)

# sign-off of release 2.2 at both grades: the sign-off command and the project's own checks on its
# final layout
R22_SIGNOFF_OUT = build/signoff/$(R22_TAG)-$(REV)
R22_CHECK_FLAGS = PNR_DIR=$(R22_PNR) CHECK_DIR=build/checks-final-$(R22_TAG)-$(REV) CHECK_CONSTRAINTS=constraints/r22 \
  CHECK_SHARE_CEILING=$(R22_SHARE_CEILING) CHECK_SIGNOFF=$(R22_SIGNOFF_OUT)/wce \
  GATE_CHECK_DIR=build/checks-$(R22_TAG)-$(REV) STAMP_DIR=$(R22_STAMPS) HANDOFF_DIR=build/handoff-$(R22_TAG)-$(REV) \
  HANDOFF_CONSTRAINTS=constraints/r22 SDC=$(R22_SDC)
.PHONY: signoff-r22 signoff-r22-rev r22-equiv check-r22-pins

signoff-r22:
	status=0; \
	$(MAKE) -k $(addprefix signoff-r22-rev-,$(REVS)) || status=1; \
	$(MAKE) check-r22-pins || status=1; \
	exit $$status

signoff-r22-rev-%:
	$(MAKE) REV=$* signoff-r22-rev

signoff-r22-rev: r22-finish
	status=0; \
	$(SIGNOFF) run $(R22_TOML) -D rev=$(REV) --out $(R22_SIGNOFF_OUT)/wce -j $(THREADS) || status=1; \
	$(SIGNOFF) run $(R22_TOML_148) -D rev=$(REV) --out $(R22_SIGNOFF_OUT)/wce-148 -j $(THREADS) || status=1; \
	$(MAKE) r22-checks || status=1; \
	exit $$status

# the project's own checks on the final layout, after its sign-off run at 165 MHz
.PHONY: r22-checks
r22-checks:
	status=0; \
	$(MAKE) r22-equiv || status=1; \
	$(MAKE) r22-enable-checks || status=1; \
	for check in check-scan check-reset check-final; do $(MAKE) $(R22_CHECK_FLAGS) $$check || status=1; done; \
	$(MAKE) $(R22_CHECK_FLAGS) CURRENT_DIR=$(R22_SIGNOFF_OUT)/wce/ir check-current || status=1; \
	exit $$status

r22-equiv: r22-synth
	$(MAKE) $(R22_RTL_FLAGS) EQUIV_NETLIST=$(R22_PNR)/6_final.v EQUIV_NAME=$(R22_TAG)-$(REV)-6_final equiv

# the two revisions have the same outline and pins, and each has release 2.0's
check-r22-pins:
	$(MAKE) check-pins PINS_REFERENCE=$(R22_DIR)/pnr-base/6_final.def PINS_OTHER=$(R22_DIR)/pnr-k5/6_final.def
	for rev in $(REVS); do \
	  $(MAKE) check-pins PINS_REFERENCE=$(COMPACT_DIR)/pnr-$$rev/6_final.def PINS_OTHER=$(R22_DIR)/pnr-$$rev/6_final.def || exit 1; \
	done

# hand-off views of release 2.2 at each grade, from its final layout as it stands
.PHONY: r22-handoff r22-handoff-148 r22-power-groups r22-picture
r22-handoff:
	$(MAKE) $(R22_CHECK_FLAGS) FEED_POINTS=signoff/wce_compact.power.toml HANDOFF_WIDTH=$(word 1,$(COMPACT_DIE)) \
	  HANDOFF_HEIGHT=$(word 2,$(COMPACT_DIE)) \
	  HANDOFF_SIGNOFF=$(or $(HANDOFF_SIGNOFF),$(wildcard $(R22_SIGNOFF_OUT)/wce/report.json)) -j $(HANDOFF_JOBS) handoff-views
	cat build/handoff-$(R22_TAG)-$(REV)/handoff-summary.txt

r22-handoff-148:
	CORE_PERIOD=6.734 $(MAKE) $(R22_CHECK_FLAGS) HANDOFF_DIR=build/handoff-$(R22_TAG)-148-$(REV) \
	  FEED_POINTS=signoff/wce_compact.power.toml HANDOFF_WIDTH=$(word 1,$(COMPACT_DIE)) \
	  HANDOFF_HEIGHT=$(word 2,$(COMPACT_DIE)) \
	  HANDOFF_SIGNOFF=$(or $(HANDOFF_SIGNOFF),$(wildcard $(R22_SIGNOFF_OUT)/wce-148/report.json)) -j $(HANDOFF_JOBS) handoff-views
	cat build/handoff-$(R22_TAG)-148-$(REV)/handoff-summary.txt

r22-power-groups:
	mkdir -p build/power-groups
	for grade in wce wce-148; do \
	  python3 flow/power_groups.py --netlist $(R22_PNR)/6_final.v --power $(R22_SIGNOFF_OUT)/$$grade/power/instances.tsv \
	    --design $(R22_SRC)/designs/wce-$(REV).json --liberty $(POWER_LIBS) --out build/power-groups/$(R22_TAG)-$$grade-$(REV).tsv \
	    || exit 1; \
	done

r22-picture:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(R22_DIR)/pnr-base/6_final.def $(VIEWER) flow/image.tcl \
	  > $(R22_DIR)/pnr-base/logs/6_final_image.log 2>&1
	convert $(R22_DIR)/pnr-base/6_final.png -resize 672x -strip -colors 96 doc/images/wce_layout_2.2.png

# static IR drop with the chip's straps at another pitch (um), at the 165 MHz grade's power
R22_IR_PITCH_DIR = build/ir-pitch/$(R22_TAG)-$(PITCH)-$(REV)
.PHONY: r22-ir-pitch
r22-ir-pitch:
	mkdir -p $(R22_IR_PITCH_DIR)
	$(MAKE) feed-points FEED_PITCH=$(PITCH) FEED_INPUT=$(R22_PNR)/6_final.odb \
	  FEED_POINTS=$(R22_IR_PITCH_DIR)/feed_points.toml CHECK_DIR=$(R22_IR_PITCH_DIR)
	sed 's#"signoff/wce_compact.power.toml"#"$(R22_IR_PITCH_DIR)/feed_points.toml"#' $(R22_TOML) \
	  > $(R22_IR_PITCH_DIR)/$(notdir $(R22_TOML))
	grep -q '"$(R22_IR_PITCH_DIR)/feed_points.toml"' $(R22_IR_PITCH_DIR)/$(notdir $(R22_TOML))
	$(SIGNOFF) run $(R22_IR_PITCH_DIR)/$(notdir $(R22_TOML)) -D rev=$(REV) --only ir \
	  --out build/signoff/ir-$(R22_TAG)-$(PITCH)-$(REV) -j $(THREADS)
