# release 2.0, a compact derivative of release 1.2 in a smaller outline
# The RTL is release 1.2's with its own release field, and the layout is made afresh from it by the
# flow's stages, with the derivative's own floorplan and grid.
COMPACT_DIR = build/compact
COMPACT_PATCHES = $(R12_PATCHES_B) compact/release-2.0.patch
COMPACT_SRC = $(COMPACT_DIR)/src-$(REV)
COMPACT_SYNTH_DIR = $(COMPACT_DIR)/synth-$(REV)
COMPACT_STAMPS = build/stamps/compact-$(REV)
COMPACT_RTL_FLAGS = SYNTH_DIR=$(COMPACT_SYNTH_DIR) STAMP_DIR=$(COMPACT_STAMPS) \
  RTL_FILES="$(sort $(wildcard $(COMPACT_SRC)/rtl/*.sv))"

# outline and floorplan
# A trial names its own folder, so that the outlines tried stay side by side.
COMPACT_DIE ?= 1620 1080
COMPACT_CHANNEL_ROWS ?= 21
COMPACT_GAP_ROWS ?= 0
COMPACT_SCALE_ROWS ?= 74
COMPACT_HALO ?= 10
COMPACT_PIN_HALO ?= 20
COMPACT_DENSITY ?= 0.84
COMPACT_UTILIZATION ?= 73.5
TRIAL ?=

# the outline trials of the specification's Compact derivative section, each as
# name:width:height:density:ceiling, the density the cells' share of the free rows after timing-driven
# repair plus 0.01, and the ceiling the second revision's utilization rounded up to half a point
COMPACT_TRIALS = a:1687.5:1125:0.735:64 b:1656:1104:0.78:67.5 c:1620:1080:0.84:72.5
COMPACT_PNR = $(COMPACT_DIR)/$(if $(TRIAL),trial-$(TRIAL)-,pnr-)$(REV)
COMPACT_SETTINGS = COMPACT_DIE="$(COMPACT_DIE)" COMPACT_CHANNEL_ROWS=$(COMPACT_CHANNEL_ROWS) \
  COMPACT_GAP_ROWS=$(COMPACT_GAP_ROWS) COMPACT_SCALE_ROWS=$(COMPACT_SCALE_ROWS) COMPACT_HALO=$(COMPACT_HALO) \
  COMPACT_PIN_HALO=$(COMPACT_PIN_HALO) PLACE_DENSITY=$(COMPACT_DENSITY)
# spare groups from the first global placement, stubs of the release field before routing, and
# decap in the fill; the outline trials were laid out without them
COMPACT_HOOKS = PLACE_HOOK=compact/place_hook.tcl PLACE_HOOK_FILES="compact/spare_plan.py eco/spare_plan.py" \
  ROUTE_HOOK=compact/route_hook.tcl \
  FINISH_HOOK=compact/finish_hook.tcl FINISH_HOOK_FILES="eco/decap.tcl compact/spare_plan.py eco/spare_plan.py"
COMPACT_PNR_STAMPS = build/stamps/compact-$(if $(TRIAL),trial-$(TRIAL)-)$(REV)
COMPACT_FLOW_FLAGS = PNR_DIR=$(COMPACT_PNR) SYNTH_DIR=$(COMPACT_SYNTH_DIR) STAMP_DIR=$(COMPACT_PNR_STAMPS) \
  RTL_FILES="$(sort $(wildcard $(COMPACT_SRC)/rtl/*.sv))" \
  FLOORPLAN_SCRIPT=compact/floorplan.tcl PDN_SCRIPT=compact/pdn.tcl FLOORPLAN_SETTINGS="$(COMPACT_PNR)/settings.txt compact/compact.mk" \
  UTILIZATION=$(COMPACT_UTILIZATION) UTILIZATION_HELD=0 UTILIZATION_CEILING=$(COMPACT_UTILIZATION) \
  CHECK_HALO=$(COMPACT_HALO) CHECK_PIN_HALO=$(COMPACT_PIN_HALO) $(COMPACT_SETTINGS) $(if $(TRIAL),,$(COMPACT_HOOKS))

