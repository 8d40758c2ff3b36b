# Views for the chip team: make handoff, or make handoff HANDOFF_DATABASE=eco (or 160, the 160 MHz grade)

HANDOFF_DATABASE ?= base
HANDOFF_DIR       = $(BUILD)/handoff/$(HANDOFF_DATABASE)
HANDOFF_WORK      = $(BUILD)/handoff/work/$(HANDOFF_DATABASE)
HANDOFF_CORNERS  := slow typ fast

# Final database of each
handoff_source_base = $(RUN)/9_final
handoff_source_eco  = $(ECO_RUN)/final
handoff_source_160  = $(GRADE_RUN)/9_final
handoff_period_base = 7.3
handoff_period_eco  = $(ECO_PERIOD)
handoff_period_160  = $(GRADE_PERIOD)
HANDOFF_SOURCE      = $(handoff_source_$(HANDOFF_DATABASE))
HANDOFF_PERIOD      = $(handoff_period_$(HANDOFF_DATABASE))

# Liberty of each corner
# The flow times only slow and fast, so the typical cell and SRAM views are named here.
TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(foreach macro,$(MACROS),$(call kit_file,lib,$(macro)_typ_1p20V_25C.lib,sg13g2_sram))
handoff_libs_slow = $(SLOW_LIBS)
handoff_libs_typ  = $(TYP_LIBS)
handoff_libs_fast = $(FAST_LIBS)

handoff_views = $(addprefix $(BUILD)/handoff/$(1)/$(TOP),.gds .lef .v \
                $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef _$(corner).sdc))
HANDOFF_VIEWS = $(call handoff_views,$(HANDOFF_DATABASE))

# Layout
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_SOURCE).gds
	@mkdir -p $(@D)
	@echo "handoff $(HANDOFF_DATABASE): gds"; cp $< $@

# Abstract and netlist
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_SOURCE).odb flow/handoff.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "handoff $(HANDOFF_DATABASE): abstract and netlist"; start=$$(date +%s); \
	if IN=$< OUT=$(@D) VIEW=abstract $(LAYOUT) flow/handoff.tcl > $(HANDOFF_WORK)/abstract.log 2>&1; \
	then echo "handoff $(HANDOFF_DATABASE): abstract, $$(( $$(date +%s) - start )) s"; \
	else tail -20 $(HANDOFF_WORK)/abstract.log; rm -f $@; exit 1; fi
# The netlist and each corner's parasitics are written by the recipe of the abstract and of that
# corner's view. Rules below name those two targets, whose recipes run, so that a rebuilt view
# also renews what was read from its netlist or parasitics.
$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_DIR)/$(TOP).lef

# Timing views, one session a corner
# The driving cell is left out, because the model would add its delay to every arc from an input.
RESET_PORTS := core_rst_n reg_rst_n

$(HANDOFF_WORK)/timing.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	@grep -v "^ *set_driving_cell" $< > $@
	@if grep -n "set_driving_cell" $@; then echo "handoff: a driving cell is left in $@"; rm -f $@; exit 1; fi

# $(call view_session,corner,view folder,work folder,log,other settings)
view_session = IN=$(HANDOFF_SOURCE).odb OUT=$(2) WORK=$(3) VIEW=$(1) LIBS="$(handoff_libs_$(1))" \
    TIMING_SDC=$(HANDOFF_WORK)/timing.sdc RESET_PORTS="$(RESET_PORTS)" CORE_PERIOD=$(HANDOFF_PERIOD) $(5) \
    $(LAYOUT) flow/handoff.tcl > $(4) 2>&1 \
    && $(PYTHON) scripts/reset_arcs.py $(3)/$(TOP)_$(1).lib $(3)/$(TOP)_$(1)_resets.lib $(2)/$(TOP)_$(1).lib \
        $(firstword $(handoff_libs_$(1))) $(RESET_PORTS) >> $(4) 2>&1

# Each view's log must name its own corner alone.
define handoff_corner
$(HANDOFF_DIR)/$(TOP)_$(1).lib: $(HANDOFF_SOURCE).odb $(HANDOFF_WORK)/timing.sdc flow/handoff.tcl flow/wire_rc.tcl \
    flow/sram_clock_advance.tcl scripts/reset_arcs.py
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@echo "handoff $(HANDOFF_DATABASE): $(1) corner"; start=$$$$(date +%s); \
	if $(call view_session,$(1),$(HANDOFF_DIR),$(HANDOFF_WORK),$(HANDOFF_WORK)/$(1).log) \
	    && grep -qx "handoff: corners loaded: $(1)" $(HANDOFF_WORK)/$(1).log; \
	then grep -h "^reset_arcs" $(HANDOFF_WORK)/$(1).log; \
	    echo "handoff $(HANDOFF_DATABASE): $(1) corner, $$$$(( $$$$(date +%s) - start )) s"; \
	else tail -20 $(HANDOFF_WORK)/$(1).log; rm -f $$@; exit 1; fi
