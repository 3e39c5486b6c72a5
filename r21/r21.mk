# release 2.1, the compact derivative laid out again for the workload's power
# The RTL is release 2.0's with register enables, the outline, grid and pins are the derivative's,
# and the clock tree, spare groups and repair are set for power and the hand-off's margin.
R21_DIR = build/r21
R21_PATCHES = $(COMPACT_PATCHES) $(R21_OWN_PATCHES)
R21_OWN_PATCHES = r21/carried-gap.patch r21/release-2.1.patch r21/enable-checks.patch
R21_SRC = $(R21_DIR)/src-$(REV)
R21_SYNTH_DIR = $(R21_DIR)/synth-$(REV)
R21_STAMPS = build/stamps/r21-$(REV)
R21_RTL_FLAGS = SYNTH_DIR=$(R21_SYNTH_DIR) STAMP_DIR=$(R21_STAMPS) \
  RTL_FILES="$(sort $(wildcard $(R21_SRC)/rtl/*.sv))"

# clock tree and repair
# Leaf drivers are sized to their cluster of at most eight sinks, and the routed repair rounds on the
# router's extraction keep the hand-off views' setup margin. Their capacitance margin is wider than
# the flow's, and they go on until a round changes nothing, up to six, because a hold buffer that the
# last of three rounds added drove 333 fF where 300 are allowed, with no round after it to repair it.
R21_CTS_OPTIONS ?= -sink_clustering_buffer {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} $(TREE_SLEW_OPTIONS)
R21_ECO_SETUP_MARGIN ?= 0.25
R21_SETTINGS = $(COMPACT_SETTINGS) CTS_OPTIONS="$(R21_CTS_OPTIONS)" ECO_SETUP_MARGIN=$(R21_ECO_SETUP_MARGIN) \
  ECO_MEND_WIRING=1 ECO_DESIGN_MARGIN=30 ECO_ROUNDS=6

# The data gating adds about 2,100 cells, which take the placed netlist to 74.0% (base) and 74.7% (k5)
# of the free core against the derivative's ceiling of 73.5%; both layouts routed without a
# violation and signed off there, so release 2.1's floorplan check holds them to 75%.
R21_UTILIZATION_CEILING = 75

R21_PNR = $(R21_DIR)/$(if $(TRIAL),trial-$(TRIAL)-,pnr-)$(REV)
R21_PNR_STAMPS = build/stamps/r21-$(if $(TRIAL),trial-$(TRIAL)-)$(REV)
R21_HOOKS = PLACE_HOOK=r21/place_hook.tcl \
  PLACE_HOOK_FILES="compact/place_hook.tcl compact/spare_plan.py eco/spare_plan.py" \
  CTS_HOOK=r21/cts_hook.tcl ROUTE_HOOK=r21/route_hook.tcl ROUTE_HOOK_FILES=compact/route_hook.tcl ECO_HOOK=r21/eco_hook.tcl \
  ECO_HOOK_FILES=tools/open_nets.tcl OPEN_NETS_SCRIPT=tools/open_nets.tcl \
  FINISH_HOOK=compact/finish_hook.tcl FINISH_HOOK_FILES="eco/decap.tcl compact/spare_plan.py eco/spare_plan.py"
R21_FLOW_FLAGS = PNR_DIR=$(R21_PNR) SYNTH_DIR=$(R21_SYNTH_DIR) STAMP_DIR=$(R21_PNR_STAMPS) \
  RTL_FILES="$(sort $(wildcard $(R21_SRC)/rtl/*.sv))" \
  FLOORPLAN_SCRIPT=compact/floorplan.tcl PDN_SCRIPT=compact/pdn.tcl \
  FLOORPLAN_SETTINGS="$(R21_PNR)/settings.txt compact/compact.mk r21/r21.mk" \
  UTILIZATION=$(COMPACT_UTILIZATION) UTILIZATION_HELD=0 UTILIZATION_CEILING=$(R21_UTILIZATION_CEILING) \
  CHECK_HALO=$(COMPACT_HALO) CHECK_PIN_HALO=$(COMPACT_PIN_HALO) $(R21_SETTINGS) $(R21_HOOKS)

.PHONY: r21-source r21-synth r21-settings r21-global-route r21-route r21-finish

# patched copy, its design files naming the copy's sources
r21-source: $(R21_SRC)/patched