.PHONY: compact-source compact-synth compact-settings compact-global-route compact-route compact-finish

# patched copy, its design files naming the copy's sources
compact-source: $(COMPACT_SRC)/patched

$(eval $(call content_stamp,compact-source,$(COMPACT_PATCHES) $(wildcard rtl/*.sv tb/*.sv) designs/wce-$(REV).json))
$(COMPACT_SRC)/patched: $(call stamp,compact-source)
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r rtl tb designs $(COMPACT_SRC)/
	for patch in $(COMPACT_PATCHES); do patch -d $(COMPACT_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -e 's#"rtl/#"$(COMPACT_SRC)/rtl/#' -e 's#"tb/#"$(COMPACT_SRC)/tb/#' $(COMPACT_SRC)/designs/*.json
	touch $@

compact-synth: compact-source
	$(MAKE) $(COMPACT_RTL_FLAGS) synth

# the settings go into a file that the floorplan's stamp reads, so that a change redoes the layout
compact-settings:
	mkdir -p $(COMPACT_PNR)
	printf '%s\n' $(COMPACT_SETTINGS) > $(COMPACT_PNR)/settings.txt.new
	if cmp -s $(COMPACT_PNR)/settings.txt.new $(COMPACT_PNR)/settings.txt; then rm $(COMPACT_PNR)/settings.txt.new; \
	  else mv $(COMPACT_PNR)/settings.txt.new $(COMPACT_PNR)/settings.txt; fi

# A trial starts from the synthesis stamp of the derivative, whose content is the same, so that
# the layout's make finds the netlist up to date and never synthesizes again.
compact-global-route compact-route compact-finish compact-check-floorplan compact-check-place compact-ci-flow: compact-%: compact-synth compact-settings
	mkdir -p $(COMPACT_PNR_STAMPS)
	if [ $(COMPACT_PNR_STAMPS) != $(COMPACT_STAMPS) ]; then cp -p $(COMPACT_STAMPS)/synth.sha $(COMPACT_PNR_STAMPS)/synth.sha; fi
	$(MAKE) $(COMPACT_FLOW_FLAGS) $*

# every trial of both revisions through global routing, with the floorplan check
.PHONY: compact-trials
compact-trials:
	for rev in $(REVS); do \
	  for trial in $(COMPACT_TRIALS); do \
	    IFS=: read name width height density ceiling <<< "$$trial"; \
	    flags="REV=$$rev TRIAL=$$name COMPACT_DIE=\"$$width $$height\" COMPACT_DENSITY=$$density COMPACT_UTILIZATION=$$ceiling"; \
	    eval $(MAKE) $$flags compact-global-route && eval $(MAKE) $$flags compact-check-floorplan || exit 1; \
	  done; \
	done

# feed points of the derivative's grid, from the base revision's layout, whose grid the second
# revision shares
.PHONY: compact-feed-points
compact-feed-points:
	$(MAKE) feed-points FEED_INPUT=$(COMPACT_DIR)/pnr-base/6_final.odb FEED_POINTS=signoff/wce_compact.power.toml \
	  CHECK_DIR=build/checks-final-compact-base

# what CI runs of the derivative: through global placement with the floorplan and scan check, the
# placed netlist against the patched RTL, and sign-off's early check
# The flow comes first, as a prerequisite, so that the patched copy exists before the recipe names
# its files.
.PHONY: test-compact
test-compact: compact-ci-flow
	$(MAKE) $(COMPACT_RTL_FLAGS) EQUIV_NETLIST=$(COMPACT_PNR)/3_2_global.v EQUIV_NAME=compact-$(REV)-3_2_global equiv
	$(SIGNOFF) run signoff/wce_compact.toml -D rev=$(REV) --early $(COMPACT_PNR)/3_2_global.def \
	  --out build/signoff/compact-$(REV)/early -j $(THREADS)

# sign-off of the derivative: the sign-off command and the project's own checks on its final layout
COMPACT_SIGNOFF_OUT = build/signoff/compact-$(REV)
COMPACT_CHECK_FLAGS = PNR_DIR=$(COMPACT_PNR) CHECK_DIR=build/checks-final-compact-$(REV) \
  GATE_CHECK_DIR=build/checks-compact-$(REV) STAMP_DIR=$(COMPACT_STAMPS) HANDOFF_DIR=build/handoff-compact-$(REV)
.PHONY: signoff-compact signoff-compact-rev compact-equiv check-compact-pins

signoff-compact:
	status=0; \
	$(MAKE) -k $(addprefix signoff-compact-rev-,$(REVS)) || status=1; \
	$(MAKE) check-compact-pins || status=1; \
	exit $$status

signoff-compact-rev-%:
	$(MAKE) REV=$* signoff-compact-rev

signoff-compact-rev: compact-finish
	status=0; \
	$(SIGNOFF) run signoff/wce_compact.toml -D rev=$(REV) --out $(COMPACT_SIGNOFF_OUT)/wce -j $(THREADS) || status=1; \
	$(MAKE) compact-equiv || status=1; \
	for check in check-scan check-reset check-final; do $(MAKE) $(COMPACT_CHECK_FLAGS) $$check || status=1; done; \
	$(MAKE) $(COMPACT_CHECK_FLAGS) CURRENT_DIR=$(COMPACT_SIGNOFF_OUT)/wce/ir check-current || status=1; \
	exit $$status

compact-equiv: compact-synth
	$(MAKE) $(COMPACT_RTL_FLAGS) EQUIV_NETLIST=$(COMPACT_PNR)/6_final.v EQUIV_NAME=compact-$(REV)-6_final equiv

# the two revisions' compact layouts have the same outline and pins
check-compact-pins:
	$(MAKE) check-pins PINS_REFERENCE=$(COMPACT_DIR)/pnr-base/6_final.def PINS_OTHER=$(COMPACT_DIR)/pnr-k5/6_final.def

# hand-off views of the derivative, from its final layout as it stands
.PHONY: compact-handoff compact-ir-pitch compact-power-groups compact-current-default
compact-handoff:
	$(MAKE) $(COMPACT_CHECK_FLAGS) FEED_POINTS=signoff/wce_compact.power.toml HANDOFF_WIDTH=$(word 1,$(COMPACT_DIE)) \
	  HANDOFF_HEIGHT=$(word 2,$(COMPACT_DIE)) \
	  HANDOFF_SIGNOFF=$(or $(HANDOFF_SIGNOFF),$(wildcard $(COMPACT_SIGNOFF_OUT)/wce/report.json)) -j $(HANDOFF_JOBS) handoff-views
	cat build/handoff-compact-$(REV)/handoff-summary.txt

# static IR drop of the derivative with the chip's straps at another pitch (um)
COMPACT_IR_PITCH_DIR = build/ir-pitch/compact-$(PITCH)-$(REV)
compact-ir-pitch:
	mkdir -p $(COMPACT_IR_PITCH_DIR)
	$(MAKE) feed-points FEED_PITCH=$(PITCH) FEED_INPUT=$(COMPACT_PNR)/6_final.odb \
	  FEED_POINTS=$(COMPACT_IR_PITCH_DIR)/feed_points.toml CHECK_DIR=$(COMPACT_IR_PITCH_DIR)
	sed 's#"signoff/wce_compact.power.toml"#"$(COMPACT_IR_PITCH_DIR)/feed_points.toml"#' signoff/wce_compact.toml \
	  > $(COMPACT_IR_PITCH_DIR)/wce_compact.toml
	grep -q '"$(COMPACT_IR_PITCH_DIR)/feed_points.toml"' $(COMPACT_IR_PITCH_DIR)/wce_compact.toml
	$(SIGNOFF) run $(COMPACT_IR_PITCH_DIR)/wce_compact.toml -D rev=$(REV) --only ir \
	  --out build/signoff/ir-compact-$(PITCH)-$(REV) -j $(THREADS)

# power of the derivative's sign-off workload by group
compact-power-groups:
	mkdir -p build/power-groups
	python3 flow/power_groups.py --netlist $(COMPACT_PNR)/6_final.v --power $(COMPACT_SIGNOFF_OUT)/wce/power/instances.tsv \
	  --design $(COMPACT_SRC)/designs/wce-$(REV).json --liberty $(POWER_LIBS) --out build/power-groups/compact-$(REV).tsv

# current density at the timer's default activity, on the derivative's hand-off parasitics
compact-current-default:
	mkdir -p build/current-default-compact-$(REV)
	HANDOFF_DIR=build/handoff-compact-$(REV) CURRENT_DEFAULT_DIR=build/current-default-compact-$(REV) \
	  CURRENT_DEFAULT_DEF=$(COMPACT_PNR)/6_final.def \
	  $(OPENROAD) -no_init -exit -threads 1 flow/current_default.tcl > build/current-default-compact-$(REV)/solve.log 2>&1 \
	  || { tail -n 20 build/current-default-compact-$(REV)/solve.log; exit 1; }
	grep 'at the default activity' build/current-default-compact-$(REV)/solve.log
	$(MAKE) check-current CURRENT_DIR=build/current-default-compact-$(REV) CURRENT_DEF=$(COMPACT_PNR)/6_final.def \
	  CURRENT_REPORT=build/current-default-compact-$(REV)/current.txt

# the README's picture of the derivative, base revision
.PHONY: compact-picture
compact-picture:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(COMPACT_DIR)/pnr-base/6_final.def $(VIEWER) flow/image.tcl \
	  > $(COMPACT_DIR)/pnr-base/logs/6_final_image.log 2>&1
	convert $(COMPACT_DIR)/pnr-base/6_final.png -resize 672x -strip -colors 96 doc/images/wce_layout_2.0.png

# current density on the workload at the fast corner, on the derivative's hand-off parasitics
COMPACT_CURRENT_DIR = build/current-$(CURRENT_CORNER)-compact-$(REV)
.PHONY: compact-current-fast
compact-current-fast:
	mkdir -p $(COMPACT_CURRENT_DIR)
	HANDOFF_DIR=build/handoff-compact-$(REV) CURRENT_OUT=$(COMPACT_CURRENT_DIR) CURRENT_CORNER=$(CURRENT_CORNER) \
	  CURRENT_DEF=$(COMPACT_PNR)/6_final.def CURRENT_SPEF=$(subst handoff-r12-b-,handoff-compact-,$(CURRENT_SPEF)) \
	  CURRENT_SIGNOFF=$(COMPACT_SIGNOFF_OUT)/wce \
	  $(OPENROAD) -no_init -exit -threads 1 flow/current_fast.tcl > $(COMPACT_CURRENT_DIR)/solve.log 2>&1 \
	  || { tail -n 20 $(COMPACT_CURRENT_DIR)/solve.log; exit 1; }
	grep -e 'activity of the workload' -e 'on the workload at' $(COMPACT_CURRENT_DIR)/solve.log
	$(MAKE) check-current CURRENT_DIR=$(COMPACT_CURRENT_DIR) CURRENT_DEF=$(COMPACT_PNR)/6_final.def \
	  CURRENT_REPORT=$(COMPACT_CURRENT_DIR)/current.txt

# the derivative's pins, from the base revision's final layout
.PHONY: compact-pin-order
compact-pin-order:
	$(MAKE) pin-order PNR_DIR=$(COMPACT_DIR)/pnr-base HANDOFF_DIR=build/handoff-compact-base \
	  PIN_DOC=doc/pins_compact.rst PIN_TITLE="Pins of the compact derivative"
