# revision and its folders
# base is the current program's revision, k5 adds the 5x5 kernel mode. The folders are set with =,
# not ?=, so that a make for one revision started from another's never takes its exported folders.
REV ?= base
SYNTH_DIR = build/synth-$(REV)
PNR_DIR = build/pnr-$(REV)

# content stamps
# A stamp is rewritten only when the content of its inputs changes, so a checkout laid anew over a
# kept build folder redoes no stage whose inputs are the same.
STAMP_DIR = build/stamps/$(REV)
stamp = $(STAMP_DIR)/$(1).sha

define content_stamp
$(call stamp,$(1)): FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PNR ?= openroad -no_init -exit
VIEWER ?= openroad -no_init -exit
KLAYOUT ?= klayout
THREADS ?= 7

NETLIST = $(SYNTH_DIR)/wce.v
SDC ?= constraints/wce_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
LOG_DIR := $(PNR_DIR)/logs

# utilization planned for the outline, with scan flops and before repair and the tree
# Taps, repair and the clock tree add 7 to 10 points to it, so the ceiling of 58 % keeps the
# routed density under about 68 %.
UTILIZATION_CEILING ?= 58
ifeq ($(REV),k5)
UTILIZATION = 55
UTILIZATION_HELD = 0
else
UTILIZATION = 51
UTILIZATION_HELD = 1
endif

export PNR_DIR NETLIST SDC THREADS UTILIZATION UTILIZATION_CEILING UTILIZATION_HELD

SETUP := flow/setup.tcl
RUN = mkdir -p $(LOG_DIR) && $(3) $(PNR) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -n 30 $(LOG_DIR)/$(2).log; exit 1; }

.PHONY: floorplan pdn global-place place cts global-route route eco finish images ci-flow check-floorplan check-place clean-pnr

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
global-place: $(PNR_DIR)/3_2_global.odb
place: $(PNR_DIR)/3_3_place.odb
cts: $(PNR_DIR)/4_cts.odb
global-route: $(PNR_DIR)/5_1_global_route.odb
route: $(PNR_DIR)/5_2_route.odb
eco: $(PNR_DIR)/5_3_eco.odb
finish: $(PNR_DIR)/6_final.gds

# stages, each saving a database and a DEF
# A derivative in another outline brings its own floorplan and grid, and the settings file that
# holds its outline.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
PDN_SCRIPT ?= flow/pdn.tcl
FLOORPLAN_SETTINGS ?=
$(eval $(call content_stamp,floorplan,$(SETUP) $(FLOORPLAN_SCRIPT) $(FLOORPLAN_SETTINGS) flow/scan.tcl flow/pins_south.txt flow/pins_west.txt $(SDC_FILES)))
$(PNR_DIR)/1_floorplan.odb: $(NETLIST) $(call stamp,floorplan)
	$(call RUN,$(FLOORPLAN_SCRIPT),1_floorplan)

$(eval $(call content_stamp,pdn,$(SETUP) $(PDN_SCRIPT)))
$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_floorplan.odb $(call stamp,pdn)
	$(call RUN,$(PDN_SCRIPT),2_pdn)

# hooks of a derivative
# A stage sources its hook, when one is named, and the stage's stamp reads the hook and the files
# that the hook reads in turn.
PLACE_HOOK ?=
CTS_HOOK ?=
ROUTE_HOOK ?=
ECO_HOOK ?=
FINISH_HOOK ?=
PLACE_HOOK_FILES ?=
CTS_HOOK_FILES ?=
ROUTE_HOOK_FILES ?=
ECO_HOOK_FILES ?=
FINISH_HOOK_FILES ?=
$(eval $(call content_stamp,place,$(SETUP) flow/place.tcl flow/scan.tcl $(PLACE_HOOK) $(PLACE_HOOK_FILES)))
$(PNR_DIR)/3_2_global.odb: $(PNR_DIR)/2_pdn.odb $(call stamp,place)
	$(call RUN,flow/place.tcl,3_2_global,PLACE_STEP=global)

$(PNR_DIR)/3_3_place.odb: $(PNR_DIR)/3_2_global.odb $(call stamp,place)
	$(call RUN,flow/place.tcl,3_3_place,PLACE_STEP=detail)

$(eval $(call content_stamp,cts,$(SETUP) flow/cts.tcl $(CTS_HOOK) $(CTS_HOOK_FILES)))
$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/3_3_place.odb $(call stamp,cts)
	$(call RUN,flow/cts.tcl,4_cts)

$(eval $(call content_stamp,route,$(SETUP) flow/route.tcl $(ROUTE_HOOK) $(ROUTE_HOOK_FILES)))
$(PNR_DIR)/5_1_global_route.odb: $(PNR_DIR)/4_cts.odb $(call stamp,route)
	$(call RUN,flow/route.tcl,5_1_global_route,ROUTE_STEP=global)

$(PNR_DIR)/5_2_route.odb: $(PNR_DIR)/5_1_global_route.odb $(call stamp,route)
	$(call RUN,flow/route.tcl,5_2_route,ROUTE_STEP=detail)

# A layout that sets ECO_FINAL_REPAIR=1 ends the stage with a session of its own that repairs and
# times the routed block with the hand-off views' Liberty and extraction (flow/eco_final.tcl). It is
# off by default, and then the stage and its stamp are those of releases 1.0 to 2.1.
# With ECO_SLEW_CHECK=1 as well, OpenSTA names the drivers of the pins over their slew limit before
# it, which the final stage sizes up (flow/slew_drivers.tcl).
ECO_FINAL_REPAIR ?=
ECO_FINAL = $(filter 1,$(ECO_FINAL_REPAIR))
ECO_SLEW_CHECK ?=
ECO_SLEW = $(and $(ECO_FINAL),$(filter 1,$(ECO_SLEW_CHECK)))
# With ECO_CLOCK_TRANSITION set (ns), a last session sizes up the drivers of clock tree pins above it
# on the router's extraction and routes their nets again (flow/eco_clock_transition.tcl).
ECO_CLOCK_TRANSITION ?=
export ECO_CLOCK_TRANSITION
$(eval $(call content_stamp,eco,$(SETUP) flow/eco.tcl $(ECO_HOOK) $(ECO_HOOK_FILES) \
  $(if $(ECO_FINAL),flow/eco_final.tcl flow/extract.tcl) $(if $(ECO_SLEW),flow/slew_drivers.tcl) \
  $(if $(ECO_CLOCK_TRANSITION),flow/eco_clock_transition.tcl $(if $(ECO_FINAL),,flow/extract.tcl))))
$(PNR_DIR)/5_3_eco.odb: $(PNR_DIR)/5_2_route.odb $(call stamp,eco)
	$(call RUN,flow/eco.tcl,5_3_eco)
	$(if $(ECO_SLEW),mkdir -p $(LOG_DIR) && $(OPENROAD) -no_init -exit flow/slew_drivers.tcl > $(LOG_DIR)/5_3_slew.log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/5_3_slew.log; exit 1; })
	$(if $(ECO_FINAL),$(call RUN,flow/eco_final.tcl,5_3_eco_final,$(if $(ECO_SLEW),ECO_FINAL_SLEW_DRIVERS=$(PNR_DIR)/reports/5_3_slew_drivers.txt)))
	$(if $(ECO_CLOCK_TRANSITION),$(call RUN,flow/eco_clock_transition.tcl,5_3_eco_clock_transition))

$(eval $(call content_stamp,finish,$(SETUP) flow/finish.tcl $(FINISH_HOOK) $(FINISH_HOOK_FILES)))
$(PNR_DIR)/6_final.odb: $(PNR_DIR)/5_3_eco.odb $(call stamp,finish)
	$(call RUN,flow/finish.tcl,6_final)

$(eval $(call content_stamp,gds,flow/stream_gds.py))
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb $(call stamp,gds)
	$(KLAYOUT) -zz -rd in_def=$(PNR_DIR)/6_final.def -rd out_gds=$@ -r flow/stream_gds.py > $(LOG_DIR)/6_gds.log 2>&1

# pictures from the DEF of each stage that exists
images:
	for def in $(wildcard $(PNR_DIR)/*.def); do \
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=$$def $(VIEWER) flow/image.tcl > $${def%.def}_image.log 2>&1 || exit 1; \
	done

# floorplan and scan targets, on the placed netlist with scan flops and after timing-driven placement
check-floorplan: $(PNR_DIR)/3_2_global.odb
	$(call RUN,flow/check_floorplan.tcl,check_3_1_scan,CHECK_DB=3_1_scan CHECK_UTILIZATION=1 CHECK_LEGAL=0)
	$(call RUN,flow/check_floorplan.tcl,check_3_2_global,CHECK_DB=3_2_global CHECK_UTILIZATION=0 CHECK_LEGAL=0)
	grep -E '^(utilization|chain|SRAM)' $(LOG_DIR)/check_3_1_scan.log

# the same on the legalized placement, with the keep-outs judged cell by cell
check-place: $(PNR_DIR)/3_3_place.odb
	$(call RUN,flow/check_floorplan.tcl,check_3_3_place,CHECK_DB=3_3_place CHECK_UTILIZATION=0 CHECK_LEGAL=1)

# synthesis through global placement, failing on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply
ci-flow: check-floorplan
	@if grep -E '\[WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing|left out)' $(LOG_DIR)/[0-9]*.log; then \
	  echo "constraints name objects that do not exist"; exit 1; fi
	@if [ -s $(PNR_DIR)/reports/3_2_check_setup.rpt ]; then \
	  head -n 20 $(PNR_DIR)/reports/3_2_check_setup.rpt; echo "unconstrained endpoints"; exit 1; fi
	@head -n 3 $(PNR_DIR)/reports/3_2_global.rpt

clean-pnr:
	rm -rf $(PNR_DIR)

# the project's test, as CI runs it, for both revisions side by side
SIGNOFF ?= signoff
SIGNOFF_OUT = build/signoff/$(REV)
SIGNOFF_FLAGS := -D rev=$(REV) -D layout=$(PNR_DIR)
REVS := base k5

.PHONY: test test-model test-rev test-function test-r12-function test-equiv test-early test-releases test-releases-rev \
  test-function-r10

test: test-model
	$(MAKE) -j 2 $(addprefix test-rev-,$(REVS))
	@echo "$$(( 1 + $(words $(TEST_STEPS)) * $(words $(REVS)) )) passed, 0 failed"

test-rev-%:
	@mkdir -p build
	$(MAKE) REV=$* test-rev > build/test-$*.log 2>&1 || { tail -n 40 build/test-$*.log; exit 1; }
	@tail -n 3 build/test-$*.log

TEST_STEPS := test-function test-r23
test-rev: $(TEST_STEPS)

# the same checks of the releases before the one that ships, outside CI: release 1.0's bench, flow
# through global placement, equivalence and early check, the benches of releases 1.1 and 1.2, and the
# compact derivative's flow; make signoff judges each of them in full
RELEASE_TEST_STEPS := test-function-r10 test-eco-function test-r12-function ci-flow test-equiv test-early test-compact
test-releases:
	$(MAKE) -j 2 $(addprefix test-releases-rev-,$(REVS))

test-releases-rev-%:
	@mkdir -p build
	$(MAKE) REV=$* test-releases-rev > build/test-releases-$*.log 2>&1 || { tail -n 40 build/test-releases-$*.log; exit 1; }
	@tail -n 3 build/test-releases-$*.log

test-releases-rev: $(RELEASE_TEST_STEPS)

test-model:
	python3 -m pytest -q model

# sign-off's function checks with coverage and mutants on the release that ships
test-function: r23-source
	$(SIGNOFF) run signoff/wce_r23.toml -D rev=$(REV) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/r23-$(REV)/function -j $(THREADS)

test-function-r10:
	$(SIGNOFF) run signoff/wce.toml $(SIGNOFF_FLAGS) --only lock,design,bench --out $(SIGNOFF_OUT)/function -j $(THREADS)

test-eco-function: eco-source
	$(SIGNOFF) run signoff/wce_eco.toml $(ECO_SIGNOFF_FLAGS) --only lock,design,bench --out $(ECO_SIGNOFF_OUT)/function -j $(THREADS)

test-r12-function:
	$(MAKE) STEP=b r12-source
	$(SIGNOFF) run signoff/wce_r12b.toml $(R12_SIGNOFF_FLAGS) --only lock,design,bench --out $(R12_B_SIGNOFF_OUT)/function -j $(THREADS)

# the last netlist of the CI flow, with stitched scan chains, against the RTL
test-equiv: $(PNR_DIR)/3_2_global.odb
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/3_2_global.v

test-early: $(PNR_DIR)/3_2_global.odb
	$(SIGNOFF) run signoff/wce.toml $(SIGNOFF_FLAGS) --early $(PNR_DIR)/3_2_global.def --out $(SIGNOFF_OUT)/early -j $(THREADS)

# hand-off views and reports, and the pin order
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
include flow/handoff.mk

# measures of the final layout: clock trees and clock-pin slews (ps) for each corner and mode, one
# session each, the transition at every pin of the clock trees against the constraints' clock
# transition limit, then size, layers and pins. With CHECK_SIGNOFF naming a sign-off run of this
# layout, the clock trees are measured and judged on that run's extraction too.
CHECK_DIR = build/checks-final-$(REV)
CHECK_INPUT = $(PNR_DIR)/6_final.odb
CHECK_CONSTRAINTS ?= constraints
FORBIDDEN_LAYER ?= TopMetal2
CHECK_SIGNOFF ?=
export CHECK_DIR CHECK_INPUT CHECK_CONSTRAINTS FORBIDDEN_LAYER

.PHONY: check-final
check-final:
	mkdir -p $(CHECK_DIR)
	printf '%-16s %-5s %-8s %-8s %-17s  %-5s  %-13s  %9s  %9s  %9s  %s\n' corner mode extract clock "insertion ns" skew \
	  "SRAM - mean" "reg slew" "gate slew" "SRAM slew" "port registers: stream, count, lowest and highest against the mean" \
	  > $(CHECK_DIR)/summary.txt
	printf '%-16s %-5s %-8s %-22s %6s %9s %9s %6s  %s\n' corner mode extract "clock tree pins" count "worst ps" "limit ps" over \
	  "worst pin (clock)" > $(CHECK_DIR)/transition.txt
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in func shift; do \
	    CHECK_SPEF= CORNER=$$corner MODE=$$mode $(PNR) flow/check_final.tcl > $(CHECK_DIR)/$${corner}_$$mode.log 2>&1 \
	      || { tail -n 5 $(CHECK_DIR)/$${corner}_$$mode.log; status=1; }; \
	  done; \
	done; \
	if [ -n "$(CHECK_SIGNOFF)" ]; then \
	  python3 flow/signoff_input.py $(CHECK_SIGNOFF)/report.json $(PNR_DIR)/6_final.def || status=1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    for mode in func shift; do \
	      CHECK_SPEF=$(CHECK_SIGNOFF)/parasitics/$$corner.spef CORNER=$$corner MODE=$$mode $(PNR) flow/check_final.tcl \
	        > $(CHECK_DIR)/$${corner}_$${mode}_signoff.log 2>&1 || { tail -n 5 $(CHECK_DIR)/$${corner}_$${mode}_signoff.log; status=1; }; \
	    done; \
	  done; \
	fi; \
	CHECK_SPEF= CORNER= MODE= $(PNR) flow/check_final.tcl > $(CHECK_DIR)/layout.log 2>&1 || { tail -n 5 $(CHECK_DIR)/layout.log; status=1; }; \
	cat $(CHECK_DIR)/summary.txt $(CHECK_DIR)/transition.txt; \
	exit $$status

# current density of the supply grid, from the solver's currents of a sign-off run's IR check and the
# routed layout, against the technology LEF's DC limits
CURRENT_DIR ?= $(R12_B_SIGNOFF_OUT)/wce/ir
CURRENT_DEF ?= $(PNR_DIR)/6_final.def
CURRENT_REPORT ?= $(CHECK_DIR)/current.txt
LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CURRENT_LEFS = $(addprefix $(LEF_DIR)/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
  RM_IHPSG13_1P_256x64_c2_bm_bist.lef)

.PHONY: check-current
check-current:
	mkdir -p $(dir $(CURRENT_REPORT))
	python3 flow/check_current.py $(CURRENT_DIR) --def $(CURRENT_DEF) $(addprefix --lef ,$(CURRENT_LEFS)) | tee $(CURRENT_REPORT)

# the same check at the timer's default switching activity, on the hand-off's parasitics and feed
# points (make r12-handoff first)
OPENROAD ?= openroad
CURRENT_DEFAULT_DIR = build/current-default-$(REV)

.PHONY: current-default
current-default:
	mkdir -p $(CURRENT_DEFAULT_DIR)
	HANDOFF_DIR=build/handoff-r12-b-$(REV) CURRENT_DEFAULT_DIR=$(CURRENT_DEFAULT_DIR) \
	  CURRENT_DEFAULT_DEF=$(R12_DIR)/pnr-b-$(REV)/6_final.def \
	  $(OPENROAD) -no_init -exit -threads 1 flow/current_default.tcl > $(CURRENT_DEFAULT_DIR)/solve.log 2>&1 \
	  || { tail -n 20 $(CURRENT_DEFAULT_DIR)/solve.log; exit 1; }
	grep 'at the default activity' $(CURRENT_DEFAULT_DIR)/solve.log
	$(MAKE) check-current CURRENT_DIR=$(CURRENT_DEFAULT_DIR) CURRENT_DEF=$(R12_DIR)/pnr-b-$(REV)/6_final.def \
	  CURRENT_REPORT=$(CURRENT_DEFAULT_DIR)/current.txt

# the same check on the sign-off workload's activity at the fast corner, where the grid carries the
# most current, on the hand-off's parasitics and feed points (make signoff and make r12-handoff first)
# The wire capacitance varies apart from the cells, so the fast cells drive the max RC extraction
# of the slow corner, which gave 4% more power than the min RC and up to 15% more current at the
# worst Metal1 pin.
CURRENT_CORNER ?= fast_1p32V_m40C
CURRENT_CORNER_DIR = build/current-$(CURRENT_CORNER)-$(REV)
CURRENT_SPEF ?= build/handoff-r12-b-$(REV)/wce_slow_1p08V_125C.spef

.PHONY: current-fast
current-fast:
	mkdir -p $(CURRENT_CORNER_DIR)
	HANDOFF_DIR=build/handoff-r12-b-$(REV) CURRENT_OUT=$(CURRENT_CORNER_DIR) CURRENT_CORNER=$(CURRENT_CORNER) \
	  CURRENT_DEF=$(R12_DIR)/pnr-b-$(REV)/6_final.def CURRENT_SPEF=$(CURRENT_SPEF) \
	  CURRENT_SIGNOFF=$(R12_B_SIGNOFF_OUT)/wce \
	  $(OPENROAD) -no_init -exit -threads 1 flow/current_fast.tcl > $(CURRENT_CORNER_DIR)/solve.log 2>&1 \
	  || { tail -n 20 $(CURRENT_CORNER_DIR)/solve.log; exit 1; }
	grep -e 'activity of the workload' -e 'on the workload at' $(CURRENT_CORNER_DIR)/solve.log
	$(MAKE) check-current CURRENT_DIR=$(CURRENT_CORNER_DIR) CURRENT_DEF=$(R12_DIR)/pnr-b-$(REV)/6_final.def \
	  CURRENT_REPORT=$(CURRENT_CORNER_DIR)/current.txt

# feed points for the static IR drop, where the chip's straps cross the block's supply stripes
FEED_INPUT = $(PNR_DIR)/6_final.odb
FEED_POINTS ?= signoff/wce.power.toml
FEED_PITCH ?= 150
export FEED_INPUT FEED_POINTS FEED_PITCH

.PHONY: feed-points
feed-points:
	mkdir -p $(CHECK_DIR)
	$(PNR) flow/feed_points.tcl > $(CHECK_DIR)/feed_points.log 2>&1 || { tail -n 20 $(CHECK_DIR)/feed_points.log; exit 1; }
	grep 'feed points' $(CHECK_DIR)/feed_points.log
	printf 'include = ["signoff/wce.limits.toml", "$(FEED_POINTS)"]\n' > $(CHECK_DIR)/power.toml
	$(SIGNOFF) validate $(CHECK_DIR)/power.toml

# static IR drop of a release 1.2 layout with the chip's straps at another pitch (um), for example
# make ir-pitch PITCH=300 REV=k5
# The feed points and the configuration, which is that of release 1.2 with only its power sources
# replaced, are written into build/ and never committed.
PITCH ?= 150
IR_PITCH_DIR = build/ir-pitch/$(PITCH)-$(REV)

.PHONY: ir-pitch
ir-pitch:
	mkdir -p $(IR_PITCH_DIR)
	$(MAKE) feed-points FEED_PITCH=$(PITCH) FEED_INPUT=$(R12_DIR)/pnr-b-$(REV)/6_final.odb \
	  FEED_POINTS=$(IR_PITCH_DIR)/feed_points.toml CHECK_DIR=$(IR_PITCH_DIR)
	sed 's#"signoff/wce.power.toml"#"$(IR_PITCH_DIR)/feed_points.toml"#' signoff/wce_r12b.toml > $(IR_PITCH_DIR)/wce_r12b.toml
	grep -q '"$(IR_PITCH_DIR)/feed_points.toml"' $(IR_PITCH_DIR)/wce_r12b.toml
	$(SIGNOFF) run $(IR_PITCH_DIR)/wce_r12b.toml -D rev=$(REV) --only ir --out build/signoff/ir-$(PITCH)-$(REV) -j $(THREADS)

# power of the release 1.2 sign-off workload by group, from sign-off's table of each instance
POWER_INSTANCES ?= build/signoff/r12-b-$(REV)/wce/power/instances.tsv
POWER_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
POWER_LIBS = $(POWER_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(POWER_LIB_DIR)/$(sram)_typ_1p20V_25C.lib)

.PHONY: power-groups
power-groups:
	mkdir -p build/power-groups
	python3 flow/power_groups.py --netlist $(R12_DIR)/pnr-b-$(REV)/6_final.v --power $(POWER_INSTANCES) \
	  --design $(R12_DIR)/src-b-$(REV)/designs/wce-$(REV).json --liberty $(POWER_LIBS) --out build/power-groups/$(REV).tsv

# gate-level checks of the routed netlist: scan shift through every chain, and the outputs after reset
# SCAN_BREAK=N cuts chain N and RESET_SKIP=core or cfg leaves that reset out, both of which must fail
GATE_CHECK_DIR = build/checks-$(REV)
SCAN_BREAK ?=
RESET_SKIP ?=

.PHONY: check-scan check-reset

check-scan: $(PNR_DIR)/6_final.v
	python3 tools/scan_shift.py $< --simulator "$(SIM)" --out $(GATE_CHECK_DIR)/scan_shift$(if $(SCAN_BREAK),_break) \
	  $(if $(SCAN_BREAK),--break $(SCAN_BREAK))

check-reset: $(PNR_DIR)/6_final.v
	python3 tools/reset_check.py $< --simulator "$(SIM)" --out $(GATE_CHECK_DIR)/reset$(if $(RESET_SKIP),_skip) \
	  $(if $(RESET_SKIP),--skip-reset $(RESET_SKIP))

# sign-off of release 1.2 and of the compact derivative: releases 1.0 and 1.1 of each revision from
# the RTL to GDS, both ECO steps of release 1.2 on them, the sign-off command and the project's own
# checks on the metal-only layout, then the check that the two release 1.2 layouts, and each with its
# 1.1 and 1.0 layouts, have the same outline and pins; then the derivative from the RTL to GDS, its
# sign-off and checks, and the same pins in both revisions; then releases 2.1 and 2.2 of the
# derivative the same way, their pins also against release 2.0's, release 2.2 at both grades
.PHONY: signoff signoff-rev signoff-1.1 signoff-1.1-rev signoff-1.0 signoff-1.0-rev check-pins check-eco-pins

# make -j 2 signoff runs the two revisions side by side

signoff:
	status=0; \
	$(MAKE) -k $(addprefix signoff-rev-,$(REVS)) || status=1; \
	$(MAKE) check-r12-pins || status=1; \
	$(MAKE) -k $(addprefix signoff-compact-rev-,$(REVS)) || status=1; \
	$(MAKE) check-compact-pins || status=1; \
	$(MAKE) -k $(addprefix signoff-r21-rev-,$(REVS)) || status=1; \
	$(MAKE) check-r21-pins || status=1; \
	$(MAKE) -k $(addprefix signoff-r22-rev-,$(REVS)) || status=1; \
	$(MAKE) check-r22-pins || status=1; \
	$(MAKE) signoff-r23 || status=1; \
	exit $$status

signoff-rev-%:
	$(MAKE) REV=$* signoff-rev

signoff-rev: r12-layout-b
	status=0; \
	$(SIGNOFF) run signoff/wce_r12b.toml $(R12_SIGNOFF_FLAGS) --out $(R12_B_SIGNOFF_OUT)/wce -j $(THREADS) || status=1; \
	$(MAKE) STEP=b r12-equiv || status=1; \
	for check in check-scan check-reset check-final check-current; do $(MAKE) STEP=b $(call r12_check_flags,b) $$check || status=1; done; \
	exit $$status

# sign-off of release 1.1, as it was released
signoff-1.1:
	status=0; \
	$(MAKE) -k $(addprefix signoff-1.1-rev-,$(REVS)) || status=1; \
	$(MAKE) check-eco-pins || status=1; \
	exit $$status

signoff-1.1-rev-%:
	$(MAKE) REV=$* signoff-1.1-rev

signoff-1.1-rev: eco-layout
	status=0; \
	$(SIGNOFF) run signoff/wce_eco.toml $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)/wce -j $(THREADS) || status=1; \
	$(MAKE) eco-equiv || status=1; \
	for check in check-scan check-reset check-final; do $(MAKE) $(ECO_CHECK_FLAGS) $$check || status=1; done; \
	exit $$status

# sign-off of release 1.0, as it was released
signoff-1.0:
	status=0; \
	$(MAKE) -k $(addprefix signoff-1.0-rev-,$(REVS)) || status=1; \
	$(MAKE) check-pins || status=1; \
	exit $$status

signoff-1.0-rev-%:
	$(MAKE) REV=$* signoff-1.0-rev

signoff-1.0-rev: finish
	status=0; \
	$(SIGNOFF) run signoff/wce.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/wce -j $(THREADS) || status=1; \
	for check in check-scan check-reset check-final; do $(MAKE) $$check || status=1; done; \
	exit $$status

# outline and every pin of the two revisions' routed layouts
PINS_REFERENCE ?= build/pnr-base/6_final.def
PINS_OTHER ?= build/pnr-k5/6_final.def

check-pins:
	python3 flow/check_pins.py $(PINS_REFERENCE) $(PINS_OTHER) $(if $(PINS_MOVE),--move $(PINS_MOVE))

check-eco-pins:
	status=0; \
	$(MAKE) check-pins PINS_REFERENCE=build/eco/pnr-base/6_final.def PINS_OTHER=build/eco/pnr-k5/6_final.def || status=1; \
	for rev in $(REVS); do \
	  $(MAKE) check-pins PINS_REFERENCE=build/pnr-$$rev/6_final.def PINS_OTHER=build/eco/pnr-$$rev/6_final.def || status=1; \
	done; \
	exit $$status

# the picture of the release 1.0 layout
.PHONY: picture
picture: $(PNR_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PNR_DIR)/6_final.def $(VIEWER) flow/image.tcl > $(PNR_DIR)/6_final_image.log 2>&1
	convert $(PNR_DIR)/6_final.png -resize 720x -strip -colors 96 doc/images/wce_layout_1.0.png

# the picture of release 2.2's second revision, whose layout differs from the base revision's in its
# final stage (make r22-picture draws the base revision)
.PHONY: r22-picture-k5
r22-picture-k5:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=build/r22/pnr-k5/6_final.def $(VIEWER) flow/image.tcl \
	  > build/r22/pnr-k5/logs/6_final_image.log 2>&1
	convert build/r22/pnr-k5/6_final.png -resize 672x -strip -colors 96 doc/images/wce_layout_2.2_k5.png

include eco/eco.mk
include eco/release-1.2.mk
include compact/compact.mk
include r21/r21.mk
include r21/timeline.mk
include r22/r22.mk
include r22/sustained.mk
include r23/r23.mk
