include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PNR ?= openroad -no_init -exit
VIEWER ?= openroad -no_init -exit
KLAYOUT ?= klayout
THREADS ?= 8

REV ?= base
NETLIST ?= build/synth/wce.v
SDC ?= constraints/wce_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
PNR_DIR ?= build/pnr
LOG_DIR := $(PNR_DIR)/logs

# utilization planned for the outline, with scan flops and before repair and the tree
ifeq ($(REV),k5)
UTILIZATION ?= 55
else
UTILIZATION ?= 51
endif

export PNR_DIR NETLIST SDC THREADS UTILIZATION

SETUP := flow/setup.tcl
RUN = mkdir -p $(LOG_DIR) && $(3) $(PNR) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -n 30 $(LOG_DIR)/$(2).log; exit 1; }

.PHONY: floorplan pdn global-place place cts global-route route finish images ci-flow check-floorplan check-place clean-pnr

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
global-place: $(PNR_DIR)/3_2_global.odb
place: $(PNR_DIR)/3_3_place.odb
cts: $(PNR_DIR)/4_cts.odb
global-route: $(PNR_DIR)/5_1_global_route.odb
route: $(PNR_DIR)/5_2_route.odb
finish: $(PNR_DIR)/6_final.gds

# stages, each saving a database and a DEF
$(PNR_DIR)/1_floorplan.odb: $(NETLIST) $(SETUP) flow/floorplan.tcl flow/scan.tcl flow/pins_south.txt $(SDC_FILES)
	$(call RUN,flow/floorplan.tcl,1_floorplan)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_floorplan.odb $(SETUP) flow/pdn.tcl
	$(call RUN,flow/pdn.tcl,2_pdn)

$(PNR_DIR)/3_2_global.odb: $(PNR_DIR)/2_pdn.odb $(SETUP) flow/place.tcl flow/scan.tcl
	$(call RUN,flow/place.tcl,3_2_global,PLACE_STEP=global)

$(PNR_DIR)/3_3_place.odb: $(PNR_DIR)/3_2_global.odb $(SETUP) flow/place.tcl
	$(call RUN,flow/place.tcl,3_3_place,PLACE_STEP=detail)

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/3_3_place.odb $(SETUP) flow/cts.tcl
	$(call RUN,flow/cts.tcl,4_cts)

$(PNR_DIR)/5_1_global_route.odb: $(PNR_DIR)/4_cts.odb $(SETUP) flow/route.tcl
	$(call RUN,flow/route.tcl,5_1_global_route,ROUTE_STEP=global)

$(PNR_DIR)/5_2_route.odb: $(PNR_DIR)/5_1_global_route.odb $(SETUP) flow/route.tcl
	$(call RUN,flow/route.tcl,5_2_route,ROUTE_STEP=detail)

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/5_2_route.odb $(SETUP) flow/finish.tcl
	$(call RUN,flow/finish.tcl,6_final)

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb flow/stream_gds.py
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

# the project's test, as CI runs it
SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff

.PHONY: test test-model test-function test-equiv test-early

test: test-model test-function ci-flow test-equiv test-early

test-model:
	python3 -m pytest -q model

test-function:
	$(SIGNOFF) run signoff/wce.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function -j $(THREADS)

# the last netlist of the CI flow, with stitched scan chains, against the RTL
test-equiv: $(PNR_DIR)/3_2_global.odb
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/3_2_global.v

test-early: $(PNR_DIR)/3_2_global.odb
	$(SIGNOFF) run signoff/wce.toml --early $(PNR_DIR)/3_2_global.def --out $(SIGNOFF_OUT)/early -j $(THREADS)
