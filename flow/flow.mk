# Flow of scsi_engine from synthesis through detailed placement

include flow/config.mk

RTL_FILES   ?= rtl/files.f
RUN         := $(BUILD)/$(TOP)
STAMPS      := $(RUN)/stamps
LOGS        := $(RUN)/logs
REPORTS     := $(RUN)/reports
RTL_SOURCES  = $(shell sed -e 's/\#.*//' $(RTL_FILES) 2>/dev/null)
SCRIPTS      = flow/config.mk tools/tools.mk

# Content stamps
# A stamp holds the hash of its stage's inputs and is rewritten only when that changes,
# so a stage reruns on new content and not on a new date.
update_stamp = @mkdir -p $(@D); cat $(filter-out FORCE,$^) | sha256sum > $@.new; \
    if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(STAMPS)/synth: $(RTL_FILES) $(RTL_SOURCES) tools/synth.tcl $(SDC_FILE) $(SCRIPTS) FORCE
	$(update_stamp)

$(RUN)/synth/$(TOP).v: $(STAMPS)/synth
	@mkdir -p $(LOGS); echo "synth: $(RTL_FILES)"
	@SYNTH_TOP=$(TOP) SYNTH_FILE_LIST=$(RTL_FILES) SYNTH_SDC=$(SDC_FILE) SYNTH_OUT=$(RUN)/synth \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" THREADS=$(THREADS) \
	    $(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	@$(call synth_summary,$(LOGS)/synth.log)

# Layout stages
# Each stage reads the database of the one before and writes its own database and DEF.
$(STAMPS)/floorplan: $(RUN)/synth/$(TOP).v flow/floorplan.tcl $(SCRIPTS) FORCE
	$(update_stamp)
$(STAMPS)/scan: $(RUN)/1_floorplan.odb flow/scan_swap.tcl $(SCRIPTS) FORCE
	$(update_stamp)
$(STAMPS)/grid: $(RUN)/2_scan.odb flow/grid.tcl $(SCRIPTS) FORCE
	$(update_stamp)
$(STAMPS)/gplace: $(RUN)/3_grid.odb flow/global_place.tcl flow/scan_stitch.tcl flow/load.tcl $(SDC_FILE) $(SCRIPTS) FORCE
	$(update_stamp)
$(STAMPS)/place: $(RUN)/4_gplace.odb flow/detail_place.tcl flow/load.tcl $(SDC_FILE) $(SCRIPTS) FORCE
	$(update_stamp)

run_stage = @mkdir -p $(LOGS); echo "$(1): $(2)"; start=$$(date +%s); \
    if IN=$(3) OUT=$(basename $@) NETLIST=$(RUN)/synth/$(TOP).v $(LAYOUT) $(2) > $(LOGS)/$(1).log 2>&1; \
    then echo "$(1): $$(( $$(date +%s) - start )) s"; else tail -20 $(LOGS)/$(1).log; exit 1; fi

$(RUN)/1_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,floorplan,flow/floorplan.tcl,)
$(RUN)/2_scan.odb: $(STAMPS)/scan
	$(call run_stage,scan,flow/scan_swap.tcl,$(RUN)/1_floorplan.odb)
$(RUN)/3_grid.odb: $(STAMPS)/grid
	$(call run_stage,grid,flow/grid.tcl,$(RUN)/2_scan.odb)
$(RUN)/4_gplace.odb: $(STAMPS)/gplace
	$(call run_stage,gplace,flow/global_place.tcl,$(RUN)/3_grid.odb)
$(RUN)/5_place.odb: $(STAMPS)/place
	$(call run_stage,place,flow/detail_place.tcl,$(RUN)/4_gplace.odb)

# Reports at the slow corner
$(REPORTS)/timing_7p3.rpt: $(RUN)/5_place.odb flow/report_timing.tcl flow/load.tcl $(SDC_FILE)
	@mkdir -p $(@D)
	@echo "timing at 7.3 ns"; IN=$< OUT=$@ CORE_PERIOD=7.3 $(LAYOUT) flow/report_timing.tcl > $(LOGS)/timing_7p3.log 2>&1 || (tail $(LOGS)/timing_7p3.log; exit 1)
	@grep -E "^(wns|tns)" $@
$(REPORTS)/timing_7p0.rpt: $(RUN)/5_place.odb flow/report_timing.tcl flow/load.tcl $(SDC_FILE)
	@mkdir -p $(@D)
	@echo "timing at 7.0 ns"; IN=$< OUT=$@ CORE_PERIOD=7.0 $(LAYOUT) flow/report_timing.tcl > $(LOGS)/timing_7p0.log 2>&1 || (tail $(LOGS)/timing_7p0.log; exit 1)
	@grep -E "^(wns|tns)" $@
$(REPORTS)/congestion.rpt: $(RUN)/5_place.odb flow/report_congestion.tcl flow/load.tcl
	@mkdir -p $(@D)
	@echo "global route estimate"; IN=$< OUT=$@ $(LAYOUT) flow/report_congestion.tcl > $(LOGS)/congestion.log 2>&1 || (tail $(LOGS)/congestion.log; exit 1)
	@grep -h "GRT-9010\|GRT-0119\|GRT-0116" $(LOGS)/congestion.log >> $@; cat $@

# Picture of the placed layout
# The router draws none, so OpenROAD draws it from the DEF.
OPENROAD ?= openroad
$(REPORTS)/placed.png: $(RUN)/5_place.odb flow/image.tcl
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen DEF=$(RUN)/5_place.def OUT=$@ $(OPENROAD) -no_splash -exit flow/image.tcl > $(LOGS)/image.log 2>&1

synth: $(RUN)/synth/$(TOP).v
floorplan: $(RUN)/3_grid.odb
place: $(RUN)/5_place.odb $(REPORTS)/timing_7p3.rpt $(REPORTS)/timing_7p0.rpt $(REPORTS)/congestion.rpt
image: $(REPORTS)/placed.png

# Own check of the floorplan and scan targets
check-floorplan: $(RUN)/5_place.odb
	@FLOORPLAN_DEF=$(RUN)/1_floorplan.def PLACED_DEF=$(RUN)/5_place.def $(LAYOUT) scripts/check_floorplan.tcl

# The same check must refuse a placement with queue table B of channel 0 turned by 180 degrees.
check-floorplan-fails: $(RUN)/5_place.odb
	@mkdir -p $(RUN)/cases $(LOGS)
	@sed -f tests/cases/rotated_macro.sed $(RUN)/5_place.def > $(RUN)/cases/rotated_macro.def
	@if FLOORPLAN_DEF=$(RUN)/1_floorplan.def PLACED_DEF=$(RUN)/cases/rotated_macro.def $(LAYOUT) scripts/check_floorplan.tcl \
	    > $(LOGS)/check_floorplan_rotated.log 2>&1; then \
	    echo "check-floorplan-fails: the check passed a rotated macro"; exit 1; \
	elif grep -q "FAIL  u_channel0.u_queue_b.u_macro is turned" $(LOGS)/check_floorplan_rotated.log; then \
	    grep "^FAIL" $(LOGS)/check_floorplan_rotated.log; echo "check-floorplan-fails: refused as it must"; \
	else tail -5 $(LOGS)/check_floorplan_rotated.log; echo "check-floorplan-fails: failed for another reason"; exit 1; fi

# Constraints and taps of the placed layout
early: $(RUN)/5_place.odb
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(RUN)/5_place.def --out $(RUN)/early

# What CI runs on every landing, after the flow through placement
layout-checks: place check-floorplan check-floorplan-fails early equivalence

.PHONY: synth floorplan place image check-floorplan check-floorplan-fails early layout-checks FORCE
FORCE:
