# Own checks of the final layout that the sign-off does not make

OWN_DIR := $(BUILD)/ownchecks
FINAL   := $(BUILD)/$(TOP)/9_final
PYTHON  ?= $(or $(PYTHON_EXE),python3)

OWN_CHECKS := scan-shift scan-shift-fails no-topmetal2 no-topmetal2-fails utilization utilization-fails \
              power-sources power-sources-fails antenna-strict antenna-strict-fails fill-fails

own-checks: $(OWN_CHECKS)

# Refusal of a bad input: $(call expect_failure,target,command that writes the log,log,line that the failure must print)
expect_failure = if $(2); then echo "$(1): the check passed a bad input"; exit 1; \
    elif grep -q "$(4)" $(3); then grep -h "$(4)" $(3) | head -4; echo "$(1): refused as it must"; \
    else tail -5 $(3); echo "$(1): failed for another reason"; exit 1; fi

# Scan chains of the final database, and its netlist
SCAN_DIR := $(OWN_DIR)/scan

$(SCAN_DIR)/chains.svh: $(FINAL).odb scripts/scan_chains.tcl
	@mkdir -p $(@D)
	@echo "scan chains: $(FINAL).odb"
	@IN=$(FINAL).odb CHAINS=$@ NETLIST=$(SCAN_DIR)/$(TOP).v $(LAYOUT) scripts/scan_chains.tcl > $(SCAN_DIR)/chains.log 2>&1 \
	    || (tail -5 $(SCAN_DIR)/chains.log; rm -f $@; exit 1)
	@grep -h "^chain\|^scan chains" $(SCAN_DIR)/chains.log

# Shift through every chain, with scan_en and test_mode at 1
scan-shift: $(SCAN_DIR)/chains.svh scripts/scan_shift_tb.sv
	@if $(call scan_shift_run,$(SCAN_DIR)/$(TOP).v,$(SCAN_DIR),$(SCAN_DIR)/shift.log) \
	    && grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/shift.log; then grep -h "^chain\|^SCAN" $(SCAN_DIR)/shift.log; \
	else tail -20 $(SCAN_DIR)/shift.log; exit 1; fi

# The shift must fail on a copy of the netlist with one chain cut
cut_chain_shift = $(call scan_shift_run,$(SCAN_DIR)/cut_chain.v,$(SCAN_DIR),$(SCAN_DIR)/cut_chain.log) \
    && grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/cut_chain.log

scan-shift-fails: $(SCAN_DIR)/chains.svh scripts/scan_shift_tb.sv
	@sed -f tests/cases/cut_scan_chain.sed $(SCAN_DIR)/$(TOP).v > $(SCAN_DIR)/cut_chain.v
	@if cmp -s $(SCAN_DIR)/$(TOP).v $(SCAN_DIR)/cut_chain.v; then echo "scan-shift-fails: the case changed nothing"; exit 1; fi
	@$(call expect_failure,scan-shift-fails,$(cut_chain_shift),$(SCAN_DIR)/cut_chain.log,bits wrong)

# TopMetal2 is the chip's
TM2_DIR := $(OWN_DIR)/topmetal2

no-topmetal2: $(FINAL).gds scripts/check_topmetal2.py
	@$(PYTHON) scripts/check_topmetal2.py $(FINAL).gds --top $(TOP)

# The check must fail on a small GDS of two TopMetal2 straps 4 um apart, which breaks TM2.bR too.
topmetal2_sample = $(PYTHON) scripts/check_topmetal2.py $(TM2_DIR)/topmetal2_straps.gds --make-sample \
    > $(TM2_DIR)/topmetal2_straps.log 2>&1

no-topmetal2-fails: scripts/check_topmetal2.py
	@mkdir -p $(TM2_DIR)
	@$(call expect_failure,no-topmetal2-fails,$(topmetal2_sample),$(TM2_DIR)/topmetal2_straps.log,^FAIL)

# Utilization at the floorplan, by the floorplan check, and of the final layout
UTIL_DIR := $(OWN_DIR)/utilization

starting_utilization = FLOORPLAN_DEF=$(BUILD)/$(TOP)/1_floorplan.def PLACED_DEF=$(1) $(LAYOUT) scripts/check_floorplan.tcl > $(2) 2>&1; \
    grep -q "^pass  starting utilization" $(2)
final_utilization = FLOORPLAN_DEF=$(BUILD)/$(TOP)/1_floorplan.def FINAL_DEF=$(1) FILL_CELLS="$(FILL_CELLS)" \
    $(LAYOUT) scripts/final_utilization.tcl > $(2) 2>&1

