# Flow of scsi_engine from synthesis to the routed layout and its GDS

include flow/config.mk

RTL_FILES   ?= rtl/files.f
RUN         ?= $(BUILD)/$(TOP)
SPARES      ?= 1
STAMPS      := $(RUN)/stamps
LOGS        := $(RUN)/logs
REPORTS     := $(RUN)/reports
SCRIPTS      = flow/config.mk tools/tools.mk flow/load.tcl flow/wire_rc.tcl flow/sram_clock_advance.tcl $(STAMPS)/grade.setting

# Releases' bases
# The frozen check and the functional patch (eco/patch.mk) start from a release's routed base,
# built again as that release built it: every file of its commit is taken from the history, and
# that tree's own make runs the flow into a build folder of its own under ours. make release-base
# builds the latest release of flow/releases.mk, or the one that RELEASE names.
include flow/releases.mk

LATEST_RELEASE := $(firstword $(subst =, ,$(lastword $(RELEASES))))
RELEASE        ?= $(LATEST_RELEASE)
release_commit  = $(word 2,$(subst =, ,$(filter $(1)=%,$(RELEASES))))
release_run     = $(BUILD)/release_$(1)/build/$(TOP)
RELEASE_RUN    := $(call release_run,$(RELEASE))
RELEASE_FILES  := synth/$(TOP).v 9_final.odb 9_final.def 9_final.v 9_final.gds

$(BUILD)/release_%/commit: FORCE
	@commit=$(call release_commit,$*); \
	if [ -z "$$commit" ]; then echo "release base: no release $* in flow/releases.mk"; exit 1; fi; \
	if ! git cat-file -e "$$commit^{commit}" 2>/dev/null; then \
	    echo "release base: release $*'s commit $$commit is not in this clone"; \
	    if [ "$$(git rev-parse --is-shallow-repository)" = true ]; then \
	        echo "release base: the clone is shallow, so fetch its history first (git fetch --unshallow)"; fi; \
	    exit 1; fi; \
	mkdir -p $(@D); echo "$$commit" > $@.new.$$$$; if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(BUILD)/release_%/source.commit: $(BUILD)/release_%/commit
	@echo "release base $*: sources of $$(cut -c1-7 $<)"
	@rm -rf $(@D)/source && mkdir -p $(@D)/source
	@git archive $$(cat $<) | tar -x -C $(@D)/source
	@cp $< $@

# The release's make gets the caller's environment without the variables of this tree, which our
# exports and make's own flags would otherwise hand to its scripts. A dry run is passed on by hand,
# since the flags no longer carry it.
release_make = env -u MAKEFLAGS -u MFLAGS $(foreach name,$(filter-out .% MAKE%,$(.VARIABLES)), \
    $(if $(filter file override command,$(firstword $(origin $(name)))),-u $(name))) \
    $(MAKE) $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run) --no-print-directory

