# Chip-level trial of the hand-off abstract: make abstract-trial, and make abstract-trial-fails

TRIAL_DIR      := $(BUILD)/abstract_trial
TRIAL_SCRIPTS  := flow/abstract_trial/top.py flow/abstract_trial/trial.tcl flow/abstract_trial/summary.py
TRIAL_LIB       = $(HANDOFF_DIR)/$(TOP)_slow.lib
TRIAL_SOURCES  := signoff/power_sources.toml

# Session settings
# The die leaves a margin round the block for the top's wires. The chip's straps are 6 um wide like the
# block's own, and 5 um apart, as TM2.bR asks of lines wider than 5 um.
export TRIAL_MARGIN        := 120
export TRIAL_STRAP_WIDTH   := 6
export TRIAL_STRAP_SPACING := 5

# $(call trial_session,abstract,folder): top netlist, session and summary, into the folder
trial_session = rm -rf $(2); mkdir -p $(2); \
    $(PYTHON) flow/abstract_trial/top.py --lef $(1) --block $(TOP) --top $(TOP)_chip --out $(2)/top.v > $(2)/top.log 2>&1 \
        || { cat $(2)/top.log; exit 1; }; \
    BLOCK_LEF=$(1) BLOCK_LIB=$(TRIAL_LIB) TOP_NETLIST=$(2)/top.v TOP=$(TOP)_chip INSTANCE=u_block \
    POWER_SOURCES=$(TRIAL_SOURCES) OUT=$(2) $(LAYOUT) flow/abstract_trial/trial.tcl > $(2)/trial.log 2>&1 \
        || { echo "abstract trial: the session stopped early"; tail -5 $(2)/trial.log; }; \
    $(call trial_summary,$(1),$(2),$(2)/trial.def) > $(2)/summary.txt 2>&1

trial_summary = $(PYTHON) flow/abstract_trial/summary.py --tech-lef $(TECH_LEF) --block-lef $(1) --block $(TOP) \
    --instance u_block --floorplan flow/floorplan.tcl --power-sources $(TRIAL_SOURCES) --def $(3) \
    --report $(2)/trial.rpt --route-drc $(2)/route_drc.rpt --die-drc $(2)/die_drc.rpt

abstract-trial: $(HANDOFF_DIR)/$(TOP).lef $(TRIAL_LIB) $(TRIAL_SCRIPTS) $(TRIAL_SOURCES)
	@echo "abstract trial: $(HANDOFF_DIR)/$(TOP).lef"; start=$$(date +%s); \
	$(call trial_session,$(HANDOFF_DIR)/$(TOP).lef,$(TRIAL_DIR)); status=$$?; \
	grep -h "^trial:" $(TRIAL_DIR)/trial.log; cat $(TRIAL_DIR)/summary.txt; \
	echo "abstract trial: $$(( $$(date +%s) - start )) s"; exit $$status

# The trial must refuse a copy of the abstract with its TopMetal1 obstruction copied onto TopMetal2,
# and find the top wire of core_clk open once it is moved to Metal3.
TRIAL_CASES := $(TRIAL_DIR)/cases

abstract-trial-fails: $(HANDOFF_DIR)/$(TOP).lef $(TRIAL_LIB) $(TRIAL_SCRIPTS) $(TRIAL_SOURCES) \
    tests/cases/topmetal2_obstruction.sed tests/cases/moved_top_wire.sed
	@mkdir -p $(TRIAL_CASES)
	@sed -f tests/cases/topmetal2_obstruction.sed $(HANDOFF_DIR)/$(TOP).lef > $(TRIAL_CASES)/topmetal2_obstruction.lef
	@$(call expect_failure,abstract-trial-fails,$(call trial_session,$(TRIAL_CASES)/topmetal2_obstruction.lef,$(TRIAL_CASES)/topmetal2_obstruction),$(TRIAL_CASES)/topmetal2_obstruction/summary.txt,^FAIL  obstructions.*TopVia2: [1-9])
	@$(call trial_session,$(HANDOFF_DIR)/$(TOP).lef,$(TRIAL_CASES)/moved_top_wire)
	@sed -f tests/cases/moved_top_wire.sed $(TRIAL_CASES)/moved_top_wire/trial.def > $(TRIAL_CASES)/moved_top_wire/moved.def
	@$(call expect_failure,abstract-trial-fails,$(call trial_summary,$(HANDOFF_DIR)/$(TOP).lef,$(TRIAL_CASES)/moved_top_wire,$(TRIAL_CASES)/moved_top_wire/moved.def) > $(TRIAL_CASES)/moved_top_wire/moved.txt 2>&1,$(TRIAL_CASES)/moved_top_wire/moved.txt,^FAIL  signal pins.*open: core_clk)

.PHONY: abstract-trial abstract-trial-fails

own-checks: abstract-trial abstract-trial-fails