$(HANDOFF_DIR)/$(TOP)_$(1).spef: $(HANDOFF_DIR)/$(TOP)_$(1).lib
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# Hand-off constraints, one file a corner
# A flat session with the signed-off constraints measures the clock arrival that the port delays count
# from, and the hand-off copy holds it as figures. That session runs in OpenROAD, as the sign-off's
# timing does, because the router's timer counts an output delay with a reference pin from the pin's
# early arrival with pessimism removal, up to 0.15 ns apart from the sign-off on this block.
HANDOFF_MODES := func shift
SDC_CHECK_DIR  = $(HANDOFF_WORK)/sdc
STA           ?= sta

# $(call port_session,command,corner,mode,constraints,table,extra settings)
port_session = TOP=$(TOP) LIBS="$(handoff_libs_$(2))" NETLIST=$(HANDOFF_DIR)/$(TOP).v SPEF=$(HANDOFF_DIR)/$(TOP)_$(2).spef \
    MODE=$(3) SDC=$(4) OUT=$(5) $(6) $(1) flow/port_timing.tcl > $(5:.txt=.log) 2>&1

define signoff_session
$(SDC_CHECK_DIR)/signoff_$(1)_$(2).txt: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_$(1).spef $(SDC_FILE) \
    flow/port_timing.tcl flow/port_table.tcl
	@mkdir -p $$(@D)
	@echo "handoff $(HANDOFF_DATABASE): signed-off constraints, $(1) $(2)"
	@$$(call port_session,$(OPENROAD) -no_splash -threads $(THREADS) -exit,$(1),$(2),$(SDC_FILE),$$@,\
	    LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" CORE_PERIOD=$(HANDOFF_PERIOD) ARRIVAL=$(SDC_CHECK_DIR)/arrival_$(1)_$(2).txt) \
	    || (tail -5 $$(@:.txt=.log); rm -f $$@; exit 1)
$(SDC_CHECK_DIR)/arrival_$(1)_$(2).txt: $(SDC_CHECK_DIR)/signoff_$(1)_$(2).txt
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call signoff_session,$(corner),$(mode)))))

define handoff_sdc
$(HANDOFF_DIR)/$(TOP)_$(1).sdc: $(SDC_FILE) scripts/handoff_sdc.py $(foreach mode,$(HANDOFF_MODES),$(SDC_CHECK_DIR)/arrival_$(1)_$(mode).txt)
	@$(PYTHON) scripts/handoff_sdc.py --sdc $(SDC_FILE) --database $(HANDOFF_DATABASE) --period $(HANDOFF_PERIOD) \
	    --corner $(1) $(foreach mode,$(HANDOFF_MODES),--arrival $(mode)=$(SDC_CHECK_DIR)/arrival_$(1)_$(mode).txt) --out $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(corner))))

handoff: $(HANDOFF_VIEWS)
	@rm -f $(HANDOFF_DIR)/$(TOP).sdc
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	    if [ ! -s $$view ]; then echo "handoff $(HANDOFF_DATABASE): $$view is missing or empty"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then exit 1; fi
	@ls -l $(HANDOFF_VIEWS) | awk '{print $$5, $$9}'

.PHONY: handoff

# Timing views against the flat layout
# Each corner's port slacks are taken in a session of their own, once from the flat netlist with its
# parasitics and once from the view in a one-instance top. Both use the ideal clock at the ports,
# because the view has no registers from which to take a mean arrival.
VIEWS_DIR       = $(HANDOFF_WORK)/views
VIEWS_TOLERANCE = 0.010
# The model writer's minimum periods lay between the flat figures with and without clock
# reconvergence pessimism removal, up to 9.5 ps above the flat figure with it.
VIEWS_PERIOD_TOLERANCE = 0.025
VIEWS_WAIVED    = flow/views_waived.txt
VIEWS_REPORTS   = $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/flat_$(corner).txt $(VIEWS_DIR)/view_$(corner).txt)

$(VIEWS_DIR)/views.sdc: $(HANDOFF_WORK)/timing.sdc
	@mkdir -p $(@D)
	@sed -e 's|^source /opt/signoff/sdc.tcl$$|proc at_mean_arrival {clock} { list -clock $$clock }|' $< > $@
	@grep -q "^proc at_mean_arrival" $@ || (echo "views: no port reference to replace in $<"; rm -f $@; exit 1)

