# release 2.3: release 2.2's flow, settings and constraints on the mended RTL, one layout for both
# grades in release 2.0's outline with its pins
R23_OWN_PATCHES = r22/release-2.2.patch r23/bench-2.3.patch r23/release-2.3.patch r23/bench-2.3b.patch r23/bench-2.3c.patch r23/commit-gap.patch
# The final stage's late capture clocks are bounded (run record Release 2.3): no port register,
# crossing or synchronizer stage, no more than the hold of the data and scan inputs allows, the
# limit over all rounds, and a buffer only where it finds a site near the register, with neighbours
# that keep a wide margin moved aside. A register clock pin over 0.185 ns at the slow corner, which
# reads about 145 ps at the typical corner where sign-off allows 150 ps, takes a buffer of its own,
# and a clock driver that sizing would move more than 10 um keeps its size. The base revision is
# placed at a lower density, which left room near the output transform's logic, and a cell of drive
# 1 or 2 whose own delay on a path under the margin exceeds 0.5 ns takes the drive of 4 in place.
# The second revision is placed at 0.88, where its global route was least congested (run record
# Release 2.3, commit gap): at 0.80 to 0.86 the load unit's and the input transform's regions ran
# over and the routed repair failed to legalize or diverged. Its rows by the SRAMs are then full, so
# the final stage mends the clock drivers that sizing cannot: a clock gate, or a tree buffer that a
# larger size would move, takes a buf_16 within 200 um that drives its loads, a tree buffer far from
# its loads is first tried among them, a size-up may move a driver 20 um, a register's own clock
# buffer may stand 50 um away and takes 0.06 ns of its hold, its delay at the fast corner, and the
# drivers are judged against 0.24 ns, since the final-layout check read up to 9 ps above the stage.
# A constant's driver into the SRAMs' test pins is sized by its routed wire where that is longer
# than the net's span, which the congestion there made 2.6 times as long.
R23_MORE_SETTINGS = ECO_FINAL_USEFUL_SKEW_BOUNDS=1 ECO_FINAL_USEFUL_SKEW_FREE=20 ECO_FINAL_REGISTER_CLOCK_SLEW=0.185 \
  $(if $(filter base,$(REV)),PLACE_DENSITY=0.80 ECO_FINAL_WEAK_DRIVER_DELAY=0.5) \
  $(if $(filter k5,$(REV)),PLACE_DENSITY=0.88 ECO_FINAL_CLOCK_SLEW=0.24 ECO_FINAL_CLOCK_MOVE=20 \
    ECO_FINAL_CLOCK_DRIVER_BUFFER=1 ECO_FINAL_CLOCK_DRIVER_MOVE=1 ECO_FINAL_CLOCK_DRIVER_REACH=200 \
    ECO_FINAL_REGISTER_CLOCK_HOLD_DELAY=0.06 ECO_FINAL_REGISTER_CLOCK_REACH=50 ECO_FINAL_UNTIMED_WIRE=1)
# the settings go down unexpanded, so that each revision's make expands them with its own REV
R23_FLAGS = R22_TAG=r23 R22_OWN_PATCHES="$(R23_OWN_PATCHES)" R22_TOML=signoff/wce_r23.toml \
  R22_TOML_148=signoff/wce_r23_148.toml R22_MORE_SETTINGS='$$(R23_MORE_SETTINGS)'

R23_TARGETS = source synth settings global-place place cts global-route route eco finish check-floorplan \
  check-place ci-flow enable-checks equiv checks handoff handoff-148 power-groups ir-pitch
.PHONY: $(addprefix r23-,$(R23_TARGETS)) signoff-r23 signoff-r23-rev check-r23-pins test-r23 r23-picture

$(addprefix r23-,$(R23_TARGETS)): r23-%:
	$(MAKE) $(R23_FLAGS) r22-$*

signoff-r23:
	$(MAKE) $(R23_FLAGS) signoff-r22

signoff-r23-rev:
	$(MAKE) $(R23_FLAGS) signoff-r22-rev

check-r23-pins:
	$(MAKE) $(R23_FLAGS) check-r22-pins

# what CI runs of release 2.3 besides its function checks (test-function): release 2.2's CI steps
test-r23:
	$(MAKE) $(R23_FLAGS) test-r22

r23-picture:
	for rev in $(REVS); do \
	  QT_QPA_PLATFORM=offscreen IMAGE_DEF=build/r23/pnr-$$rev/6_final.def $(VIEWER) flow/image.tcl \
	    > build/r23/pnr-$$rev/logs/6_final_image.log 2>&1 || exit 1; \
	  convert build/r23/pnr-$$rev/6_final.png -resize 672x -strip -colors 96 doc/images/wce_layout_2.3_$$rev.png || exit 1; \
	done
