# release 1.2, two ECO steps on the routed release 1.1 database of each revision
# Step A adds the spare cells, decap and the metal release field in new base layers. Step B then
# fixes F1 in metal alone, from the spares of step A. eco/release-1.2.1.patch and then
# eco/release-1.2.2.patch add bench cases to step B's copy and must touch tb/ alone, since synthesis
# reads that copy.
R12_DIR = build/r12
R12_PATCHES_A = $(ECO_PATCH) eco/release-1.2a.patch
R12_PATCHES_B = $(R12_PATCHES_A) eco/release-1.2b.patch eco/release-1.2.1.patch eco/release-1.2.2.patch
R12_SRC = $(R12_DIR)/src-$(STEP)-$(REV)
R12_SYNTH_DIR = $(R12_DIR)/synth-$(STEP)-$(REV)
R12_PNR_DIR = $(R12_DIR)/pnr-$(STEP)-$(REV)
R12_STAMPS = build/stamps/r12-$(STEP)-$(REV)
R12_SIGNOFF_OUT = build/signoff/r12-$(STEP)-$(REV)
R12_RTL_FLAGS = SYNTH_DIR=$(R12_SYNTH_DIR) STAMP_DIR=$(R12_STAMPS) RTL_FILES="$(sort $(wildcard $(R12_SRC)/rtl/*.sv))"
r12_check_flags = PNR_DIR=$(R12_DIR)/pnr-$(1)-$(REV) CHECK_DIR=build/checks-final-r12-$(1)-$(REV) \
  GATE_CHECK_DIR=build/checks-r12-$(1)-$(REV) STAMP_DIR=build/stamps/r12-$(1)-$(REV) HANDOFF_DIR=build/handoff-r12-$(1)-$(REV)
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

# step B's edits, from step A's spare cells alone
# The edit script holds connections only, and ends with the nets whose pins it changes
# (::metal_nets), which the layout step reroutes.
.PHONY: r12-metal r12-metal-equiv
R12_B_SYNTH = $(R12_DIR)/synth-b-$(REV)
R12_METAL = $(R12_DIR)/metal-$(REV)
R12_B_RTL_FLAGS = SYNTH_DIR=$(R12_B_SYNTH) STAMP_DIR=build/stamps/r12-b-$(REV) \
  RTL_FILES="$(sort $(wildcard $(R12_DIR)/src-b-$(REV)/rtl/*.sv))"

r12-metal:
	$(MAKE) STEP=b r12-synth
	$(MAKE) $(R12_METAL)/metal_edits.tcl

$(eval $(call content_stamp,r12-metal,eco/metal_eco.py eco/netlist_eco.py tools/spare_map.tcl $(R12_A_SYNTH)/wce.v \
  $(R12_B_SYNTH)/wce.v $(R12_A_PNR)/6_final.v $(R12_A_PNR)/6_final.def))
$(R12_METAL)/metal_edits.tcl: $(call stamp,r12-metal)
	mkdir -p $(R12_METAL)
	python3 eco/metal_eco.py $(R12_A_SYNTH)/wce.v $(R12_B_SYNTH)/wce.v $(R12_A_PNR)/6_final.v \
	  --def $(R12_A_PNR)/6_final.def --keep $(KEPT_CELLS) --map "$(SPARE_MAP)" --work $(R12_METAL)/cone \
	  --edits $@ --report $(R12_METAL)/metal_eco.rpt

# the edits on a copy of step A's database in memory, written out and proved against step B's RTL
r12-metal-equiv: $(R12_METAL)/metal_edits.tcl
	METAL_DB=$(R12_A_PNR)/6_final.odb METAL_EDITS=$(R12_METAL)/metal_edits.tcl METAL_NETLIST=$(R12_METAL)/metal.v \
	  $(PNR) eco/metal_apply.tcl > $(R12_METAL)/apply.log 2>&1 || { tail -n 20 $(R12_METAL)/apply.log; exit 1; }
	$(MAKE) $(R12_B_RTL_FLAGS) EQUIV_NETLIST=$(R12_METAL)/metal.v EQUIV_NAME=r12-metal-$(REV) equiv

# step B on the routed database of step A
# The edit script comes from the netlist side of step B and names every net it touches in
# ::metal_nets. Only those nets are routed again, and the step fails on any other change to cells,
# fill or wiring.
.PHONY: r12-layout-b
R12_B_PNR = $(R12_DIR)/pnr-b-$(REV)
R12_B_EDITS = $(R12_METAL)/metal_edits.tcl

r12-layout-b: r12-layout-a
	$(MAKE) r12-metal
	$(MAKE) STEP=b $(R12_B_PNR)/6_final.gds

$(eval $(call content_stamp,r12-layout-b,eco/metal_layout.tcl eco/def_changes.py $(SETUP) flow/extract.tcl \
  $(R12_A_PNR)/6_final.odb $(R12_A_PNR)/6_final.def))
$(R12_B_PNR)/6_final.odb: $(R12_B_EDITS) $(call stamp,r12-layout-b)
	mkdir -p $(R12_B_PNR)/logs
	PNR_DIR=$(R12_B_PNR) ECO_DB=$(R12_A_PNR)/6_final.odb ECO_EDITS=$(R12_B_EDITS) \
	  $(PNR) eco/metal_layout.tcl > $(R12_B_PNR)/logs/6_metal.log 2>&1 || { tail -n 30 $(R12_B_PNR)/logs/6_metal.log; exit 1; }
	cat $(R12_B_PNR)/reports/6_metal_summary.txt

$(R12_B_PNR)/6_final.gds: $(R12_B_PNR)/6_final.odb $(call stamp,gds)
	$(KLAYOUT) -zz -rd in_def=$(R12_B_PNR)/6_final.def -rd out_gds=$@ -r flow/stream_gds.py > $(R12_B_PNR)/logs/6_gds.log 2>&1

# the [frozen] exceptions of step A: the dead gates of the ID read path, and the spare flops and
# their own leaf buffers, which join the clock tree
.PHONY: r12-frozen-a
r12-frozen-a:
	python3 eco/frozen_except.py $(R12_A_PNR)/reports/eco_netlist.rpt $(REV) signoff/wce_r12a_frozen_$(REV).toml \
	  --start build/eco/pnr-$(REV)/6_final.def --added 'spare_*_flop0' 'spare_*_leaf0' \
	  --reason "The ECO removes the REMOVED gates of the ID read path that drive nothing once the read data registers take the release field, and adds a spare flip-flop in each spare group, clocked on a leaf with room or on a leaf buffer of its own where every leaf near the group is full."

# sign-off of step A, whose verdicts stand in its run record
R12_SIGNOFF_FLAGS := -D rev=$(REV)
R12_A_SIGNOFF_OUT = build/signoff/r12-a-$(REV)
R12_B_SIGNOFF_OUT = build/signoff/r12-b-$(REV)
.PHONY: signoff-r12a signoff-r12a-rev check-r12-pins

signoff-r12a:
	status=0; \
	$(MAKE) -k $(addprefix signoff-r12a-rev-,$(REVS)) || status=1; \
	exit $$status

signoff-r12a-rev-%:
	$(MAKE) REV=$* signoff-r12a-rev

signoff-r12a-rev: r12-layout-a
	status=0; \
	$(SIGNOFF) run signoff/wce_r12a.toml $(R12_SIGNOFF_FLAGS) --out $(R12_A_SIGNOFF_OUT)/wce -j $(THREADS) || status=1; \
	$(MAKE) STEP=a r12-equiv || status=1; \
	for check in check-scan check-reset check-final; do $(MAKE) STEP=a $(call r12_check_flags,a) $$check || status=1; done; \
	exit $$status

# outline and pins of the two release 1.2 layouts, and of each with its 1.1 and 1.0 layouts
check-r12-pins:
	status=0; \
	$(MAKE) check-pins PINS_REFERENCE=build/r12/pnr-b-base/6_final.def PINS_OTHER=build/r12/pnr-b-k5/6_final.def || status=1; \
	for rev in $(REVS); do \
	  for other in build/eco/pnr-$$rev build/pnr-$$rev; do \
	    $(MAKE) check-pins PINS_REFERENCE=$$other/6_final.def PINS_OTHER=build/r12/pnr-b-$$rev/6_final.def || status=1; \
	  done; \
	done; \
	exit $$status

# hand-off views of release 1.2, from step B's layout as it stands
.PHONY: r12-handoff r12-picture
r12-handoff:
	$(MAKE) STEP=b $(call r12_check_flags,b) \
	  HANDOFF_SIGNOFF=$(or $(HANDOFF_SIGNOFF),$(wildcard $(R12_B_SIGNOFF_OUT)/wce/report.json)) -j $(HANDOFF_JOBS) handoff-views
	cat build/handoff-r12-b-$(REV)/handoff-summary.txt

# the README's picture, of the base revision's release 1.2 layout
r12-picture:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(R12_DIR)/pnr-b-$(REV)/6_final.def $(VIEWER) flow/image.tcl > $(R12_DIR)/pnr-b-$(REV)/logs/6_final_image.log 2>&1
	convert $(R12_DIR)/pnr-b-$(REV)/6_final.png -resize 720x -strip -colors 96 doc/images/wce_layout.png