$(VIEWS_DIR)/wrapper.v: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v scripts/view_wrapper.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/view_wrapper.py $(HANDOFF_DIR)/$(TOP).v $(TOP) $@

# $(call views_session,corner,view,view's Liberty,report)
# The session writes the report's port table and, beside it (_periods.txt), each clock's shortest period.
views_session = CORNER=$(1) VIEW=$(2) LIBS="$(handoff_libs_$(1))" TOP=$(TOP) CORE_PERIOD=$(HANDOFF_PERIOD) \
    NETLIST=$(HANDOFF_DIR)/$(TOP).v SPEF=$(HANDOFF_DIR)/$(TOP)_$(1).spef MODEL_LIB=$(3) \
    WRAPPER=$(VIEWS_DIR)/wrapper.v VIEW_SDC=$(VIEWS_DIR)/views.sdc OUT=$(4) PERIODS=$(4:.txt=_periods.txt) \
    $(LAYOUT) flow/check_views.tcl > $(4:.txt=.log) 2>&1 || (tail -5 $(4:.txt=.log); rm -f $(4) $(4:.txt=_periods.txt); exit 1)

# $(call compare_views,tables in pairs, the flat one first)
compare_views = $(PYTHON) scripts/compare_views.py --waived $(VIEWS_WAIVED) --period-tolerance $(VIEWS_PERIOD_TOLERANCE) $(VIEWS_TOLERANCE) \
    $(1) $(foreach table,$(1),$(table:.txt=_periods.txt))

define views_corner
$(VIEWS_DIR)/flat_$(1).txt: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_$(1).lib $(HANDOFF_DIR)/$(TOP).v \
    $(HANDOFF_DIR)/$(TOP)_$(1).spef $(VIEWS_DIR)/views.sdc flow/check_views.tcl flow/port_table.tcl
	@echo "views: flat $(1)"; $(call views_session,$(1),flat,,$(VIEWS_DIR)/flat_$(1).txt)
$(VIEWS_DIR)/view_$(1).txt: $(HANDOFF_DIR)/$(TOP)_$(1).lib $(VIEWS_DIR)/wrapper.v $(VIEWS_DIR)/views.sdc flow/check_views.tcl \
    flow/port_table.tcl
	@echo "views: view $(1)"; $(call views_session,$(1),view,$(HANDOFF_DIR)/$(TOP)_$(1).lib,$(VIEWS_DIR)/view_$(1).txt)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call views_corner,$(corner))))

check-views: $(VIEWS_REPORTS) scripts/compare_views.py $(VIEWS_WAIVED)
	@$(call compare_views,$(VIEWS_REPORTS))

# The check must refuse the fast corner's view read as the slow one
check-views-fails: $(VIEWS_DIR)/flat_slow.txt $(HANDOFF_DIR)/$(TOP)_fast.lib $(VIEWS_DIR)/wrapper.v scripts/compare_views.py
	@$(call views_session,slow,view,$(HANDOFF_DIR)/$(TOP)_fast.lib,$(VIEWS_DIR)/wrong_corner.txt)
	@$(call expect_failure,check-views-fails,$(call compare_views,$(VIEWS_DIR)/flat_slow.txt $(VIEWS_DIR)/wrong_corner.txt) \
	    > $(VIEWS_DIR)/wrong_corner.compare 2>&1,$(VIEWS_DIR)/wrong_corner.compare,^FAIL)

# The check must refuse a fast view that carries slow delays: one written with the slow corner
# loaded too, whose minimum periods are the slow corner's, and one with the slow view's
# clock-to-output arcs, which hides hold misses at the outputs.
VIEWS_CASES = $(VIEWS_DIR)/cases

$(VIEWS_CASES)/two_corners/$(TOP)_fast.lib: $(HANDOFF_SOURCE).odb $(HANDOFF_WORK)/timing.sdc flow/handoff.tcl flow/wire_rc.tcl \
    scripts/reset_arcs.py
	@mkdir -p $(@D)/work
	@echo "views: fast view written with the slow corner loaded"
	@$(call view_session,fast,$(@D),$(@D)/work,$(@D)/work/fast.log,OTHER_CORNER=slow OTHER_LIBS="$(handoff_libs_slow)") \
	    || (tail -5 $(@D)/work/fast.log; rm -f $@; exit 1)
	@grep -h "^handoff: corners loaded" $(@D)/work/fast.log

$(VIEWS_CASES)/slow_outputs.lib: $(HANDOFF_DIR)/$(TOP)_fast.lib $(HANDOFF_DIR)/$(TOP)_slow.lib scripts/output_arcs.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/output_arcs.py $(HANDOFF_DIR)/$(TOP)_fast.lib $(HANDOFF_DIR)/$(TOP)_slow.lib $@

check-views-slow-delays-fails: $(VIEWS_DIR)/flat_fast.txt $(VIEWS_CASES)/two_corners/$(TOP)_fast.lib $(VIEWS_CASES)/slow_outputs.lib \
    $(VIEWS_DIR)/wrapper.v scripts/compare_views.py
	@$(call views_session,fast,view,$(VIEWS_CASES)/two_corners/$(TOP)_fast.lib,$(VIEWS_CASES)/two_corners.txt)
	@$(call expect_failure,check-views-slow-delays-fails,$(call compare_views,$(VIEWS_DIR)/flat_fast.txt \
	    $(VIEWS_CASES)/two_corners.txt) > $(VIEWS_CASES)/two_corners.compare 2>&1,$(VIEWS_CASES)/two_corners.compare,^FAIL.* minimum period:)
	@$(call views_session,fast,view,$(VIEWS_CASES)/slow_outputs.lib,$(VIEWS_CASES)/slow_outputs.txt)
	@$(call expect_failure,check-views-slow-delays-fails,$(call compare_views,$(VIEWS_DIR)/flat_fast.txt \
	    $(VIEWS_CASES)/slow_outputs.txt) > $(VIEWS_CASES)/slow_outputs.compare 2>&1,$(VIEWS_CASES)/slow_outputs.compare,^FAIL.* hold:)

# The reset arcs must be refused from a second model whose clock tree paths are longer than the
# view's: the slow models with their roles swapped
reset-arcs-fails: $(HANDOFF_DIR)/$(TOP)_slow.lib
	@mkdir -p $(VIEWS_CASES)
	@$(call expect_failure,reset-arcs-fails,$(PYTHON) scripts/reset_arcs.py $(HANDOFF_WORK)/$(TOP)_slow_resets.lib \
	    $(HANDOFF_WORK)/$(TOP)_slow.lib $(VIEWS_CASES)/swapped.lib $(firstword $(handoff_libs_slow)) $(RESET_PORTS) \
	    > $(VIEWS_CASES)/swapped.log 2>&1,$(VIEWS_CASES)/swapped.log,is longer than in)

.PHONY: check-views check-views-fails check-views-slow-delays-fails reset-arcs-fails

# Hand-off constraints in a plain timing session
# sta reads only the hand-off netlist, parasitics and constraints with the Liberty of the corner. Any error
# or warning fails the session, an unmatched name among them. Its port slacks must match the signed-off
# constraints' within SDC_TOLERANCE. The figures carry 0.1 ps of rounding, and both timers are OpenSTA.
SDC_TOLERANCE = 0.002
SDC_REPORTS   = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
                $(SDC_CHECK_DIR)/signoff_$(corner)_$(mode).txt $(SDC_CHECK_DIR)/plain_$(corner)_$(mode).txt))

# $(call plain_session,corner,mode,constraints,table)
plain_session = $(call port_session,$(STA) -no_splash -exit,$(1),$(2),$(3),$(4)) \
    && ! grep -iE "error|warning" $(4:.txt=.log) && [ -s $(4) ]

define plain_corner
$(SDC_CHECK_DIR)/plain_$(1)_$(2).txt: $(HANDOFF_DIR)/$(TOP)_$(1).sdc $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_$(1).spef \
    flow/port_timing.tcl flow/port_table.tcl
	@echo "handoff $(HANDOFF_DATABASE): plain session, $(1) $(2)"
	@$$(call plain_session,$(1),$(2),$$<,$$@) || (tail -5 $$(@:.txt=.log); rm -f $$@; exit 1)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call plain_corner,$(corner),$(mode)))))

check-handoff-sdc: $(SDC_REPORTS) scripts/compare_views.py
	@$(PYTHON) scripts/compare_views.py --label "handoff sdc" $(SDC_TOLERANCE) $(SDC_REPORTS)

# The plain session must refuse a port name that matches nothing, and the comparison the fast corner's
# constraints read with the slow corner's files.
SDC_CASES = $(SDC_CHECK_DIR)/cases
unmatched_port_session = $(call plain_session,slow,func,$(SDC_CASES)/unmatched_port.sdc,$(SDC_CASES)/unmatched_port.txt)

