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
COMPACT_PNR_STAMPS = build/stamps/compact-$(if $(TRIAL),trial-$(TRIAL)-)$(REV)
COMPACT_FLOW_FLAGS = PNR_DIR=$(COMPACT_PNR) SYNTH_DIR=$(COMPACT_SYNTH_DIR) STAMP_DIR=$(COMPACT_PNR_STAMPS) \
  RTL_FILES="$(sort $(wildcard $(COMPACT_SRC)/rtl/*.sv))" \
  FLOORPLAN_SCRIPT=compact/floorplan.tcl PDN_SCRIPT=compact/pdn.tcl FLOORPLAN_SETTINGS="$(COMPACT_PNR)/settings.txt compact/compact.mk" \
  UTILIZATION=$(COMPACT_UTILIZATION) UTILIZATION_HELD=0 UTILIZATION_CEILING=$(COMPACT_UTILIZATION) \
  CHECK_HALO=$(COMPACT_HALO) CHECK_PIN_HALO=$(COMPACT_PIN_HALO) $(COMPACT_SETTINGS)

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
compact-global-route compact-route compact-finish compact-check-floorplan compact-check-place: compact-%: compact-synth compact-settings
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