$(eval $(call content_stamp,r21-source,$(R21_PATCHES) $(wildcard rtl/*.sv tb/*.sv) designs/wce-$(REV).json))
$(R21_SRC)/patched: $(call stamp,r21-source)
	rm -rf $(R21_SRC)
	mkdir -p $(R21_SRC)
	cp -r rtl tb designs $(R21_SRC)/
	for patch in $(R21_PATCHES); do patch -d $(R21_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -e 's#"rtl/#"$(R21_SRC)/rtl/#' -e 's#"tb/#"$(R21_SRC)/tb/#' $(R21_SRC)/designs/*.json
	touch $@

r21-synth: r21-source
	$(MAKE) $(R21_RTL_FLAGS) synth

r21-settings:
	mkdir -p $(R21_PNR)
	printf '%s\n' $(R21_SETTINGS) > $(R21_PNR)/settings.txt.new
	if cmp -s $(R21_PNR)/settings.txt.new $(R21_PNR)/settings.txt; then rm $(R21_PNR)/settings.txt.new; \
	  else mv $(R21_PNR)/settings.txt.new $(R21_PNR)/settings.txt; fi

r21-global-place r21-cts r21-global-route r21-route r21-finish r21-check-floorplan r21-ci-flow: r21-%: r21-synth r21-settings
	mkdir -p $(R21_PNR_STAMPS)
	if [ $(R21_PNR_STAMPS) != $(R21_STAMPS) ]; then cp -p $(R21_STAMPS)/synth.sha $(R21_PNR_STAMPS)/synth.sha; fi
	$(MAKE) $(R21_FLOW_FLAGS) $*

# what CI runs of release 2.1: through global placement with the floorplan and scan check, the bench
# with the enable checks, the placed netlist against the patched RTL, and sign-off's early check
.PHONY: test-r21
test-r21: r21-ci-flow
	$(MAKE) r21-enable-checks
	$(MAKE) $(R21_RTL_FLAGS) EQUIV_NETLIST=$(R21_PNR)/3_2_global.v EQUIV_NAME=r21-$(REV)-3_2_global equiv
	$(SIGNOFF) run signoff/wce_r21.toml -D rev=$(REV) --early $(R21_PNR)/3_2_global.def \
	  --out build/signoff/r21-$(REV)/early -j $(THREADS)

# sign-off of release 2.1: the sign-off command and the project's own checks on its final layout
R21_SIGNOFF_OUT = build/signoff/r21-$(REV)
R21_CHECK_FLAGS = PNR_DIR=$(R21_PNR) CHECK_DIR=build/checks-final-r21-$(REV) \
  GATE_CHECK_DIR=build/checks-r21-$(REV) STAMP_DIR=$(R21_STAMPS) HANDOFF_DIR=build/handoff-r21-$(REV)
.PHONY: signoff-r21 signoff-r21-rev r21-equiv check-r21-pins

signoff-r21:
	status=0; \
	$(MAKE) -k $(addprefix signoff-r21-rev-,$(REVS)) || status=1; \
	$(MAKE) check-r21-pins || status=1; \
	exit $$status

signoff-r21-rev-%:
	$(MAKE) REV=$* signoff-r21-rev

signoff-r21-rev: r21-finish
	status=0; \
	$(SIGNOFF) run signoff/wce_r21.toml -D rev=$(REV) --out $(R21_SIGNOFF_OUT)/wce -j $(THREADS) || status=1; \
	$(MAKE) r21-equiv || status=1; \
	$(MAKE) r21-enable-checks || status=1; \
	for check in check-scan check-reset check-final; do $(MAKE) $(R21_CHECK_FLAGS) $$check || status=1; done; \
	$(MAKE) $(R21_CHECK_FLAGS) CURRENT_DIR=$(R21_SIGNOFF_OUT)/wce/ir check-current || status=1; \
	$(MAKE) REV=$(REV) r21-power-analysis || status=1; \
	exit $$status

r21-equiv: r21-synth
	$(MAKE) $(R21_RTL_FLAGS) EQUIV_NETLIST=$(R21_PNR)/6_final.v EQUIV_NAME=r21-$(REV)-6_final equiv

# the two revisions have the same outline and pins, and each has release 2.0's
check-r21-pins:
	$(MAKE) check-pins PINS_REFERENCE=$(R21_DIR)/pnr-base/6_final.def PINS_OTHER=$(R21_DIR)/pnr-k5/6_final.def
	for rev in $(REVS); do \
	  $(MAKE) check-pins PINS_REFERENCE=$(COMPACT_DIR)/pnr-$$rev/6_final.def PINS_OTHER=$(R21_DIR)/pnr-$$rev/6_final.def || exit 1; \
	done

# the workload's power by unit, group and register group, from a sign-off run of release 2.0 or 2.1
.PHONY: r21-power-analysis compact-power-analysis
r21-power-analysis:
	mkdir -p build/power-analysis
	python3 flow/power_analysis.py --signoff $(R21_SIGNOFF_OUT)/wce --netlist $(R21_PNR)/6_final.v \
	  --out build/power-analysis/release-2.1-$(REV).tsv

compact-power-analysis:
	mkdir -p build/power-analysis
	python3 flow/power_analysis.py --signoff $(COMPACT_SIGNOFF_OUT)/wce --netlist $(COMPACT_PNR)/6_final.v \
	  --out build/power-analysis/release-2.0-$(REV).tsv

# hand-off views of release 2.1, from its final layout as it stands
.PHONY: r21-handoff r21-ir-pitch r21-power-groups r21-current-default r21-current-fast r21-picture
r21-handoff:
	$(MAKE) $(R21_CHECK_FLAGS) FEED_POINTS=signoff/wce_compact.power.toml HANDOFF_WIDTH=$(word 1,$(COMPACT_DIE)) \
	  HANDOFF_HEIGHT=$(word 2,$(COMPACT_DIE)) \
	  HANDOFF_SIGNOFF=$(or $(HANDOFF_SIGNOFF),$(wildcard $(R21_SIGNOFF_OUT)/wce/report.json)) -j $(HANDOFF_JOBS) handoff-views
	cat build/handoff-r21-$(REV)/handoff-summary.txt

# static IR drop with the chip's straps at another pitch (um)
R21_IR_PITCH_DIR = build/ir-pitch/r21-$(PITCH)-$(REV)
r21-ir-pitch:
	mkdir -p $(R21_IR_PITCH_DIR)
	$(MAKE) feed-points FEED_PITCH=$(PITCH) FEED_INPUT=$(R21_PNR)/6_final.odb \
	  FEED_POINTS=$(R21_IR_PITCH_DIR)/feed_points.toml CHECK_DIR=$(R21_IR_PITCH_DIR)
	sed 's#"signoff/wce_compact.power.toml"#"$(R21_IR_PITCH_DIR)/feed_points.toml"#' signoff/wce_r21.toml \
	  > $(R21_IR_PITCH_DIR)/wce_r21.toml
	grep -q '"$(R21_IR_PITCH_DIR)/feed_points.toml"' $(R21_IR_PITCH_DIR)/wce_r21.toml
	$(SIGNOFF) run $(R21_IR_PITCH_DIR)/wce_r21.toml -D rev=$(REV) --only ir \
	  --out build/signoff/ir-r21-$(PITCH)-$(REV) -j $(THREADS)

r21-power-groups:
	mkdir -p build/power-groups
	python3 flow/power_groups.py --netlist $(R21_PNR)/6_final.v --power $(R21_SIGNOFF_OUT)/wce/power/instances.tsv \
	  --design $(R21_SRC)/designs/wce-$(REV).json --liberty $(POWER_LIBS) --out build/power-groups/r21-$(REV).tsv

r21-current-default:
	mkdir -p build/current-default-r21-$(REV)
	HANDOFF_DIR=build/handoff-r21-$(REV) CURRENT_DEFAULT_DIR=build/current-default-r21-$(REV) \
	  CURRENT_DEFAULT_DEF=$(R21_PNR)/6_final.def \
	  $(OPENROAD) -no_init -exit -threads 1 flow/current_default.tcl > build/current-default-r21-$(REV)/solve.log 2>&1 \
	  || { tail -n 20 build/current-default-r21-$(REV)/solve.log; exit 1; }
	grep 'at the default activity' build/current-default-r21-$(REV)/solve.log
	$(MAKE) check-current CURRENT_DIR=build/current-default-r21-$(REV) CURRENT_DEF=$(R21_PNR)/6_final.def \
	  CURRENT_REPORT=build/current-default-r21-$(REV)/current.txt

R21_CURRENT_DIR = build/current-$(CURRENT_CORNER)-r21-$(REV)
r21-current-fast:
	mkdir -p $(R21_CURRENT_DIR)
	HANDOFF_DIR=build/handoff-r21-$(REV) CURRENT_OUT=$(R21_CURRENT_DIR) CURRENT_CORNER=$(CURRENT_CORNER) \
	  CURRENT_DEF=$(R21_PNR)/6_final.def CURRENT_SPEF=$(subst handoff-r12-b-,handoff-r21-,$(CURRENT_SPEF)) \
	  CURRENT_SIGNOFF=$(R21_SIGNOFF_OUT)/wce \
	  $(OPENROAD) -no_init -exit -threads 1 flow/current_fast.tcl > $(R21_CURRENT_DIR)/solve.log 2>&1 \
	  || { tail -n 20 $(R21_CURRENT_DIR)/solve.log; exit 1; }
	grep -e 'activity of the workload' -e 'on the workload at' $(R21_CURRENT_DIR)/solve.log
	$(MAKE) check-current CURRENT_DIR=$(R21_CURRENT_DIR) CURRENT_DEF=$(R21_PNR)/6_final.def \
	  CURRENT_REPORT=$(R21_CURRENT_DIR)/current.txt

r21-picture:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(R21_DIR)/pnr-base/6_final.def $(VIEWER) flow/image.tcl \
	  > $(R21_DIR)/pnr-base/logs/6_final_image.log 2>&1
	convert $(R21_DIR)/pnr-base/6_final.png -resize 672x -strip -colors 96 doc/images/wce_layout_2.1.png