utilization: $(BUILD)/$(TOP)/5_place.odb $(FINAL).odb scripts/final_utilization.tcl
	@mkdir -p $(UTIL_DIR)
	@if $(call starting_utilization,$(BUILD)/$(TOP)/5_place.def,$(UTIL_DIR)/starting.log); then \
	    grep -h "starting utilization" $(UTIL_DIR)/starting.log; \
	else grep -h "starting utilization" $(UTIL_DIR)/starting.log || tail -5 $(UTIL_DIR)/starting.log; exit 1; fi
	@if $(call final_utilization,$(FINAL).def,$(UTIL_DIR)/final.log); then grep -h "^pass\|^final" $(UTIL_DIR)/final.log; \
	else grep -h "^FAIL\|^final" $(UTIL_DIR)/final.log || tail -5 $(UTIL_DIR)/final.log; exit 1; fi

# Both must fail on copies of the placed and final DEF whose core ends below row 350.
shorter_core_start = $(call starting_utilization,$(UTIL_DIR)/shorter_core_place.def,$(UTIL_DIR)/shorter_core_place.log)
shorter_core_final = $(call final_utilization,$(UTIL_DIR)/shorter_core_final.def,$(UTIL_DIR)/shorter_core_final.log)

utilization-fails: $(BUILD)/$(TOP)/5_place.odb $(FINAL).odb scripts/final_utilization.tcl
	@mkdir -p $(UTIL_DIR)
	@sed -f tests/cases/shorter_core.sed $(BUILD)/$(TOP)/5_place.def > $(UTIL_DIR)/shorter_core_place.def
	@sed -f tests/cases/shorter_core.sed $(FINAL).def > $(UTIL_DIR)/shorter_core_final.def
	@$(call expect_failure,utilization-fails,$(shorter_core_start),$(UTIL_DIR)/shorter_core_place.log,^FAIL  starting utilization)
	@$(call expect_failure,utilization-fails,$(shorter_core_final),$(UTIL_DIR)/shorter_core_final.log,^FAIL  core)
	@grep -h "^final" $(UTIL_DIR)/shorter_core_final.log

# Feed points of the static IR drop analysis
# The file is committed, so that the sign-off configuration can include it. Rerun this after a grid change.
power-sources: $(FINAL).odb scripts/power_sources.py
	@$(PYTHON) scripts/power_sources.py --def $(FINAL).def --out signoff/power_sources.toml

# The generator must refuse a DEF without the TopMetal1 straps of VSS.
SOURCES_DIR := $(OWN_DIR)/ir_sources
sources_without_vss = $(PYTHON) scripts/power_sources.py --def $(SOURCES_DIR)/no_vss_straps.def \
    --out $(SOURCES_DIR)/no_vss_straps.toml > $(SOURCES_DIR)/no_vss_straps.log 2>&1

power-sources-fails: $(FINAL).odb scripts/power_sources.py
	@mkdir -p $(SOURCES_DIR)
	@sed -f tests/cases/no_vss_straps.sed $(FINAL).def > $(SOURCES_DIR)/no_vss_straps.def
	@$(call expect_failure,power-sources-fails,$(sources_without_vss),$(SOURCES_DIR)/no_vss_straps.log,no upright)

# Antenna ratios of the drawn layout by a stricter form of the kit's deck, written at run time
# About 20 minutes on one core for the block. antenna-strict-eco judges the ECO database's GDS.
ANTENNA_DIR := $(OWN_DIR)/antenna
antenna_strict = $(PYTHON) scripts/check_antenna.py --gds $(1) --top $(TOP) --work $(ANTENNA_DIR)/$(2) --threads $(THREADS)

antenna-strict: $(FINAL).gds scripts/check_antenna.py
	@$(call antenna_strict,$(FINAL).gds,base)

antenna-strict-eco: $(BUILD)/$(TOP)_eco/final.gds scripts/check_antenna.py
	@$(call antenna_strict,$(BUILD)/$(TOP)_eco/final.gds,eco)

# The check must fail on an inverter with 100 um2 of Metal1 on its input and no diode.
antenna_sample = $(PYTHON) scripts/check_antenna.py --make-sample $(ANTENNA_DIR)/long_input.gds \
    --work $(ANTENNA_DIR)/sample > $(ANTENNA_DIR)/sample.log 2>&1

antenna-strict-fails: scripts/check_antenna.py
	@mkdir -p $(ANTENNA_DIR)
	@$(call expect_failure,antenna-strict-fails,$(antenna_sample),$(ANTENNA_DIR)/sample.log,^FAIL  Ant.b_Metal1)

.PHONY: own-checks $(OWN_CHECKS) antenna-strict-eco
