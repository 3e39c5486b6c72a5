# release 1.2, two ECO steps on the routed release 1.1 database of each revision
# Step A adds the spare cells, decap and the metal release field in new base layers. Step B then
# fixes F1 in metal alone, from the spares of step A.
R12_DIR = build/r12
R12_PATCHES_A = $(ECO_PATCH) eco/release-1.2a.patch
R12_PATCHES_B = $(R12_PATCHES_A) eco/release-1.2b.patch
R12_SRC = $(R12_DIR)/src-$(STEP)-$(REV)
R12_SYNTH_DIR = $(R12_DIR)/synth-$(STEP)-$(REV)
R12_PNR_DIR = $(R12_DIR)/pnr-$(STEP)-$(REV)
R12_STAMPS = build/stamps/r12-$(STEP)-$(REV)
R12_SIGNOFF_OUT = build/signoff/r12-$(STEP)-$(REV)
R12_RTL_FLAGS = SYNTH_DIR=$(R12_SYNTH_DIR) STAMP_DIR=$(R12_STAMPS) RTL_FILES="$(sort $(wildcard $(R12_SRC)/rtl/*.sv))"
R12_CHECK_FLAGS = PNR_DIR=$(R12_PNR_DIR) CHECK_DIR=build/checks-final-r12-$(STEP)-$(REV) \
  GATE_CHECK_DIR=build/checks-r12-$(STEP)-$(REV) STAMP_DIR=$(R12_STAMPS) HANDOFF_DIR=build/handoff-r12-$(STEP)-$(REV)
STEP ?= a
R12_PATCHES = $(if $(filter b,$(STEP)),$(R12_PATCHES_B),$(R12_PATCHES_A))

.PHONY: r12-source r12-synth r12-equiv

# patched copy of each step
r12-source: $(R12_SRC)/patched

$(eval $(call content_stamp,r12-source-$(STEP),$(R12_PATCHES) $(wildcard rtl/*.sv tb/*.sv) designs/wce-$(REV).json))
$(R12_SRC)/patched: $(call stamp,r12-source-$(STEP))
	rm -rf $(R12_SRC)
	mkdir -p $(R12_SRC)
	cp -r rtl tb designs $(R12_SRC)/
	for patch in $(R12_PATCHES); do patch -d $(R12_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -e 's#"rtl/#"$(R12_SRC)/rtl/#' -e 's#"tb/#"$(R12_SRC)/tb/#' $(R12_SRC)/designs/*.json
	touch $@

r12-synth: r12-source
	$(MAKE) $(R12_RTL_FLAGS) synth

r12-equiv: r12-synth
	$(MAKE) $(R12_RTL_FLAGS) EQUIV_NETLIST=$(R12_PNR_DIR)/6_final.v EQUIV_NAME=r12-$(STEP)-$(REV)-6_final equiv

# step A on the routed release 1.1 database
# The release field's tie cells are taken by name, so that the unloaded cell of each pair is made
# too. The spare plan is drawn on the start layout.
.PHONY: r12-layout-a
R12_A_PNR = $(R12_DIR)/pnr-a-$(REV)
R12_A_SYNTH = $(R12_DIR)/synth-a-$(REV)
KEPT_CELLS = 'u_regs.u_metal_release.*'

r12-layout-a: eco-layout
	$(MAKE) STEP=a r12-synth
	$(MAKE) STEP=a $(R12_A_PNR)/6_final.gds

$(eval $(call content_stamp,r12-netlist-a,eco/netlist_eco.py eco/spare_plan.py $(ECO_SYNTH_DIR)/wce.v $(R12_A_SYNTH)/wce.v $(ECO_PNR_DIR)/6_final.v $(ECO_PNR_DIR)/6_final.def))
$(R12_A_PNR)/eco_edits.tcl: $(call stamp,r12-netlist-a)
	mkdir -p $(R12_A_PNR)/reports
	python3 eco/netlist_eco.py $(ECO_SYNTH_DIR)/wce.v $(R12_A_SYNTH)/wce.v $(ECO_PNR_DIR)/6_final.v --keep $(KEPT_CELLS) \
	  --edits $@ --report $(R12_A_PNR)/reports/eco_netlist.rpt
	python3 eco/spare_plan.py $(ECO_PNR_DIR)/6_final.def $(R12_A_SYNTH)/wce.v \
	  --plan $(R12_A_PNR)/spare_plan.tcl --report $(R12_A_PNR)/reports/spare_plan.rpt

$(eval $(call content_stamp,r12-layout-a,eco/eco_layout.tcl eco/base_layers.tcl eco/decap.tcl $(SETUP) flow/extract.tcl $(ECO_PNR_DIR)/6_final.odb))
$(R12_A_PNR)/6_final.odb: $(R12_A_PNR)/eco_edits.tcl $(call stamp,r12-layout-a)
	mkdir -p $(R12_A_PNR)/logs
	PNR_DIR=$(R12_A_PNR) ECO_DB=$(ECO_PNR_DIR)/6_final.odb ECO_EDITS=$(R12_A_PNR)/eco_edits.tcl ECO_HOOKS=eco/base_layers.tcl \
	  SPARE_PLAN=$(R12_A_PNR)/spare_plan.tcl DECAP_SCRIPT=eco/decap.tcl \
	  $(PNR) eco/eco_layout.tcl > $(R12_A_PNR)/logs/6_eco.log 2>&1 || { tail -n 30 $(R12_A_PNR)/logs/6_eco.log; exit 1; }
	cat $(R12_A_PNR)/reports/6_eco_summary.txt

$(R12_A_PNR)/6_final.gds: $(R12_A_PNR)/6_final.odb $(call stamp,gds)
	$(KLAYOUT) -zz -rd in_def=$(R12_A_PNR)/6_final.def -rd out_gds=$@ -r flow/stream_gds.py > $(R12_A_PNR)/logs/6_gds.log 2>&1
