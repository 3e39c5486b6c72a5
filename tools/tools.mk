# the including file keeps its own default goal
tools_default_goal := $(.DEFAULT_GOAL)

# tool commands
SYNTH ?= gatesyn
PNR ?= laypnr -no_init -exit
SIM ?= poppy
EQUIV ?= eqcheck
# maps a small cone onto a given set of cells, for metal-only ECOs on spare cells
SPARE_MAP ?= $(SYNTH) tools/spare_map.tcl
# the tree builder's aim for the slew at register clock pins, an option of laypnr's own, which
# release 2.1 gives its tree
TREE_SLEW_OPTIONS ?= -max_sink_slew 0.15

# synthesis
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
# the second revision is built with the 5x5 mode
RTL_OPTIONS ?= $(if $(filter k5,$(REV)),-DWCE_REV_K5)
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/wce_func.sdc

synth: $(SYNTH_DIR)/wce.v

$(eval $(call content_stamp,synth,tools/synth.tcl tools/gate_test_enable.py tools/counts.tcl $(RTL_FILES) \
  $(SYNTH_SDC) $(dir $(SYNTH_SDC))wce_common.sdc))
$(SYNTH_DIR)/wce.v: $(call stamp,synth)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl wce $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) $(RTL_OPTIONS) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "Warning|FLOW-04|SEQ-011|PROOF-001" $(SYNTH_DIR)/synth.log || true
	python3 tools/gate_test_enable.py $(SYNTH_DIR)/wce.mapped.v $@.tmp
	$(SYNTH) tools/counts.tcl $@.tmp $(SYNTH_DIR)/units.tsv $(SYNTH_DIR)/counts.txt > $(SYNTH_DIR)/counts.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/counts.log; exit 1)
	cat $(SYNTH_DIR)/counts.txt
	mv $@.tmp $@

# equivalence of a netlist with the RTL, the synthesized one unless EQUIV_NETLIST names another
EQUIV_NETLIST ?= $(SYNTH_DIR)/wce.v
EQUIV_NAME ?= $(REV)-$(notdir $(basename $(EQUIV_NETLIST)))

equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/wce.v
	SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" RTL_FILES="$(RTL_FILES)" RTL_OPTIONS="$(RTL_OPTIONS)" \
	  EQUIV_HINTS=$(SYNTH_DIR)/hints tools/eqcheck.sh $(EQUIV_NETLIST) $(EQUIV_NAME)

.PHONY: synth equiv

.DEFAULT_GOAL := $(tools_default_goal)
