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

.PHONY: eco-source eco-synth eco-layout eco-equiv eco-handoff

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

eco-equiv: eco-synth
	$(MAKE) $(ECO_RTL_FLAGS) EQUIV_NETLIST=$(ECO_PNR_DIR)/6_final.v EQUIV_NAME=eco-$(REV)-6_final equiv

# the views are made from the ECO layout as it stands, so the inner make never starts the flow
eco-handoff:
	$(MAKE) $(ECO_CHECK_FLAGS) -j $(HANDOFF_JOBS) handoff-views
	cat build/handoff-eco-$(REV)/handoff-summary.txt