check-handoff-sdc-fails: $(HANDOFF_DIR)/$(TOP)_slow.sdc $(HANDOFF_DIR)/$(TOP)_fast.sdc $(SDC_CHECK_DIR)/signoff_slow_func.txt
	@mkdir -p $(SDC_CASES)
	@sed -e 's/scan_in\[6\]/scan_in[9]/' $(HANDOFF_DIR)/$(TOP)_slow.sdc > $(SDC_CASES)/unmatched_port.sdc
	@if cmp -s $(HANDOFF_DIR)/$(TOP)_slow.sdc $(SDC_CASES)/unmatched_port.sdc; then \
	    echo "check-handoff-sdc-fails: the case changed nothing"; exit 1; fi
	@$(call expect_failure,check-handoff-sdc-fails,$(unmatched_port_session),$(SDC_CASES)/unmatched_port.log,scan_in\[9\])
	@$(call port_session,$(STA) -no_splash -exit,slow,func,$(HANDOFF_DIR)/$(TOP)_fast.sdc,$(SDC_CASES)/wrong_corner.txt)
	@$(call expect_failure,check-handoff-sdc-fails,$(PYTHON) scripts/compare_views.py --label "handoff sdc" $(SDC_TOLERANCE) \
	    $(SDC_CHECK_DIR)/signoff_slow_func.txt $(SDC_CASES)/wrong_corner.txt > $(SDC_CASES)/wrong_corner.compare 2>&1,\
	    $(SDC_CASES)/wrong_corner.compare,^FAIL)

.PHONY: check-handoff-sdc check-handoff-sdc-fails

# Abstract against the latest release's
# The pins, outline and obstructions are held to the latest release's, while the antenna figures of the pins
# follow the wires behind them, so the ANTENNA lines are left out of the digest. The writer's version
# line at the top stays in, so a new writer fails the check until its abstract has been compared.
# Digest of release 1.5's abstract (commit cc00660, the same for its three databases and as releases
# 1.2's to 1.4's).
HANDOFF_LEF_RELEASE := 1.5
HANDOFF_LEF_SHA256  := 8124b40318cc088d1e389ef07c3eae3d8e4e6cd2c5682227ac3d45008711d3b9

check-handoff-lef: $(HANDOFF_DIR)/$(TOP).lef scripts/handoff_lef.py
	@$(PYTHON) scripts/handoff_lef.py $< $(HANDOFF_LEF_SHA256) $(HANDOFF_LEF_RELEASE)

# The check must refuse an abstract with one pin moved by 5 nm
LEF_CASES = $(HANDOFF_WORK)/lef_cases

check-handoff-lef-fails: $(HANDOFF_DIR)/$(TOP).lef scripts/handoff_lef.py
	@mkdir -p $(LEF_CASES)
	@sed -e '/^  PIN core_clk$$/,/^  END core_clk$$/s/RECT  1101.1 1572.86 1101.3 1573.58/RECT  1101.105 1572.86 1101.305 1573.58/' \
	    $< > $(LEF_CASES)/moved_pin.lef
	@if cmp -s $< $(LEF_CASES)/moved_pin.lef; then echo "check-handoff-lef-fails: the case changed nothing"; exit 1; fi
	@$(call expect_failure,check-handoff-lef-fails,$(PYTHON) scripts/handoff_lef.py $(LEF_CASES)/moved_pin.lef $(HANDOFF_LEF_SHA256) \
	    $(HANDOFF_LEF_RELEASE) > $(LEF_CASES)/moved_pin.log 2>&1,$(LEF_CASES)/moved_pin.log,^FAIL.*release $(HANDOFF_LEF_RELEASE)'s is)

.PHONY: check-handoff-lef check-handoff-lef-fails

# Views and checks of the three databases, with a manifest
HANDOFF_MANIFEST = $(BUILD)/handoff/manifest.txt
# Sessions of one database side by side, each with THREADS threads
HANDOFF_JOBS    ?= 3

handoff-all:
	@for database in base eco 160; do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff check-views check-handoff-sdc check-handoff-lef \
	        HANDOFF_DATABASE=$$database || exit 1; \
	    echo "handoff-all: $$database, $$(( $$(date +%s) - start )) s"; \
	done
	@$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_MANIFEST) $(call handoff_views,base) $(call handoff_views,eco) \
	    $(call handoff_views,160)
	@cat $(HANDOFF_MANIFEST)

.PHONY: handoff-all

own-checks: check-views check-views-fails check-views-slow-delays-fails check-handoff-sdc check-handoff-sdc-fails \
    check-handoff-lef check-handoff-lef-fails