# A file of the base whose SHA-256 is not the one that flow/releases.mk gives stops the build,
# since the frozen check and the patch would then start from another layout than the release's.
# $(1) release, $(2) run folder, $(3) file=SHA-256 pairs
release_verify = if [ -z "$(strip $(3))" ]; then echo "release base $(1): no SHA-256 recorded"; exit 1; fi; \
    for pair in $(3); do \
        file=$${pair%%=*}; expected=$${pair\#*=}; actual=$$(sha256sum < $(2)/$$file | cut -d' ' -f1); \
        if [ "$$actual" != "$$expected" ]; then \
            echo "release base $(1): $$file is not the release's own (sha256 $$actual, recorded $$expected)"; exit 1; fi; \
        echo "release base $(1): $$file $$actual"; \
    done

.PRECIOUS: $(BUILD)/release_%/commit $(BUILD)/release_%/source.commit $(addprefix $(BUILD)/release_%/build/$(TOP)/,$(RELEASE_FILES))

$(addprefix $(BUILD)/release_%/build/$(TOP)/,$(RELEASE_FILES)): $(BUILD)/release_%/source.commit FORCE
	@echo "release base $*: route"
	@cd $(BUILD)/release_$*/source && $(release_make) route BUILD=$(abspath $(BUILD)/release_$*/build) THREADS=$(THREADS)
	@$(call release_verify,$*,$(BUILD)/release_$*/build/$(TOP),$(release_sha256_$*))

release-base: $(addprefix $(RELEASE_RUN)/,$(RELEASE_FILES))

# make release-base must refuse a release whose commit a shallow clone lacks, a release that the
# table does not hold, and a base whose files are not the release's own. The shallow clone holds
# only the last commit, so it lacks release 1.1's.
RELEASE_CASES := $(BUILD)/cases/release_base
WRONG_SHA256  := 0000000000000000000000000000000000000000000000000000000000000000
shallow_case   = GIT_DIR=$(RELEASE_CASES)/shallow.git $(MAKE) --no-print-directory release-base RELEASE=1.1 \
    BUILD=$(RELEASE_CASES) > $(RELEASE_CASES)/shallow.log 2>&1
unknown_case   = $(MAKE) --no-print-directory release-base RELEASE=0.9 BUILD=$(RELEASE_CASES) > $(RELEASE_CASES)/unknown.log 2>&1
changed_case   = ($(call release_verify,$(RELEASE),$(RELEASE_RUN),9_final.def=$(WRONG_SHA256))) > $(RELEASE_CASES)/changed.log 2>&1

release-base-fails: release-base
	@rm -rf $(RELEASE_CASES) && mkdir -p $(RELEASE_CASES)
	@git clone -q --bare --depth 1 file://$(CURDIR) $(RELEASE_CASES)/shallow.git
	@$(call expect_failure,release-base-fails,$(shallow_case),$(RELEASE_CASES)/shallow.log,the clone is shallow)
	@$(call expect_failure,release-base-fails,$(unknown_case),$(RELEASE_CASES)/unknown.log,no release 0.9 in)
	@$(call expect_failure,release-base-fails,$(changed_case),$(RELEASE_CASES)/changed.log,is not the release's own)

.PHONY: release-base release-base-fails

# Sources that the synthesis stamp hashes
RTL_SOURCES = $(shell sed -e 's/\#.*//' $(RTL_FILES) 2>/dev/null)

# Content stamps
# A stamp holds the hash of its stage's inputs and is rewritten only when that changes,
# so a stage reruns on new content and not on a new date.
# Each make writes its own temporary file, so that makes side by side do not take each other's.
update_stamp = @mkdir -p $(@D); cat $(filter-out FORCE,$^) | sha256sum > $@.new.$$$$; \
    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

export SPARES
$(STAMPS)/spares.setting: FORCE
	@mkdir -p $(@D); echo "SPARES=$(SPARES)" > $@.new.$$$$; if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# Settings that a grade gives on make's command line (flow/grade_160.mk): the period that the
# constraints take from the environment, and the margins of the repairs. Every stage's stamp holds
# them, through SCRIPTS.
$(STAMPS)/grade.setting: FORCE
	@mkdir -p $(@D); echo "CORE_PERIOD=$(CORE_PERIOD) HOLD_MARGIN=$(HOLD_MARGIN) FILL_TIMING_PERIOD=$(FILL_TIMING_PERIOD)" > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# Synthesis
$(STAMPS)/synth: $(RTL_FILES) $(RTL_SOURCES) tools/synth.tcl $(SDC_FILE) $(SCRIPTS) FORCE
	$(update_stamp)

$(RUN)/synth/$(TOP).v: $(STAMPS)/synth
	@mkdir -p $(LOGS); echo "synth: $(RTL_FILES)"
	@SYNTH_TOP=$(TOP) SYNTH_FILE_LIST=$(RTL_FILES) SYNTH_SDC=$(SDC_FILE) SYNTH_OUT=$(RUN)/synth \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" THREADS=$(THREADS) \
	    $(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 || (tail -20 $(LOGS)/synth.log; exit 1)
	@$(call synth_summary,$(LOGS)/synth.log)

# Cells per unit
# A second synthesis keeps the units apart, for this report only; the netlist of record is flat.
$(REPORTS)/unit_cells.rpt: $(STAMPS)/synth tools/unit_cells.py
	@mkdir -p $(LOGS) $(@D); echo "synth: cells per unit"
	@SYNTH_KEEP_UNITS=1 SYNTH_TOP=$(TOP) SYNTH_FILE_LIST=$(RTL_FILES) SYNTH_SDC=$(SDC_FILE) SYNTH_OUT=$(RUN)/synth_units \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" THREADS=$(THREADS) \
	    $(SYNTHESIZE) > $(LOGS)/synth_units.log 2>&1 || (tail -20 $(LOGS)/synth_units.log; exit 1)
	@$(PYTHON) tools/unit_cells.py $(RUN)/synth_units/cells.rpt > $@.new && mv $@.new $@
	@cat $@

unit-cells: $(REPORTS)/unit_cells.rpt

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
$(STAMPS)/place: $(RUN)/4_gplace.odb $(REPORTS)/flow_checks.rpt flow/detail_place.tcl flow/load.tcl $(SDC_FILE) $(SCRIPTS) \
    $(STAMPS)/spares.setting eco/spares.tcl eco/patch_common.tcl FORCE
	$(update_stamp)

$(STAMPS)/cts: $(RUN)/5_place.odb flow/clock_tree.tcl $(SDC_FILE) $(SCRIPTS) FORCE
	$(update_stamp)
$(STAMPS)/groute: $(RUN)/6_cts.odb flow/global_route.tcl $(SDC_FILE) $(SCRIPTS) FORCE
	$(update_stamp)
$(STAMPS)/route: $(RUN)/7_groute.odb flow/detail_route.tcl $(SCRIPTS) FORCE
	$(update_stamp)
$(STAMPS)/fill: $(RUN)/8_route.odb flow/fill.tcl $(FILL_RULES) $(SCRIPTS) FORCE
	$(update_stamp)
$(STAMPS)/final: $(RUN)/8_fill.odb flow/final.tcl $(SDC_FILE) $(SCRIPTS) FORCE
	$(update_stamp)

run_stage = @mkdir -p $(LOGS); echo "$(1): $(2)"; start=$$(date +%s); \
    if IN=$(3) OUT=$(basename $@) CORNERS="$(if $(filter cts groute route final,$(1)),slow fast,slow)" \
    $(if $(filter groute route final,$(1)),CLOCK_TREE_BUILT=1) NETLIST=$(RUN)/synth/$(TOP).v $(LAYOUT) $(2) > $(LOGS)/$(1).log 2>&1; \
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

# Stages on the built tree time both corners.
$(RUN)/6_cts.odb: $(STAMPS)/cts
	$(call run_stage,cts,flow/clock_tree.tcl,$(RUN)/5_place.odb)
	@grep -h "advance_ns" $(RUN)/6_cts.clock.rpt
$(RUN)/7_groute.odb: $(STAMPS)/groute
	$(call run_stage,groute,flow/global_route.tcl,$(RUN)/6_cts.odb)
$(RUN)/8_route.odb: $(STAMPS)/route
	$(call run_stage,route,flow/detail_route.tcl,$(RUN)/7_groute.odb)
	@grep -h "Number of violations" $(LOGS)/route.log | tail -1
$(RUN)/8_fill.odb: $(STAMPS)/fill
	$(call run_stage,fill,flow/fill.tcl,$(RUN)/8_route.odb)
	@grep -h "fill_shapes" $(RUN)/8_fill.fill.rpt
$(RUN)/9_final.odb: $(STAMPS)/final
	$(call run_stage,final,flow/final.tcl,$(RUN)/8_fill.odb)
	@grep -h "_wns_ns" $(RUN)/9_final.timing.rpt

# GDS of the final layout, with the cells' and SRAMs' own layouts and the Activ fill
# KLayout streams it from the DEF, by a script of our own.
PYTHON ?= $(or $(PYTHON_EXE),python3)
$(RUN)/9_final.gds: $(RUN)/9_final.odb flow/stream_gds.py
	@echo "gds: $@"
	@DEF=$(RUN)/9_final.def OUT=$@ TOP=$(TOP) $(PYTHON) flow/stream_gds.py > $(LOGS)/gds.log 2>&1 || (tail $(LOGS)/gds.log; exit 1)
	@tail -1 $(LOGS)/gds.log

# Clock tree figures of a stage with a built tree
$(REPORTS)/clocks_%.rpt: $(RUN)/%.odb flow/report_clocks.tcl $(SCRIPTS)
	@mkdir -p $(@D)
	@echo "clock figures: $*"; IN=$< OUT=$@ CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
	    PARASITICS=$(if $(filter 6_cts,$*),placement,$(if $(filter 7_groute,$*),global_routing,extract)) \
	    $(LAYOUT) flow/report_clocks.tcl > $(LOGS)/clocks_$*.log 2>&1 || (tail $(LOGS)/clocks_$*.log; exit 1)
	@cat $@

# Where the clock delay goes
# The split of core_clk's path into trunk, upper levels, gates, buffers behind them and leaves, at
# each corner, on a sign-off run's parasitics (CLOCK_SPLIT_RUN) of the final layout.
CLOCK_SPLIT_RUN ?= $(BUILD)/signoff/full
split_corner_slow := slow_1p08V_125C
split_corner_typ  := typ_1p20V_25C
split_corner_fast := fast_1p32V_m40C

$(REPORTS)/clock_split_%.rpt: $(RUN)/9_final.odb flow/clock_split.tcl
	@mkdir -p $(@D) $(LOGS)
	@echo "clock split: $*"; IN=$< CORNER=$* LIBS="$(handoff_libs_$*)" SPEF=$(CLOCK_SPLIT_RUN)/parasitics/$(split_corner_$*).spef \
	    OUT=$@ $(LAYOUT) flow/clock_split.tcl > $(LOGS)/clock_split_$*.log 2>&1 || (tail $(LOGS)/clock_split_$*.log; exit 1)
	@head -8 $@

clock-split: $(REPORTS)/clock_split_slow.rpt $(REPORTS)/clock_split_typ.rpt $(REPORTS)/clock_split_fast.rpt

# Worst setup endpoints at global route, each split into where its period goes (flow/path_classes.tcl)
# The layout is timed at the period of the constraints, CORE_PERIOD where make is given one.
$(REPORTS)/path_classes_%.rpt: $(RUN)/%.odb flow/path_classes.tcl $(SDC_FILE) $(SCRIPTS)
	@mkdir -p $(@D) $(LOGS)
	@echo "path classes: $*"; IN=$< OUT=$@ CORNERS="slow fast" CLOCK_TREE_BUILT=1 COUNT=20 SCAN_COUNT=2000 CLASS_COUNT=5 \
	    PARASITICS=$(if $(filter 6_cts,$*),placement,$(if $(filter 7_groute,$*),global_routing,extract)) \
	    $(LAYOUT) flow/path_classes.tcl > $(LOGS)/path_classes_$*.log 2>&1 || (tail $(LOGS)/path_classes_$*.log; rm -f $@; exit 1)
	@sed -n '/^Classes/,/^Worst [0-9]* of each/p' $@

path-classes: $(REPORTS)/path_classes_7_groute.rpt

# Hold buffers of the final database, and those on paths within 0.3 ns of setup
$(REPORTS)/hold_buffers.rpt: $(RUN)/9_final.odb flow/hold_buffers.tcl $(SDC_FILE) $(SCRIPTS)
	@mkdir -p $(@D) $(LOGS)
	@echo "hold buffers"; IN=$< OUT=$@ CORNERS="slow fast" CLOCK_TREE_BUILT=1 NEAR_NS=0.3 \
	    $(LAYOUT) flow/hold_buffers.tcl > $(LOGS)/hold_buffers.log 2>&1 || (tail $(LOGS)/hold_buffers.log; rm -f $@; exit 1)
	@cat $@

hold-buffers: $(REPORTS)/hold_buffers.rpt

# Routed base timed at the ECO's period, with the cells that a trial setup repair would touch
# SIGNOFF_PARASITICS names the parasitics folder of a sign-off run on this layout, whose files are
# then read in place of the flow's own extraction.
SIGNOFF_PARASITICS ?=
$(REPORTS)/what_if_7p0.rpt: $(RUN)/9_final.odb flow/what_if.tcl $(SDC_FILE) $(SCRIPTS) FORCE
	@mkdir -p $(@D)
	@echo "what-if at 7.0 ns"; IN=$< OUT=$@ CORNERS="slow fast" CLOCK_TREE_BUILT=1 CORE_PERIOD=7.0 \
	    $(if $(SIGNOFF_PARASITICS),SPEF_SLOW=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef SPEF_FAST=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef) \
	    $(LAYOUT) flow/what_if.tcl > $(LOGS)/what_if_7p0.log 2>&1 || (tail $(LOGS)/what_if_7p0.log; exit 1)
	@cat $@

# Cost of the fill: timing of a final database with its fill and without it
# make fill-timing, or make fill-timing FILL_TIMING_DATABASE=eco
FILL_TIMING_DATABASE ?= base
fill_timing_base = $(RUN)/9_final.odb 7.3
fill_timing_eco  = $(BUILD)/$(TOP)_eco/final.odb $(ECO_PERIOD)
fill_timing_in   = $(word 1,$(fill_timing_$(FILL_TIMING_DATABASE)))

$(REPORTS)/fill_timing_$(FILL_TIMING_DATABASE).rpt: $(fill_timing_in) flow/fill_timing.tcl $(SDC_FILE) $(SCRIPTS)
	@mkdir -p $(@D) $(LOGS)
	@echo "fill timing: $(FILL_TIMING_DATABASE)"; IN=$< OUT=$@ CORNERS="slow fast" CLOCK_TREE_BUILT=1 \
	    CORE_PERIOD=$(word 2,$(fill_timing_$(FILL_TIMING_DATABASE))) \
	    $(LAYOUT) flow/fill_timing.tcl > $(LOGS)/fill_timing_$(FILL_TIMING_DATABASE).log 2>&1 \
	    || (tail $(LOGS)/fill_timing_$(FILL_TIMING_DATABASE).log; rm -f $@; exit 1)
	@cat $@

fill-timing: $(REPORTS)/fill_timing_$(FILL_TIMING_DATABASE).rpt

# Where the fill costs setup slack: the 20 endpoints that lose most, their nets and the fill by layer
$(REPORTS)/fill_cost_$(FILL_TIMING_DATABASE).rpt: $(fill_timing_in) flow/fill_cost.tcl $(SDC_FILE) $(SCRIPTS)
	@mkdir -p $(@D) $(LOGS)
	@echo "fill cost: $(FILL_TIMING_DATABASE)"; IN=$< OUT=$@ CORNERS=slow CLOCK_TREE_BUILT=1 \
	    CORE_PERIOD=$(word 2,$(fill_timing_$(FILL_TIMING_DATABASE))) \
	    $(LAYOUT) flow/fill_cost.tcl > $(LOGS)/fill_cost_$(FILL_TIMING_DATABASE).log 2>&1 \
	    || (tail $(LOGS)/fill_cost_$(FILL_TIMING_DATABASE).log; rm -f $@; exit 1)
	@head -5 $@

fill-cost: $(REPORTS)/fill_cost_$(FILL_TIMING_DATABASE).rpt

# The fill stage must refuse rules that fill TopMetal2, rules whose spacing to non-fill is not
# FILL_SPACE, a keep-out from critical nets below FILL_SPACE and a timing period that is not a
# number, before it draws anything.
fill_session = IN=$(RUN)/8_route.odb OUT=$(RUN)/cases/fill_$(1) FILL_RULES=$(RUN)/cases/fill_$(1).json \
    $(LAYOUT) flow/fill.tcl > $(LOGS)/fill_$(1).log 2>&1

fill-fails: $(RUN)/8_route.odb flow/fill.tcl $(FILL_RULES)
	@mkdir -p $(RUN)/cases $(LOGS)
	@sed -e 's/"TopMetal1": {/"TopMetal2": {"layer": 134, "datatype": 0, "name": "TopMetal2", "space_to_outline": 3.0, "non-opc": {"datatype": 22, "width": [5.0], "height": [5.0], "space_to_fill": 3.0, "space_to_non_fill": 3.5}},\n        &/' \
	    $(FILL_RULES) > $(RUN)/cases/fill_topmetal2.json
	@sed -e '0,/"space_to_non_fill": $(FILL_SPACE)/s//"space_to_non_fill": 0.3/' $(FILL_RULES) > $(RUN)/cases/fill_spacing.json
	@$(call expect_failure,fill-fails,$(call fill_session,topmetal2),$(LOGS)/fill_topmetal2.log,the rules fill TopMetal2)
	@$(call expect_failure,fill-fails,$(call fill_session,spacing),$(LOGS)/fill_spacing.log,space_to_non_fill of Metal1)
	@cp $(FILL_RULES) $(RUN)/cases/fill_critical_space.json
	@$(call expect_failure,fill-fails,FILL_CRITICAL_SPACE=0.3 $(call fill_session,critical_space),$(LOGS)/fill_critical_space.log,FILL_CRITICAL_SPACE is below FILL_SPACE)
	@cp $(FILL_RULES) $(RUN)/cases/fill_no_period.json
	@$(call expect_failure,fill-fails,FILL_TIMING_PERIOD= $(call fill_session,no_period),$(LOGS)/fill_no_period.log,FILL_TIMING_PERIOD is not a number)

# Flow checks after global placement
# Unconstrained endpoints, constraints that match nothing, illegal or overlapping macros and open supply
# pins stop the flow here, in each mode of the constraints.
check_flow = DEF=$(1) SDC_FILE=$(2) SIGNOFF_MODE=$(3) OUT=$(4) $(LAYOUT) flow/check_flow.tcl > $(5) 2>&1

$(REPORTS)/flow_checks.rpt: $(RUN)/4_gplace.odb flow/check_flow.tcl $(SDC_FILE) $(SCRIPTS)
	@mkdir -p $(@D) $(LOGS)
	@for mode in func shift; do \
	    echo "flow checks: $$mode"; \
	    if ! $(call check_flow,$(RUN)/4_gplace.def,$(SDC_FILE),$$mode,$(REPORTS)/flow_checks_$$mode.rpt,$(LOGS)/flow_checks_$$mode.log); then \
	        grep "^FAIL" $(LOGS)/flow_checks_$$mode.log || tail -5 $(LOGS)/flow_checks_$$mode.log; exit 1; fi; \
	done
	@cat $(REPORTS)/flow_checks_func.rpt $(REPORTS)/flow_checks_shift.rpt > $@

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
	@$(call route_summary,$(LOGS)/congestion.log) >> $@; cat $@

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
route: $(RUN)/9_final.gds $(REPORTS)/clocks_9_final.rpt
what-if: $(REPORTS)/what_if_7p0.rpt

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

# The flow checks must refuse each bad input of tests/cases: an SDC without the host output delays,
# an SDC query of a port that does not exist, two macros on one spot, and SRAM array supplies left open.
expect_refusal = if $(call check_flow,$(2),$(3),func,$(RUN)/cases/$(1).rpt,$(LOGS)/check_flow_$(1).log); then \
        echo "check-flow-fails: $(1) passed the checks"; exit 1; \
    elif grep -qF "FAIL  $(4)" $(LOGS)/check_flow_$(1).log; then \
        grep -m 2 -F "FAIL  $(4)" $(LOGS)/check_flow_$(1).log; echo "check-flow-fails: $(1) refused as it must"; \
    else tail -5 $(LOGS)/check_flow_$(1).log; echo "check-flow-fails: $(1) failed for another reason"; exit 1; fi

check-flow-fails: $(RUN)/4_gplace.odb flow/check_flow.tcl
	@mkdir -p $(RUN)/cases $(LOGS)
	@sed -f tests/cases/unconstrained_output.sed $(SDC_FILE) > $(RUN)/cases/unconstrained_output.sdc
	@sed -f tests/cases/unmatched_port.sed $(SDC_FILE) > $(RUN)/cases/unmatched_port.sdc
	@sed -f tests/cases/overlapping_macro.sed $(RUN)/4_gplace.def > $(RUN)/cases/overlapping_macro.def
	@sed -f tests/cases/open_supply.sed $(RUN)/4_gplace.def > $(RUN)/cases/open_supply.def
	@$(call expect_refusal,unconstrained_output,$(RUN)/4_gplace.def,$(RUN)/cases/unconstrained_output.sdc,unconstrained endpoints: host)
	@$(call expect_refusal,unmatched_port,$(RUN)/4_gplace.def,$(RUN)/cases/unmatched_port.sdc,constraint matches nothing: get_ports reg_reset_n)
	@$(call expect_refusal,overlapping_macro,$(RUN)/cases/overlapping_macro.def,$(SDC_FILE),macros u_channel0.u_queue_a.u_macro and u_channel0.u_queue_b.u_macro overlap)
	@$(call expect_refusal,open_supply,$(RUN)/cases/open_supply.def,$(SDC_FILE),supply pin u_channel0.u_queue_a.u_macro/VDDARRAY! is not on VDD)

# Constraints and taps of the placed layout
early: $(RUN)/5_place.odb
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(RUN)/5_place.def --out $(RUN)/early

# What CI runs on every landing, after the flow through placement
layout-checks: place check-floorplan check-floorplan-fails check-flow-fails early equivalence

.PHONY: unit-cells synth floorplan place image route clock-split path-classes hold-buffers what-if fill-timing fill-cost fill-fails check-floorplan check-floorplan-fails check-flow-fails early layout-checks FORCE
FORCE:
