# Breakdown of the workload power of a sign-off run
#
# make power-breakdown POWER_RUN=folder of a sign-off run (build/signoff/full by default). The split runs
# in OpenROAD, as the sign-off's power does, because the router's timer weighs the registers'
# state-dependent clock pin energies otherwise: 23.5 mW of internal power in the registers of release
# 1.2's base against the sign-off's 42.2 mW, which the breakdown refuses.

POWER_RUN      ?= $(BUILD)/signoff/full
POWER_DIR      ?= $(BUILD)/power/$(notdir $(abspath $(POWER_RUN)))
POWER_LIBS      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(sort $(wildcard $(POWER_RUN)/power/macro*.lib))
POWER_INPUTS    = $(POWER_RUN)/report.json $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/power/ports.sdc \
                  $(POWER_RUN)/power/mode.sdc $(POWER_RUN)/layout/final.def $(POWER_RUN)/activity/activity.tcl \
                  $(POWER_RUN)/activity/run.log.cmd $(POWER_RUN)/parasitics/typ_1p20V_25C.spef
POWER_SESSION  ?= $(OPENROAD) -no_splash -threads $(THREADS) -exit

# The bench run of the workload, as the sign-off ran it for the activity
power_bench_args = $(shell grep -o '+test=[^ ]*\|+seed=[^ ]*\|+period_ns=[^ ]*' $(POWER_RUN)/activity/run.log.cmd 2>/dev/null)

power_inputs_present = for file in $(POWER_INPUTS) $(POWER_LIBS); do \
    [ -s $$file ] || { echo "power-breakdown: no $$file"; exit 1; }; done

# Runs of the same folder name share POWER_DIR, so the run read last is kept beside the results.
$(POWER_DIR)/run.setting: FORCE
	@mkdir -p $(@D); echo "POWER_RUN=$(abspath $(POWER_RUN))" > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POWER_DIR)/split.tsv: flow/power_split.tcl $(POWER_DIR)/run.setting $(wildcard $(POWER_INPUTS) $(POWER_LIBS))
	@$(power_inputs_present)
	@mkdir -p $(@D)
	@echo "power split: $(POWER_RUN)"; start=$$(date +%s); \
	LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" LIBS="$(POWER_LIBS)" DEF=$(POWER_RUN)/layout/final.def \
	SPEF=$(POWER_RUN)/parasitics/typ_1p20V_25C.spef PORT_LOADS=$(POWER_RUN)/power/ports.sdc \
	ACTIVITY=$(POWER_RUN)/activity/activity.tcl MODE_SDC=$(POWER_RUN)/power/mode.sdc MEMORY_ENABLES='*_MEN' \
	OUT=$@.new NETS=$(POWER_DIR)/nets.tsv CLOCKS=$(POWER_DIR)/clocks.tsv \
	    $(POWER_SESSION) flow/power_split.tcl > $(POWER_DIR)/split.log 2>&1 \
	    || { tail -5 $(POWER_DIR)/split.log; rm -f $@.new; exit 1; }; \
	mv $@.new $@; grep -h "^power_split" $(POWER_DIR)/split.log; echo "power split: $$(( $$(date +%s) - start )) s"

# Accesses of every memory port in the workload, counted by a probe bound into each channel
$(POWER_DIR)/sram_accesses.log: scripts/sram_access_probe.sv $(RTL_FILES) $(RTL_SOURCES) $(wildcard tb/*) \
    $(POWER_DIR)/run.setting $(wildcard $(POWER_RUN)/activity/run.log.cmd)
	@$(power_inputs_present)
	@mkdir -p $(@D)
	@args="$(power_bench_args)"; [ -n "$$args" ] || { echo "power-breakdown: no workload in $(POWER_RUN)/activity/run.log.cmd"; exit 1; }; \
	echo "memory accesses: $$args"; \
	$(call bench_run,scripts/sram_access_probe.sv $$args,$@.new) || (tail -5 $@.new; exit 1)
	@mv $@.new $@

power_breakdown = $(PYTHON) scripts/power_breakdown.py --run $(1) --split $(2)/split.tsv --nets $(POWER_DIR)/nets.tsv \
    --clocks $(POWER_DIR)/clocks.tsv --accesses $(POWER_DIR)/sram_accesses.log --out $(3) > $(4) 2>&1

power-breakdown: $(POWER_DIR)/split.tsv $(POWER_DIR)/sram_accesses.log scripts/power_breakdown.py
	@if $(call power_breakdown,$(POWER_RUN),$(POWER_DIR),$(POWER_DIR)/power_breakdown.rst,$(POWER_DIR)/breakdown.log); \
	then cat $(POWER_DIR)/power_breakdown.rst; cat $(POWER_DIR)/breakdown.log; \
	else cat $(POWER_DIR)/breakdown.log; exit 1; fi

# The breakdown must refuse a run whose instance table and split both lack the outbound FIFO of channel 0,
# since the groups then miss the sign-off's total.
POWER_BAD := $(POWER_DIR)/without_fifo

power-breakdown-fails: $(POWER_DIR)/split.tsv $(POWER_DIR)/sram_accesses.log scripts/power_breakdown.py
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)/power
	@cp $(POWER_RUN)/report.json $(POWER_BAD)/
	@grep -v -P '^u_channel0\.u_fifo_out\.u_macro\t' $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/power/instances.tsv || true
	@grep -v -P '^u_channel0\.u_fifo_out\.u_macro\t' $(POWER_DIR)/split.tsv > $(POWER_BAD)/split.tsv || true
	@if cmp -s $(POWER_RUN)/power/instances.tsv $(POWER_BAD)/power/instances.tsv; then \
	    echo "power-breakdown-fails: the case changed nothing"; exit 1; fi
	@$(call expect_failure,power-breakdown-fails,$(call power_breakdown,$(POWER_BAD),$(POWER_BAD),$(POWER_BAD)/power_breakdown.rst,$(POWER_BAD)/breakdown.log),$(POWER_BAD)/breakdown.log,^power_breakdown: FAIL the groups add up)

.PHONY: power-breakdown power-breakdown-fails
