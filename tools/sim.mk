# Simulation rules

KIT_REFS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_V   := $(KIT_REFS)/sg13g2_stdcell/verilog
KIT_SRAM_V   := $(KIT_REFS)/sg13g2_sram/verilog
KIT_SRAM_LIB := $(KIT_REFS)/sg13g2_sram/lib
KIT_MODELS   := $(KIT_CELL_V)/sg13g2_stdcell.v $(KIT_CELL_V)/sg13g2_udp.v \
                $(KIT_SRAM_V)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                $(KIT_SRAM_V)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                $(KIT_SRAM_V)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(KIT_SRAM_V)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT_SRAM_V)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
XCHECK_LIBS  := $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT_SRAM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                $(KIT_SRAM_LIB)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                $(KIT_SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
XCHECK_DIR   := $(BUILD)/xcheck

# Four-state check of the control outputs after reset
# A plain four-state run of the RTL takes the else branch of an unknown if and
# hides a register without reset, so the design is first elaborated into an
# X-pessimistic flat copy, and that copy is simulated.
xcheck_run = mkdir -p $(XCHECK_DIR) && \
    $(SYNTH) elab --top $(TOP) --x-through $(foreach lib,$(XCHECK_LIBS),--lib $(lib)) \
        -o $(XCHECK_DIR)/$(2).sv -f $(1) > $(XCHECK_DIR)/$(2)_elab.log 2>&1 && \
    $(SIM) sim $(XCHECK_DIR)/$(2).sv tests/xcheck/xcheck_tb.sv +define+FUNCTIONAL -nospecify \
        --timescale 1ns/10ps $(foreach model,$(KIT_MODELS),-v $(model)) --top xcheck_tb --seed 1 \
        > $(XCHECK_DIR)/$(2).log 2>&1

xcheck:
	@$(call xcheck_run,rtl/files.f,scsi_engine_x) || (tail -5 $(XCHECK_DIR)/scsi_engine_x.log; exit 1)
	@tail -1 $(XCHECK_DIR)/scsi_engine_x.log

# The same check must fail on a register left without reset
xcheck-fails:
	@rm -rf $(XCHECK_DIR)/bad && mkdir -p $(XCHECK_DIR)/bad
	@sed -f tests/cases/request_without_reset.sed rtl/register_port.sv > $(XCHECK_DIR)/bad/register_port.sv
	@sed -e 's|^rtl/register_port.sv|$(XCHECK_DIR)/bad/register_port.sv|' rtl/files.f > $(XCHECK_DIR)/bad/files.f
	@if $(call xcheck_run,$(XCHECK_DIR)/bad/files.f,bad_x); then \
	    echo "xcheck passed a register without reset"; exit 1; \
	else grep -h "FAIL" $(XCHECK_DIR)/bad_x.log | head -1; fi

.PHONY: xcheck xcheck-fails

# Bench runs in four states, each line of tb/runs.txt
BENCH_DIR  := $(BUILD)/bench
bench_run = $(SIM) sim -f rtl/files.f -f tb/files.f $(foreach model,$(KIT_MODELS),-v $(model)) \
    +define+FUNCTIONAL -nospecify --timescale 1ns/10ps --top scsi_engine_tb $(1) > $(2) 2>&1

bench:
	@mkdir -p $(BENCH_DIR); status=0; \
	while read -r args; do \
	    [ -n "$$args" ] || continue; \
	    log=$(BENCH_DIR)/$$(echo $$args | tr -d '+ ' | tr '=' '_').log; \
	    $(call bench_run,$$args,$$log); \
	    if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass $$args"; \
	    else echo "FAIL $$args: $$(grep -m1 'BENCH ERROR' $$log)"; status=1; fi; \
	done < tb/runs.txt; exit $$status

.PHONY: bench

# Scan shift of a netlist: $(call scan_shift_run,NETLIST,folder of chains.svh,LOG)
scan_shift_run = $(SIM) sim $(1) scripts/scan_shift_tb.sv +incdir+$(2) -nospecify --timescale 1ns/10ps \
    $(foreach model,$(KIT_MODELS),-v $(model)) --top scan_shift_tb --seed 1 > $(3) 2>&1

# Unit bench of the channel data path
UNIT_DIR := $(BUILD)/unit
unit_run = mkdir -p $(UNIT_DIR) && $(SIM) sim -f $(1) --timescale 1ns/1ps --top channel_data_path_tb --seed 1 \
    > $(2) 2>&1 && [ "$$(tail -n 1 $(2))" = "PASS" ]

unit:
	@if $(call unit_run,tests/unit/files.f,$(UNIT_DIR)/unit.log); then grep -h "^FIGURE\|^PASS" $(UNIT_DIR)/unit.log; \
	else grep -h "^ERROR\|^FAIL" $(UNIT_DIR)/unit.log | head -10; tail -3 $(UNIT_DIR)/unit.log; exit 1; fi

# The refusal cases must fail on a deframer without the fix of review finding R14
unit_without_fix = $(call unit_run,$(UNIT_DIR)/bad/files.f,$(UNIT_DIR)/bad.log)

unit-fails:
	@rm -rf $(UNIT_DIR)/bad && mkdir -p $(UNIT_DIR)/bad
	@sed -f tests/cases/refusal_same_cycle.sed rtl/iu_deframer.sv > $(UNIT_DIR)/bad/iu_deframer.sv
	@if cmp -s rtl/iu_deframer.sv $(UNIT_DIR)/bad/iu_deframer.sv; then echo "unit-fails: the case changed nothing"; exit 1; fi
	@sed -e 's|^rtl/iu_deframer.sv|$(UNIT_DIR)/bad/iu_deframer.sv|' tests/unit/files.f > $(UNIT_DIR)/bad/files.f
	@$(call expect_failure,unit-fails,$(unit_without_fix),$(UNIT_DIR)/bad.log,^ERROR refusal)

.PHONY: unit unit-fails
