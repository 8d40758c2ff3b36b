# Functional patch of the routed base: a late RTL change built into its placement and metal

# The base is the latest release's, rebuilt by that release's own flow (flow/flow.mk).
PATCH_RELEASE := $(LATEST_RELEASE)
PATCH_BASE    := $(call release_run,$(PATCH_RELEASE))
PATCH_SOURCE  := $(BUILD)/release_$(PATCH_RELEASE)/source

PATCH_RUN    := $(BUILD)/$(TOP)_patch
PATCH_LOGS   := $(PATCH_RUN)/logs
PATCH_STAMPS := $(PATCH_RUN)/stamps
PATCH_RTL    ?= rtl
PATCH_SCRIPTS = eco/patch.mk eco/patch_common.tcl flow/load.tcl flow/config.mk tools/tools.mk $(SDC_FILE)

# Cells and names of the patch
export PATCH_PREFIX     := eco_
export PLAIN_FLOP       := sg13g2_dfrbpq_1
export PATCH_TIE_HIGH   := sg13g2_tiehi L_HI
export PATCH_TIE_LOW    := sg13g2_tielo L_LO
export PATCH_INVERTER   := sg13g2_inv_1

# Placement and repair of new cells
# The library's default_max_fanout is 8, and the clock leaves and buffer trees of the base are built
# to it. New loads are not put behind the hold repair's delay cells. The setup margin covers what
# placement and global-route estimates miss of the routed wires, and the fill margin what the fill
# adds after the last extraction; slews of new nets stay under half the library's limit.
export PATCH_MAX_FANOUT   := 8
export PATCH_LEAF_REACH   := 60
export PATCH_LOCAL_PINS   := 16
export PATCH_DELAY_CELLS  := sg13g2_dlygate*
export PATCH_SETUP_MARGIN := 0.3
export PATCH_FILL_MARGIN  := 0.2
export PATCH_HOLD_MARGIN  := 0.03
export PATCH_SLEW_MARGIN  := 50

# Routing
export ANTENNA_ROUNDS      := 3
export PATCH_ROUTED_ROUNDS := 3

# RTL of the patch
# The file list is design.json's, with rtl/ read from PATCH_RTL, by whole paths, because the
# release's tree synthesizes it.
PATCH_RTL_FILES   := $(PATCH_RUN)/rtl_files.f
PATCH_RTL_SOURCES := $(abspath $(patsubst rtl/%,$(PATCH_RTL)/%,$(shell python3 -c \
    'import json; print(" ".join(json.load(open("design.json"))["files"]))')))

$(PATCH_RTL_FILES): design.json FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(PATCH_RTL_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the patch's RTL, by the release's own make
# The cone comparison must see the RTL change alone, so the new netlist comes from the release's
# synthesis script, constraints and settings, as the base's did, whatever this tree's are now. The
# release's make keeps its stamp in the patch's folder.
$(PATCH_RUN)/synth/$(TOP).v: $(PATCH_RTL_FILES) $(BUILD)/release_$(PATCH_RELEASE)/source.commit FORCE
	@echo "patch synth: $(PATCH_RTL), by release $(PATCH_RELEASE)'s flow"
	@cd $(PATCH_SOURCE) && $(release_make) synth \
	    BUILD=$(abspath $(BUILD)/release_$(PATCH_RELEASE)/build) RUN=$(abspath $(PATCH_RUN)) \
	    RTL_FILES=$(abspath $(PATCH_RTL_FILES)) THREADS=$(THREADS)

# Cones that differ
# The base's synthesis against the patch's gives the RTL change. The patch itself is built against
# the layout's own netlist (9_final.v), whose cells the flow's repairs have resized, buffered and
# remapped. Both compare in functional mode, with the scan enable at 0.
# PATCH_RENAMES lists registers that the new RTL renames, as OLD=NEW pieces of their names (for
# example u_iu_deframer.lq_length=u_iu_deframer.parsed_length): such a register keeps its flop and
# old name in the layout, where it would otherwise be taken out and added again.
export PATCH_CONSTANTS := scan_en=0
export PATCH_RENAMES   ?=

$(PATCH_RUN)/renames.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(PATCH_RENAMES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PATCH_STAMPS)/cones: $(PATCH_BASE)/synth/$(TOP).v $(PATCH_RUN)/synth/$(TOP).v $(PATCH_BASE)/9_final.odb $(PATCH_RUN)/renames.txt \
    eco/cone_diff.py FORCE
	$(update_stamp)

$(PATCH_RUN)/cones.patch: $(PATCH_STAMPS)/cones
	@mkdir -p $(PATCH_LOGS); echo "patch cones"; start=$$(date +%s); \
	BASE_NETLIST=$(PATCH_BASE)/synth/$(TOP).v NEW_NETLIST=$(PATCH_RUN)/synth/$(TOP).v LAYOUT_NETLIST=$(PATCH_BASE)/9_final.v \
	OUT=$@ REPORT=$(PATCH_RUN)/cones.rpt $(PYTHON) eco/cone_diff.py > $(PATCH_LOGS)/cones.log 2>&1 \
	    || (tail -20 $(PATCH_LOGS)/cones.log; rm -f $@; exit 1); \
	echo "patch cones: $$(( $$(date +%s) - start )) s"
	@grep -h "^rtl_registers\|^layout_registers\|^layout_endpoints_changed\|^cells_new" $(PATCH_RUN)/cones.rpt

# Layout steps
# Each step reads the database of the one before, the base's final one for the first, and writes
# its own database and DEF, with the list of nets whose wires must be laid again (.nets).
patch_step = @mkdir -p $(PATCH_LOGS); echo "patch $(1): $(2)"; start=$$(date +%s); \
    if $(3) OUT=$(basename $@) CORNERS="slow fast" CLOCK_TREE_BUILT=1 $(LAYOUT) $(2) > $(PATCH_LOGS)/$(1).log 2>&1; \
    then echo "patch $(1): $$(( $$(date +%s) - start )) s"; else tail -20 $(PATCH_LOGS)/$(1).log; exit 1; fi

$(PATCH_STAMPS)/netlist: $(PATCH_BASE)/9_final.odb $(PATCH_RUN)/cones.patch eco/patch_netlist.tcl $(PATCH_SCRIPTS) FORCE
	$(update_stamp)
$(PATCH_STAMPS)/placed: $(PATCH_RUN)/patch_1_netlist.odb $(PATCH_RUN)/patch_1_netlist.nets $(PATCH_RUN)/cones.patch \
    eco/patch_place.tcl eco/spares.tcl $(PATCH_SCRIPTS) FORCE
	$(update_stamp)
$(PATCH_STAMPS)/routed: $(PATCH_RUN)/patch_2_placed.odb $(PATCH_RUN)/patch_2_placed.nets $(PATCH_RUN)/patch_2_placed.cells \
    eco/patch_route.tcl $(PATCH_SCRIPTS) FORCE
	$(update_stamp)
$(PATCH_STAMPS)/filled: $(PATCH_RUN)/patch_3_routed.odb flow/fill.tcl $(FILL_RULES) $(PATCH_SCRIPTS) FORCE
	$(update_stamp)
$(PATCH_STAMPS)/final: $(PATCH_RUN)/patch_4_filled.odb flow/final.tcl $(PATCH_SCRIPTS) FORCE
	$(update_stamp)

$(PATCH_RUN)/patch_1_netlist.odb: $(PATCH_STAMPS)/netlist
	$(call patch_step,netlist,eco/patch_netlist.tcl,IN=$(PATCH_BASE)/9_final.odb PATCH=$(PATCH_RUN)/cones.patch)
	@cat $(basename $@).rpt | grep -v "^swept"
$(PATCH_RUN)/patch_2_placed.odb: $(PATCH_STAMPS)/placed
	$(call patch_step,placed,eco/patch_place.tcl,IN=$(PATCH_RUN)/patch_1_netlist.odb NETS=$(PATCH_RUN)/patch_1_netlist.nets \
	    PATCH=$(PATCH_RUN)/cones.patch)
	@cat $(basename $@).rpt
$(PATCH_RUN)/patch_3_routed.odb: $(PATCH_STAMPS)/routed
	$(call patch_step,routed,eco/patch_route.tcl,IN=$(PATCH_RUN)/patch_2_placed.odb NETS=$(PATCH_RUN)/patch_2_placed.nets \
	    CELLS=$(PATCH_RUN)/patch_2_placed.cells)
	@cat $(basename $@).rpt
$(PATCH_RUN)/patch_4_filled.odb: $(PATCH_STAMPS)/filled
	$(call patch_step,filled,flow/fill.tcl,IN=$(PATCH_RUN)/patch_3_routed.odb)
	@grep -h "fill_shapes" $(basename $@).fill.rpt
$(PATCH_RUN)/final.odb: $(PATCH_STAMPS)/final
	$(call patch_step,final,flow/final.tcl,IN=$(PATCH_RUN)/patch_4_filled.odb)
	@grep -h "_wns_ns" $(basename $@).timing.rpt

$(PATCH_RUN)/%.nets $(PATCH_RUN)/%.cells: $(PATCH_RUN)/%.odb ;

$(PATCH_RUN)/final.gds: $(PATCH_RUN)/final.odb flow/stream_gds.py
	@echo "patch gds: $@"; start=$$(date +%s); \
	DEF=$(PATCH_RUN)/final.def OUT=$@ TOP=$(TOP) $(PYTHON) flow/stream_gds.py > $(PATCH_LOGS)/gds.log 2>&1 \
	    || (tail $(PATCH_LOGS)/gds.log; exit 1); \
	echo "patch gds: $$(( $$(date +%s) - start )) s"
	@tail -1 $(PATCH_LOGS)/gds.log

# Figures against the base
# Cells by the ECO's own count, with the spares taken out of the added cells, and nets whose wires
# differ from the base's. A patch that misses setup or hold at either corner stops here.
$(PATCH_RUN)/final.changes.rpt: $(PATCH_RUN)/final.odb $(PATCH_BASE)/9_final.odb eco/count_changes.tcl eco/rerouted_nets.py
	@echo "patch figures"
	@awk '/_wns_ns/ { if ($$3 < 0 || $$7 < 0) { print "patch: " $$0; bad = 1 } } END { exit bad }' $(PATCH_RUN)/final.timing.rpt
	@BASE_DEF=$(PATCH_BASE)/9_final.def ECO_DEF=$(PATCH_RUN)/final.def OUT=$@.count ECO_ALLOWANCE_PCT=$(ECO_ALLOWANCE_PCT) \
	    $(LAYOUT) eco/count_changes.tcl > $(PATCH_LOGS)/changes.log 2>&1 \
	    || (tail -3 $(PATCH_LOGS)/changes.log; exit 1)
	@BASE_DEF=$(PATCH_BASE)/9_final.def ECO_DEF=$(PATCH_RUN)/final.def CELLS=$@.cells COUNT=$@.count \
	    SPARE_PREFIX=$(SPARE_PREFIX) $(PYTHON) eco/rerouted_nets.py > $@.new && mv $@.new $@
	@cat $@

patch: $(PATCH_RUN)/final.odb $(PATCH_RUN)/final.gds $(PATCH_RUN)/final.changes.rpt

# Equivalence of the patched netlist with the patch's RTL, by the project's rule on a folder that
# holds the patch's synthesis and final database
PATCH_EQ := $(PATCH_RUN)/equivalence
patch-equivalence: $(PATCH_RUN)/final.odb
	@mkdir -p $(PATCH_EQ)/stamps
	@ln -sfn $(abspath $(PATCH_RUN)/synth) $(PATCH_EQ)/synth
	@ln -sfn $(abspath $(PATCH_STAMPS)/synth) $(PATCH_EQ)/stamps/synth
	@ln -sfn $(abspath $(PATCH_RUN)/final.odb) $(PATCH_EQ)/5_place.odb
	@$(MAKE) --no-print-directory equivalence EQ_RUN=$(PATCH_EQ) RTL_FILES=$(PATCH_RTL_FILES)

# Sign-off of the patched database
# The configuration is written into the run folder: the design description with the patch's RTL,
# the patch's netlist and layout, and the base's final DEF, copied, as the frozen start. The spares
# change neither pins nor outline, and the sign-off refuses an except that matches no change, so
# none is listed.
PATCH_SIGNOFF := $(PATCH_RUN)/signoff.toml

$(PATCH_RUN)/design.json: design.json FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; design = json.load(open("design.json")); \
	    design["files"] = [name.replace("rtl/", "$(PATCH_RTL)/", 1) for name in design["files"]]; \
	    json.dump(design, sys.stdout, indent=2)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PATCH_RUN)/base_9_final.def: $(PATCH_BASE)/9_final.odb
	@cp $(PATCH_BASE)/9_final.def $@

$(PATCH_SIGNOFF): $(PATCH_RUN)/design.json $(PATCH_RUN)/base_9_final.def eco/patch.mk
	@printf '%s\n' \
	    'include = ["$(abspath signoff/$(TOP).limits.toml)", "$(abspath signoff/$(TOP).common.toml)", "$(abspath signoff/power_sources.toml)"]' \
	    'design = "$(abspath $(PATCH_RUN)/design.json)"' '' \
	    '[files]' \
	    'synth = "$(abspath $(PATCH_RUN)/synth/$(TOP).v)"' \
	    'def = "$(abspath $(PATCH_RUN)/final.def)"' \
	    'gds = "$(abspath $(PATCH_RUN)/final.gds)"' '' \
	    '[[mode]]' 'name = "func"' 'sdc = ["$(abspath $(SDC_FILE))"]' 'vars = { CORE_PERIOD = "7.3" }' '' \
	    '[[mode]]' 'name = "shift"' 'sdc = ["$(abspath $(SDC_FILE))"]' 'vars = { CORE_PERIOD = "7.3" }' '' \
	    '[frozen]' \
	    'start = "$(abspath $(PATCH_RUN)/base_9_final.def)"' \
	    'keep = ["pins", "outline"]' > $@

patch-signoff: $(PATCH_RUN)/final.gds $(PATCH_SIGNOFF)
	signoff run $(PATCH_SIGNOFF) --only slack,electrical,frozen,equiv,placement,routing -j $(THREADS) \
	    --out $(PATCH_RUN)/signoff

.PHONY: patch patch-equivalence patch-signoff
