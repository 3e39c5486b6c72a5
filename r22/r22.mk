# release 2.2, the compact derivative of release 2.1 closed at 165 MHz, one layout for both grades
R22_DIR = build/r22
R22_PATCHES = $(R21_PATCHES) $(R22_OWN_PATCHES)
R22_OWN_PATCHES = r22/release-2.2.patch
R22_SRC = $(R22_DIR)/src-$(REV)
R22_SYNTH_DIR = $(R22_DIR)/synth-$(REV)
R22_STAMPS = build/stamps/r22-$(REV)
R22_SDC = constraints/r22/wce_func.sdc
R22_SDC_FILES = $(wildcard constraints/r22/*.sdc)
R22_RTL_FLAGS = SYNTH_DIR=$(R22_SYNTH_DIR) STAMP_DIR=$(R22_STAMPS) SYNTH_SDC=$(R22_SDC) \
  RTL_FILES="$(sort $(wildcard $(R22_SRC)/rtl/*.sv))"

.PHONY: r22-source r22-synth

# patched copy, its design files naming the copy's sources, one for each grade
r22-source: $(R22_SRC)/patched

$(eval $(call content_stamp,r22-source,$(R22_PATCHES) $(wildcard rtl/*.sv tb/*.sv) designs/wce-$(REV).json))
$(R22_SRC)/patched: $(call stamp,r22-source)
	rm -rf $(R22_SRC)
	mkdir -p $(R22_SRC)
	cp -r rtl tb designs $(R22_SRC)/
	for patch in $(R22_PATCHES); do patch -d $(R22_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -e 's#"rtl/#"$(R22_SRC)/rtl/#' -e 's#"tb/#"$(R22_SRC)/tb/#' $(R22_SRC)/designs/*.json
	for design in $(R22_SRC)/designs/wce-*.json; do \
	  sed -e 's#"constraints/wce_func.sdc"#"$(R22_SDC)"#' $$design > $${design%.json}-148.json || exit 1; \
	  sed -i -e 's#"period_ns": 6.734#"period_ns": 6.06#' -e 's#"target_ns": 6.734#"target_ns": 6.06#' \
	    -e 's#"constraints/wce_func.sdc"#"$(R22_SDC)"#' -e 's#+test=\([a-z0-9]*\) #+test=\1 +period_ns=6.06 #' $$design || exit 1; \
	  grep -q '"period_ns": 6.06' $$design && grep -q '"period_ns": 6.734' $${design%.json}-148.json || exit 1; \
	done
	touch $@

r22-synth: r22-source
	$(MAKE) $(R22_RTL_FLAGS) synth

# release 2.1's layouts timed at 6.06 ns, on the router's extraction of their hand-off views, on
# sign-off's and without parasitics, with the failing endpoints by class
R22_ANALYSIS = build/analysis-r22
.PHONY: r22-analysis
r22-analysis:
	mkdir -p $(R22_ANALYSIS)
	sed -e 's/"period_ns": 6.734/"period_ns": 6.06/; s/"target_ns": 6.734/"target_ns": 6.06/' \
	  -e 's#"constraints/wce_func.sdc"#"$(R22_SDC)"#' $(R21_SRC)/designs/wce-$(REV).json > $(R22_ANALYSIS)/wce-$(REV).json
	sed -e 's#build/r22/src-$$rev/designs/wce-$$rev.json#$(R22_ANALYSIS)/wce-$$rev.json#' -e 's#build/r22/synth-#build/r21/synth-#' \
	  -e 's#build/r22/pnr-#build/r21/pnr-#' -e 's#"wce-r22-$$rev"#"wce-r21-at-165-$$rev"#' signoff/wce_r22.toml \
	  > $(R22_ANALYSIS)/r21_at_165.toml
	grep -q 'build/r21/pnr-' $(R22_ANALYSIS)/r21_at_165.toml
	$(SIGNOFF) run $(R22_ANALYSIS)/r21_at_165.toml -D rev=$(REV) --only slack,clocks,electrical \
	  --out $(R22_ANALYSIS)/signoff-$(REV) -j $(THREADS) || true
	test -s $(R22_ANALYSIS)/signoff-$(REV)/parasitics/slow_1p08V_125C.spef
	for case in router:build/handoff-r21-$(REV)/wce_slow_1p08V_125C.spef:0.5 \
	  signoff:$(R22_ANALYSIS)/signoff-$(REV)/parasitics/slow_1p08V_125C.spef:0.5 nowire::3; do \
	  IFS=: read name spef bound <<< "$$case"; \
	  PNR_DIR=$(R21_PNR) HANDOFF_DIR=$(R22_ANALYSIS)/work-$$name-$(REV) CORNER=slow_1p08V_125C THREADS=1 \
	    TIMING_NETLIST=build/handoff-r21-$(REV)/wce.v TIMING_SPEF=$$spef TIMING_BOUND=$$bound TIMING_SDC=$(R22_SDC) \
	    TIMING_OUT=$(R22_ANALYSIS)/$$name-$(REV).tsv $(OPENROAD) -no_init -exit flow/endpoint_timing.tcl \
	    > $(R22_ANALYSIS)/$$name-$(REV).log 2>&1 || { tail -n 20 $(R22_ANALYSIS)/$$name-$(REV).log; exit 1; }; \
	done
	python3 flow/endpoint_classes.py --router $(R22_ANALYSIS)/router-$(REV).tsv \
	  --signoff $(R22_ANALYSIS)/signoff-$(REV).tsv --nowire $(R22_ANALYSIS)/nowire-$(REV).tsv \
	  --out $(R22_ANALYSIS)/classes-$(REV).tsv
