# hand-off views of the routed block, with reports beside them
HANDOFF_DIR = build/handoff-$(REV)
HANDOFF_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift
# sessions side by side, at most 8
HANDOFF_JOBS ?= $(shell echo $$(( $(THREADS) < 8 ? $(THREADS) : 8 )))
FEED_POINTS ?= signoff/wce.power.toml

# Liberty of the standard cells: platform, the copy that sign-off reads, or kit, which releases 1.0
# and 1.1 were built with
HANDOFF_LIBERTY ?= platform
ifeq ($(filter platform kit,$(HANDOFF_LIBERTY)),)
$(error HANDOFF_LIBERTY is $(HANDOFF_LIBERTY), and must be platform or kit)
endif
HANDOFF_CELL_LIBERTY = $(if $(filter kit,$(HANDOFF_LIBERTY)),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib,$(FLOW_HOME)/platforms/ihp-sg13g2/lib)
export HANDOFF_DIR HANDOFF_CORNERS FEED_POINTS HANDOFF_LIBERTY

# outline that the abstract must carry
HANDOFF_WIDTH ?= 1806
HANDOFF_HEIGHT ?= 1204

# report.json of a sign-off run on the same layout, for the summary's comparison
HANDOFF_SIGNOFF ?=

HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wce_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/wce_$(mode).sdc)
HANDOFF_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wce_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_DIR)/wce.gds $(HANDOFF_DIR)/wce.v $(HANDOFF_DIR)/wce.lef $(HANDOFF_LIB) $(HANDOFF_SPEF) $(HANDOFF_SDC)
HANDOFF_CASES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)-$(corner)))
HANDOFF_REPORTS := $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/reports/timing-$(case).rpt $(HANDOFF_DIR)/reports/ir-$(case).rpt)

HANDOFF_RUN = mkdir -p $(HANDOFF_DIR)/logs && $(3) $(PNR) $(1) > $(HANDOFF_DIR)/logs/$(2).log 2>&1 \
  || { tail -n 30 $(HANDOFF_DIR)/logs/$(2).log; exit 1; }
# mode and corner of a stem such as func-slow_1p08V_125C
case_of = MODE=$(firstword $(subst -, ,$(1))) CORNER=$(lastword $(subst -, ,$(1)))

# The views depend on the routed layout's content and not on its rule, so that the inner make
# never starts the flow. The outer make has brought the layout up to date, or was told by -o to
# leave it, which it does not pass on.
$(eval $(call content_stamp,handoff-layout,$(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.v $(PNR_DIR)/6_final.gds))
$(eval $(call content_stamp,handoff-scripts,flow/handoff.tcl flow/handoff_*.tcl flow/extract.tcl $(SDC_FILES)))
# a change to the summary redoes the summary alone
$(eval $(call content_stamp,handoff-summary,flow/handoff_summary.py))
HANDOFF_INPUTS := $(call stamp,handoff-layout) $(call stamp,handoff-scripts)
$(eval $(call content_stamp,handoff-liberty,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CELL_LIBERTY)/sg13g2_stdcell_$(corner).lib)))

.PHONY: handoff handoff-views pin-order

handoff: $(PNR_DIR)/6_final.gds
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	cat $(HANDOFF_DIR)/handoff-summary.txt

handoff-views: $(HANDOFF_DIR)/handoff-summary.txt

# layout and netlist
$(HANDOFF_DIR)/wce.gds: $(call stamp,handoff-layout)
	mkdir -p $(@D)
	cp $(PNR_DIR)/6_final.gds $@

$(HANDOFF_DIR)/wce.v: $(call stamp,handoff-layout)
	mkdir -p $(@D)
	cp $(PNR_DIR)/6_final.v $@

