# release 1.1, a functional ECO of release 1.0
# The RTL and bench change is a patch, applied to a copy of the RTL, bench and design files. The
# copy is synthesized, and the ECO brings the new netlist's changed cones into the routed release
# 1.0 database of the same revision.
ECO_PATCH = eco/release-1.1.patch
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src-$(REV)
ECO_SYNTH_DIR = $(ECO_DIR)/synth-$(REV)
ECO_PNR_DIR = $(ECO_DIR)/pnr-$(REV)
ECO_STAMPS = build/stamps/eco-$(REV)
ECO_SIGNOFF_OUT = build/signoff/eco-$(REV)
ECO_SIGNOFF_FLAGS := -D rev=$(REV)
ECO_CHECK_FLAGS = PNR_DIR=$(ECO_PNR_DIR) CHECK_DIR=build/checks-final-eco-$(REV) GATE_CHECK_DIR=build/checks-eco-$(REV) \
  STAMP_DIR=$(ECO_STAMPS) HANDOFF_DIR=build/handoff-eco-$(REV)
ECO_RTL_FLAGS = SYNTH_DIR=$(ECO_SYNTH_DIR) STAMP_DIR=$(ECO_STAMPS) RTL_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))"

.PHONY: eco-source eco-synth eco-netlist eco-layout eco-picture eco-equiv eco-handoff

# patched copy, its design files naming the copy's sources
eco-source: $(ECO_SRC)/patched

$(eval $(call content_stamp,eco-source,$(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv) designs/wce-$(REV).json))
$(ECO_SRC)/patched: $(call stamp,eco-source)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb designs $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	sed -i -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' $(ECO_SRC)/designs/*.json
	touch $@

eco-synth: eco-source
	$(MAKE) $(ECO_RTL_FLAGS) synth

# the ECO on the routed release 1.0 database
# The release is brought up to date first. Its files are read through content stamps, so that a
# release rebuilt to the same content does not redo the ECO.
eco-netlist: finish eco-synth
	$(MAKE) $(ECO_PNR_DIR)/eco_edits.tcl

eco-layout: finish eco-synth
	$(MAKE) $(ECO_PNR_DIR)/6_final.gds

$(eval $(call content_stamp,eco-netlist,eco/netlist_eco.py $(SYNTH_DIR)/wce.v $(ECO_SYNTH_DIR)/wce.v $(PNR_DIR)/6_final.v))
$(ECO_PNR_DIR)/eco_edits.tcl: $(call stamp,eco-netlist)
	mkdir -p $(ECO_PNR_DIR)/reports
	python3 eco/netlist_eco.py $(SYNTH_DIR)/wce.v $(ECO_SYNTH_DIR)/wce.v $(PNR_DIR)/6_final.v \
	  --edits $@ --report $(ECO_PNR_DIR)/reports/eco_netlist.rpt

$(eval $(call content_stamp,eco-layout,eco/eco_layout.tcl $(SETUP) flow/extract.tcl $(PNR_DIR)/6_final.odb))
$(ECO_PNR_DIR)/6_final.odb: $(ECO_PNR_DIR)/eco_edits.tcl $(call stamp,eco-layout)
	mkdir -p $(ECO_PNR_DIR)/logs
	PNR_DIR=$(ECO_PNR_DIR) ECO_DB=$(PNR_DIR)/6_final.odb ECO_EDITS=$(ECO_PNR_DIR)/eco_edits.tcl \
	  $(PNR) eco/eco_layout.tcl > $(ECO_PNR_DIR)/logs/6_eco.log 2>&1 || { tail -n 30 $(ECO_PNR_DIR)/logs/6_eco.log; exit 1; }
	cat $(ECO_PNR_DIR)/reports/6_eco_summary.txt

$(ECO_PNR_DIR)/6_final.gds: $(ECO_PNR_DIR)/6_final.odb $(call stamp,gds)
	$(KLAYOUT) -zz -rd in_def=$(ECO_PNR_DIR)/6_final.def -rd out_gds=$@ -r flow/stream_gds.py > $(ECO_PNR_DIR)/logs/6_gds.log 2>&1

# the picture of the base revision's release 1.1 layout
eco-picture:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_PNR_DIR)/6_final.def $(VIEWER) flow/image.tcl > $(ECO_PNR_DIR)/logs/6_final_image.log 2>&1
	convert $(ECO_PNR_DIR)/6_final.png -resize 720x -strip -colors 96 doc/images/wce_layout_1.1.png

eco-equiv: eco-synth
	$(MAKE) $(ECO_RTL_FLAGS) EQUIV_NETLIST=$(ECO_PNR_DIR)/6_final.v EQUIV_NAME=eco-$(REV)-6_final equiv

# the views are made from the ECO layout as it stands, so the inner make never starts the flow
eco-handoff:
	$(MAKE) $(ECO_CHECK_FLAGS) HANDOFF_SIGNOFF=$(or $(HANDOFF_SIGNOFF),$(wildcard $(ECO_SIGNOFF_OUT)/wce/report.json)) \
	  -j $(HANDOFF_JOBS) handoff-views
	cat build/handoff-eco-$(REV)/handoff-summary.txt
