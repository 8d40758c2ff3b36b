# scsi_engine build
#
# make ci is the landing test; make signoff rebuilds every level and judges it.

TOP      := scsi_engine
BUILD    := build
THREADS  ?= 8
CONFIG   := signoff/$(TOP).toml

# Installed kit and flow, where the environment does not name them
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

.PHONY: all ci check-function check-early signoff signoff-base signoff-eco density density-base density-eco density-160 clean

all: place

include tools/tools.mk
include tools/sim.mk
-include flow/flow.mk
-include flow/grade_160.mk
include scripts/checks.mk
-include scripts/power.mk
-include eco/eco.mk
-include eco/patch.mk
-include flow/handoff.mk
-include flow/abstract_trial/trial.mk
-include model/model.mk

# Landing checks
CI_CHECKS := check-function xcheck xcheck-fails unit unit-fails place check-floorplan check-floorplan-fails \
             check-flow-fails early equivalence early-160 equivalence-160 check-floorplan-160

ci:
	@scripts/ci.sh $(CI_CHECKS)

# Sign-off of the sources: lock, design description, bench, coverage and mutants
check-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# Whole sign-off of the three databases and the project's own checks
# The base that the frozen checks start from (FROZEN_RELEASE's) is rebuilt beside the new
# ones. The own checks of the three layouts run side by side, each on about one core; only the
# base's make reads the layout stages' stamps, since two makes that both walk the stages would
# race on them. Then the base's sign-off runs beside the ECO database's, and the grade's after
# them; the base and the ECO database are timed with their fill by the sign-off's own extraction
# (fill-signoff-timing), and the grade's run does that for the grade. Three whole sign-offs side
# by side overran the machine's 47 GB, where the kernel stopped one of them.
signoff: route route-160 $(addprefix $(FROZEN_BASE)/,$(RELEASE_FILES)) eco designs/$(TOP)_eco.json designs/$(TOP)_160.json
	@mkdir -p $(ANTENNA_DIR); $(MAKE) --no-print-directory own-checks & base=$$!; \
	$(call antenna_strict,$(ECO_RUN)/final.gds,eco) & eco=$$!; \
	$(call antenna_strict,$(GRADE_RUN)/9_final.gds,grade_160) & grade=$$!; \
	$(MAKE) --no-print-directory own-checks-160 & grade_checks=$$!; \
	$(MAKE) --no-print-directory eco-unchanged eco-unchanged-fails & eco_same=$$!; \
	status=0; for job in $$base $$eco $$grade $$grade_checks $$eco_same; do wait $$job || status=1; done; exit $$status
	$(MAKE) --no-print-directory -j 2 signoff-base signoff-eco
	$(MAKE) --no-print-directory signoff-160
	$(MAKE) --no-print-directory fill-signoff-timing

signoff-base:
	signoff run $(CONFIG) -j $(THREADS) --out $(BUILD)/signoff/full

# The ECO database's own antenna check is antenna-strict-eco, which make signoff runs beside the others.
signoff-eco:
	$(MAKE) --no-print-directory eco designs/$(TOP)_eco.json
	signoff run $(ECO_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/eco_full

# Density of the three filled GDS by the kit's density rules, in configurations of their own whose
# pending row holds TopMetal2's minimum alone, side by side, and each layer's figures
DENSITY_REPORTS := $(BUILD)/signoff/density_figures

density: route eco route-160
	$(MAKE) --no-print-directory -j 3 density-base density-eco density-160
	@mkdir -p $(DENSITY_REPORTS)
	$(PYTHON) scripts/density_report.py $(RUN)/9_final.gds > $(DENSITY_REPORTS)/base.txt && cat $(DENSITY_REPORTS)/base.txt
	$(PYTHON) scripts/density_report.py $(ECO_RUN)/final.gds > $(DENSITY_REPORTS)/eco.txt && cat $(DENSITY_REPORTS)/eco.txt
	$(PYTHON) scripts/density_report.py $(GRADE_RUN)/9_final.gds > $(DENSITY_REPORTS)/grade_160.txt && cat $(DENSITY_REPORTS)/grade_160.txt

density-base:
	signoff run signoff/$(TOP)_density.toml --only drc -j $(THREADS) --out $(BUILD)/signoff/density_base
density-eco:
	signoff run signoff/$(TOP)_eco_density.toml --only drc -j $(THREADS) --out $(BUILD)/signoff/density_eco
density-160:
	signoff run signoff/$(TOP)_160_density.toml --only drc -j $(THREADS) --out $(BUILD)/signoff/density_160

clean:
	rm -rf $(BUILD)/*
