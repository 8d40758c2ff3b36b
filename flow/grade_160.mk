# The 160 MHz grade of scsi_engine: the same RTL, constraints and flow with core_clk at 6.25 ns
#
# The grade is built from synthesis on, by this tree's flow, in a build folder of its own, and has no
# ECO round. Only the period, the routed hold margin and the fill's critical-net period differ from
# the 7.3 ns base. make route-160 builds it, make signoff-160 signs it off.

GRADE_RUN    := $(BUILD)/$(TOP)_160
GRADE_PERIOD := 6.25
GRADE_CONFIG := signoff/$(TOP)_160.toml
GRADE_DESIGN := designs/$(TOP)_160.json

# Hold margin of the grade's repairs, in place of the base's 0.1 ns (HOLD_MARGIN)
# The margin covers the gap between the flow's fast-corner hold and the sign-off's, and what the
# fill takes from hold, above the grade's target of +0.030 ns, with a fifth of that sum in hand.
# Measured on the grade's trial, release 1.4's flow at 6.25 ns (runs/speed_01.rst): the flow's
# final timing read +0.134 ns of hold at the fast corner, the sign-off +0.131 ns, and the sign-off
# with the fill as ground wires +0.130 ns.
GRADE_HOLD_TARGET    := 0.030
GRADE_HOLD_GAP       := 0.003
GRADE_HOLD_FILL      := 0.001
GRADE_HOLD_MARGIN    := $(shell echo "$(GRADE_HOLD_TARGET) $(GRADE_HOLD_GAP) $(GRADE_HOLD_FILL)" | \
                          awk '{ printf "%.3f", 1.2 * ($$1 + ($$2 > 0 ? $$2 : 0) + ($$3 > 0 ? $$3 : 0)) }')

grade_make = $(MAKE) --no-print-directory RUN=$(GRADE_RUN) CORE_PERIOD=$(GRADE_PERIOD) \
    FILL_TIMING_PERIOD=$(GRADE_PERIOD) HOLD_MARGIN=$(GRADE_HOLD_MARGIN)

$(GRADE_DESIGN): design.json scripts/eco_design.py
	python3 scripts/eco_design.py $< $@ $(GRADE_PERIOD)

place-160:
	@$(grade_make) place
route-160:
	@$(grade_make) route
equivalence-160:
	@$(grade_make) equivalence EQ_RUN=$(GRADE_RUN)
path-classes-160:
	@$(grade_make) path-classes
hold-buffers-160:
	@$(grade_make) hold-buffers
# The floorplan check of the base (outline, macros, starting utilization and scan) on the grade
check-floorplan-160:
	@$(grade_make) check-floorplan

# Constraints and taps of the grade's placed layout
early-160: place-160 $(GRADE_DESIGN)
	signoff run $(GRADE_CONFIG) -j $(THREADS) --early $(GRADE_RUN)/5_place.def --out $(GRADE_RUN)/early

# Whole sign-off of the grade, and its timing with the fill as ground wires
# Its own checks are antenna-strict-160 and own-checks-160, which make signoff runs beside the base's.
signoff-160: route-160 $(GRADE_DESIGN) $(addprefix $(FROZEN_BASE)/,$(RELEASE_FILES))
	signoff run $(GRADE_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/full_160
	@$(MAKE) --no-print-directory fill-signoff-timing-160

fill-signoff-timing-160: $(GRADE_RUN)/9_final_fill_grounded.def $(GRADE_RUN)/9_final.gds
	signoff run $(GRADE_CONFIG) -D layout=9_final_fill_grounded --only slack -j $(THREADS) --out $(BUILD)/signoff/fill_grounded/grade_160

antenna-strict-160: $(GRADE_RUN)/9_final.gds scripts/check_antenna.py
	@$(call antenna_strict,$(GRADE_RUN)/9_final.gds,grade_160)

# The base's own checks of the final layout that read the grade's layout alone: shift through every
# scan chain of its netlist, and no TopMetal2 in its GDS
own-checks-160: $(GRADE_RUN)/9_final.gds
	@$(MAKE) --no-print-directory scan-shift no-topmetal2 FINAL=$(GRADE_RUN)/9_final OWN_DIR=$(BUILD)/ownchecks_160

.PHONY: place-160 route-160 equivalence-160 path-classes-160 hold-buffers-160 check-floorplan-160 own-checks-160 early-160 signoff-160 fill-signoff-timing-160 antenna-strict-160