# abstract, which must carry the outline, supply pins on TopMetal1, obstructions on Metal1 to Metal5
# and nothing on TopMetal2
$(HANDOFF_DIR)/wce.lef: $(HANDOFF_INPUTS)
	$(call HANDOFF_RUN,flow/handoff_lef.tcl,lef,CORNER= MODE=)
	grep -q '^  SIZE $(HANDOFF_WIDTH) BY $(HANDOFF_HEIGHT) ;' $@ || { echo "$@: outline is not $(HANDOFF_WIDTH) x $(HANDOFF_HEIGHT) um"; exit 1; }
	for net in VDD VSS; do \
	  sed -n "/^  PIN $$net\$$/,/^  END $$net\$$/p" $@ | grep 'LAYER TopMetal1 ;' > /dev/null || { echo "$@: no TopMetal1 pin of $$net"; exit 1; }; \
	done
	for layer in Metal1 Metal2 Metal3 Metal4 Metal5; do \
	  sed -n '/^  OBS$$/,/^  END$$/p' $@ | grep "LAYER $$layer ;" > /dev/null || { echo "$@: no obstruction on $$layer"; exit 1; }; \
	done
	if grep -q TopMetal2 $@; then echo "$@: shapes on TopMetal2"; exit 1; fi

# parasitics, one extraction for every corner
$(HANDOFF_SPEF) &: $(HANDOFF_INPUTS)
	$(call HANDOFF_RUN,flow/handoff_spef.tcl,spef,CORNER= MODE=)

# mean clock arrival and the project constraints' slack, for each mode and corner
$(HANDOFF_DIR)/work/arrival-%.tcl: $(HANDOFF_SPEF) $(HANDOFF_INPUTS) $(call stamp,handoff-liberty)
	$(call HANDOFF_RUN,flow/handoff_sdc.tcl,arrival-$*,$(call case_of,$*))

# constraints that stand alone, one file per mode
$(HANDOFF_DIR)/wce_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/work/arrival-%-$(corner).tcl)
	$(call HANDOFF_RUN,flow/handoff_sdc.tcl,sdc-$*,CORNER= MODE=$*)
	if grep -E 'at_mean_arrival|/opt/signoff|^ *source ' $@; then echo "$@ does not stand alone"; exit 1; fi

$(HANDOFF_DIR)/wce_%.lib: $(HANDOFF_DIR)/wce_func.sdc $(HANDOFF_SPEF) $(call stamp,handoff-liberty)
	$(call HANDOFF_RUN,flow/handoff_lib.tcl,lib-$*,CORNER=$* MODE=)

# reports, each mode and corner in a session of its own
$(HANDOFF_DIR)/reports/timing-%.rpt: $(HANDOFF_SDC) $(HANDOFF_SPEF) $(HANDOFF_DIR)/wce.v $(call stamp,handoff-liberty)
	$(call HANDOFF_RUN,flow/handoff_timing.tcl,timing-$*,$(call case_of,$*))

$(HANDOFF_DIR)/reports/ir-%.rpt: $(HANDOFF_SDC) $(HANDOFF_SPEF) $(FEED_POINTS) $(call stamp,handoff-liberty)
	$(call HANDOFF_RUN,flow/handoff_ir.tcl,ir-$*,$(call case_of,$*))

$(HANDOFF_DIR)/handoff-summary.txt: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS) $(HANDOFF_SIGNOFF) $(call stamp,handoff-summary)
	python3 flow/handoff_summary.py $(HANDOFF_DIR) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	  --layout "$(PNR_DIR)/6_final.odb of revision $(REV)" --liberty $(HANDOFF_CELL_LIBERTY) \
	  $(if $(HANDOFF_SIGNOFF),--signoff $(HANDOFF_SIGNOFF))

# the pin order document, from the present layout
PIN_LAYOUT = $(PNR_DIR)/6_final.odb
PIN_DOC ?= doc/pins.rst
PIN_TITLE ?=
export PIN_LAYOUT PIN_DOC PIN_TITLE

pin-order:
	$(call HANDOFF_RUN,flow/pin_order.tcl,pin_order)
	grep '^pins:' $(HANDOFF_DIR)/logs/pin_order.log
