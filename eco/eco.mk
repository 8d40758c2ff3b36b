# Timing ECO of the routed base at 7.0 ns, in rounds

ECO_RUN           := $(BUILD)/$(TOP)_eco
ECO_LOGS          := $(ECO_RUN)/logs
ECO_CONFIG        := signoff/$(TOP)_eco.toml
ECO_PERIOD        := 7.0
ECO_ALLOWANCE_PCT := 4
ECO_ROUNDS        := 1
ECO_LAST          := round_$(lastword $(ECO_ROUNDS))
ECO_SCRIPTS        = eco/count_changes.tcl $(SDC_FILE) flow/load.tcl flow/config.mk tools/tools.mk eco/eco.mk

# Parasitics of a layout, extracted by the sign-off
# Round 1 reads those of the base, every later round those of the round before it. Each is
# extracted from the DEF that carries the layout's fill as ground wires (flow/fill_as_ground.tcl),
# since the sign-off's extraction passes over a fill section; the round thus repairs against
# parasitics that count the fill, as grounded metal. One run writes the files of every corner.
ECO_SIGNOFF := $(BUILD)/signoff/eco_rounds

$(ECO_SIGNOFF)/base/parasitics/slow_1p08V_125C.spef: $(RUN)/9_final_fill_grounded.def $(RUN)/9_final.gds
	@mkdir -p $(ECO_LOGS)
	@echo "eco: sign-off parasitics of the base, with its fill"
	@signoff run $(CONFIG) -D layout=9_final_fill_grounded --only parasitics -j $(THREADS) --out $(ECO_SIGNOFF)/base \
	    > $(ECO_LOGS)/parasitics_base.log 2>&1 || (tail -5 $(ECO_LOGS)/parasitics_base.log; exit 1)

$(ECO_SIGNOFF)/round_%/parasitics/slow_1p08V_125C.spef: $(ECO_RUN)/round_%_fill_grounded.def $(ECO_RUN)/round_%.gds
	@mkdir -p $(ECO_LOGS)
	@echo "eco: sign-off parasitics of round $*, with its fill"
	@signoff run $(ECO_CONFIG) -D round=round_$* -D form=_fill_grounded --only parasitics -j $(THREADS) \
	    --out $(ECO_SIGNOFF)/round_$* > $(ECO_LOGS)/parasitics_round_$*.log 2>&1 \
	    || (tail -5 $(ECO_LOGS)/parasitics_round_$*.log; exit 1)

# Rounds
# Rounds are numbered from 1 up, and each reads the database of the one before, the base for the first.
# A round takes the fill out, edits and routes (round_N_routed), fills again (round_N_filled, by the
# base's fill stage) and writes its final database, timed with the fill, as round_N.
eco_previous = $(word $(1),0 $(ECO_ROUNDS))
eco_source   = $(if $(filter 0,$(call eco_previous,$(1))),base,round_$(call eco_previous,$(1)))
eco_input    = $(if $(filter 0,$(call eco_previous,$(1))),$(RUN)/9_final,$(ECO_RUN)/round_$(call eco_previous,$(1)))
eco_spef     = $(ECO_SIGNOFF)/$(call eco_source,$(1))/parasitics/$(2).spef

define eco_round
$(ECO_RUN)/round_$(1).odb: eco/round_$(1).tcl $(call eco_input,$(1)).odb $(call eco_spef,$(1),slow_1p08V_125C) $(ECO_SCRIPTS) \
    flow/fill.tcl $(FILL_RULES) flow/final.tcl
	@mkdir -p $(ECO_LOGS)
	@echo "eco: round $(1)"; start=$$$$(date +%s); \
	if IN=$(call eco_input,$(1)).odb OUT=$(ECO_RUN)/round_$(1)_routed CORNERS="slow fast" CLOCK_TREE_BUILT=1 CORE_PERIOD=$(ECO_PERIOD) \
	    SPEF_SLOW=$(call eco_spef,$(1),slow_1p08V_125C) SPEF_FAST=$(call eco_spef,$(1),fast_1p32V_m40C) \
	    $(LAYOUT) eco/round_$(1).tcl > $(ECO_LOGS)/round_$(1).log 2>&1; \
	then echo "eco: round $(1), $$$$(( $$$$(date +%s) - start )) s"; else tail -20 $(ECO_LOGS)/round_$(1).log; exit 1; fi
	@grep -h "^routed\|cells_changed_by_repair" $(ECO_RUN)/round_$(1)_routed.timing.rpt
	@echo "eco: fill of round $(1)"; \
	IN=$(ECO_RUN)/round_$(1)_routed.odb OUT=$(ECO_RUN)/round_$(1)_filled $(LAYOUT) flow/fill.tcl > $(ECO_LOGS)/fill_round_$(1).log 2>&1 \
	    || (tail -20 $(ECO_LOGS)/fill_round_$(1).log; exit 1)
	@grep -h "fill_shapes" $(ECO_RUN)/round_$(1)_filled.fill.rpt
	@echo "eco: final database of round $(1)"; \
	IN=$(ECO_RUN)/round_$(1)_filled.odb OUT=$(ECO_RUN)/round_$(1) CORNERS="slow fast" CLOCK_TREE_BUILT=1 CORE_PERIOD=$(ECO_PERIOD) \
	    $(LAYOUT) flow/final.tcl > $(ECO_LOGS)/final_round_$(1).log 2>&1 || (tail -20 $(ECO_LOGS)/final_round_$(1).log; exit 1)
	@grep -h "_wns_ns" $(ECO_RUN)/round_$(1).timing.rpt
	@BASE_DEF=$(RUN)/9_final.def ECO_DEF=$(ECO_RUN)/round_$(1).def OUT=$(ECO_RUN)/round_$(1).changes.rpt \
	    ECO_ALLOWANCE_PCT=$(ECO_ALLOWANCE_PCT) $(LAYOUT) eco/count_changes.tcl > $(ECO_LOGS)/changes_round_$(1).log 2>&1 \
	    || (tail -3 $(ECO_LOGS)/changes_round_$(1).log; rm -f $$@; exit 1)
	@grep -h "^changed" $(ECO_LOGS)/changes_round_$(1).log
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

# A later round's parasitics need the GDS of the round before, which make would delete.
.PRECIOUS: $(ECO_RUN)/round_%.gds

# DEF of a final database with its fill as ground wires, for the sign-off's extraction alone
%_fill_grounded.def: %.odb flow/fill_as_ground.tcl
	@echo "fill as ground wires: $@"
	@IN=$< OUT=$@ $(LAYOUT) flow/fill_as_ground.tcl > $(@:.def=.log) 2>&1 || (tail -5 $(@:.def=.log); rm -f $@; exit 1)

# Final database, netlist and GDS: those of the last round
$(ECO_RUN)/final.odb: $(ECO_RUN)/$(ECO_LAST).odb
	@cp $(ECO_RUN)/$(ECO_LAST).def $(ECO_RUN)/final.def
	@cp $(ECO_RUN)/$(ECO_LAST).v $(ECO_RUN)/final.v
	@cp $(ECO_RUN)/$(ECO_LAST).changes.rpt $(ECO_RUN)/final.changes.rpt
	@cp $< $@

$(ECO_RUN)/%.gds: $(ECO_RUN)/%.odb flow/stream_gds.py
	@echo "eco: gds $@"
	@DEF=$(ECO_RUN)/$*.def OUT=$@ TOP=$(TOP) $(PYTHON) flow/stream_gds.py > $(ECO_LOGS)/gds_$*.log 2>&1 \
	    || (tail $(ECO_LOGS)/gds_$*.log; exit 1)
	@tail -1 $(ECO_LOGS)/gds_$*.log

eco: $(ECO_RUN)/final.odb $(ECO_RUN)/final.gds

# ECO database left as the base
# A round that finds nothing under its aim changes no cell, and the ECO database is then the base
# byte for byte. The sign-off's frozen check refuses to compare a layout with itself, so while its
# pending row stands, this compares the ECO database's DEF and GDS with the base's.
ECO_SAME_DIR := $(BUILD)/ownchecks/eco_unchanged
eco_unchanged = cmp $(RUN)/9_final.def $(1) > $(3) 2>&1 && cmp $(RUN)/9_final.gds $(2) >> $(3) 2>&1

eco-unchanged:
	@mkdir -p $(ECO_SAME_DIR)
	@if $(call eco_unchanged,$(ECO_RUN)/final.def,$(ECO_RUN)/final.gds,$(ECO_SAME_DIR)/final.log); then \
	    echo "eco-unchanged: $(ECO_RUN)/final.def and final.gds are the base's"; \
	else cat $(ECO_SAME_DIR)/final.log; echo "eco-unchanged: the ECO database differs from the base"; exit 1; fi

# The comparison must fail on a copy of the DEF with one logic cell moved (a digit put before its x)
eco-unchanged-fails:
	@mkdir -p $(ECO_SAME_DIR)
	@awk '!done && /^    - / && !/^    - FILLER/ && /\+ PLACED \( [0-9]/ { sub(/\+ PLACED \( /, "+ PLACED ( 1"); done = 1 } 1' \
	    $(ECO_RUN)/final.def > $(ECO_SAME_DIR)/moved.def
	@if cmp -s $(ECO_RUN)/final.def $(ECO_SAME_DIR)/moved.def; then echo "eco-unchanged-fails: the copy moved nothing"; exit 1; fi
	@$(call expect_failure,eco-unchanged-fails,$(call eco_unchanged,$(ECO_SAME_DIR)/moved.def,$(ECO_RUN)/final.gds,$(ECO_SAME_DIR)/moved.log),$(ECO_SAME_DIR)/moved.log,differ)

# Equivalence of the ECO netlist with the RTL
# The project's rule runs on a folder that holds the ECO database in place of the placed one,
# beside the base's synthesis.
ECO_EQ := $(ECO_RUN)/equivalence
eco-equivalence: $(ECO_RUN)/final.odb
	@mkdir -p $(ECO_EQ)/stamps
	@ln -sfn $(abspath $(RUN)/synth) $(ECO_EQ)/synth
	@ln -sfn $(abspath $(STAMPS)/synth) $(ECO_EQ)/stamps/synth
	@ln -sfn $(abspath $(ECO_RUN)/final.odb) $(ECO_EQ)/5_place.odb
	@$(MAKE) --no-print-directory equivalence EQ_RUN=$(ECO_EQ)

# Sign-off of the ECO database
eco-signoff: eco
	signoff run $(ECO_CONFIG) --only slack,electrical,clocks,frozen,equiv -j $(THREADS) --out $(BUILD)/signoff/eco_partial

eco-signoff-full: eco
	signoff run $(ECO_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/eco_full

# Figures of every round
eco-report:
	@for round in $(ECO_ROUNDS); do \
	    report=$(ECO_RUN)/round_$$round; \
	    if [ ! -f $${report}_routed.timing.rpt ] || [ ! -f $$report.timing.rpt ] || [ ! -f $$report.changes.rpt ]; then \
	        echo "eco-report: round $$round has not run"; exit 1; fi; \
	    echo "round $$round"; \
	    grep -h "setup_wns_ns\|cells_changed_by_repair\|nets_rerouted" $${report}_routed.timing.rpt | sed 's/^/  /'; \
	    grep -h "^slow\|^fast" $$report.timing.rpt | sed 's/^/  filled /'; \
	    sed 's/^/  /' $$report.changes.rpt; \
	done

.PHONY: eco eco-unchanged eco-unchanged-fails eco-equivalence eco-signoff eco-signoff-full eco-report

# The ECO's design description follows design.json
designs/$(TOP)_eco.json: design.json scripts/eco_design.py
	python3 scripts/eco_design.py $< $@

# The DEFs with the fill as ground wires are kept for the fill's timing runs.
.PRECIOUS: %_fill_grounded.def

# Timing of both databases with their fill, by the sign-off's own extraction
# The sign-off's runs of record read the DEFs, whose fill section its extraction passes over. These
# two runs time the DEFs that carry the same fill as ground wires, and fail as the sign-off's
# slack check fails. Grounded fill loads each wire at least as much as floating fill does.
FILL_SIGNOFF := $(BUILD)/signoff/fill_grounded

fill-signoff-timing: $(RUN)/9_final_fill_grounded.def $(ECO_RUN)/final_fill_grounded.def $(RUN)/9_final.gds $(ECO_RUN)/final.gds
	signoff run $(CONFIG) -D layout=9_final_fill_grounded --only slack -j $(THREADS) --out $(FILL_SIGNOFF)/base
	signoff run $(ECO_CONFIG) -D form=_fill_grounded --only slack -j $(THREADS) --out $(FILL_SIGNOFF)/eco

.PHONY: fill-signoff-timing

# Pictures for the documents, drawn by KLayout from the GDS (flow/layout_image.py)
# The whole base die at 1,800 pixels, and a 200 um window at the worst setup path of the ECO database
# and of the 160 MHz grade, as each one's sign-off run of record timed it, with the fill. The script
# reads the zoom back and refuses it where the path or the Activ fill does not show. All go into doc/
# in 64 colours, and each copy must match its drawing pixel for pixel.
ECO_PATHS   := $(BUILD)/signoff/eco_full/timing/func/slow_1p08V_125C/setup.rpt
GRADE_PATHS := $(BUILD)/signoff/full_160/timing/func/slow_1p08V_125C/setup.rpt

# $(call path_picture,GDS,DEF,sign-off setup report,picture)
path_picture = GDS=$(1) DEF=$(2) PATHS=$(3) OUT=$(4) WIDTH=1600 SPAN=200 $(PYTHON) flow/layout_image.py
eco_picture  = $(call path_picture,$(1),$(ECO_RUN)/final.def,$(ECO_PATHS),$(2))
doc_picture = convert $(1) -colors 64 -define png:exclude-chunks=date,time PNG8:$(2) && compare -metric AE $(1) $(2) null: 2>/dev/null \
    || (echo "pictures: $(2) differs from the drawing $(1)"; exit 1)

pictures: $(RUN)/9_final.gds $(ECO_RUN)/final.gds $(GRADE_RUN)/9_final.gds flow/layout_image.py
	@mkdir -p $(REPORTS)
	@test -f $(ECO_PATHS) || (echo "pictures: no sign-off run of the ECO database ($(ECO_PATHS))"; exit 1)
	@test -f $(GRADE_PATHS) || (echo "pictures: no sign-off run of the 160 MHz grade ($(GRADE_PATHS))"; exit 1)
	@GDS=$(RUN)/9_final.gds OUT=$(REPORTS)/routed_layout.png WIDTH=1800 $(PYTHON) flow/layout_image.py
	@$(call eco_picture,$(ECO_RUN)/final.gds,$(REPORTS)/eco_worst_path.png)
	@$(call path_picture,$(GRADE_RUN)/9_final.gds,$(GRADE_RUN)/9_final.def,$(GRADE_PATHS),$(REPORTS)/grade_160_worst_path.png)
	@$(call doc_picture,$(REPORTS)/routed_layout.png,doc/routed_layout.png)
	@$(call doc_picture,$(REPORTS)/eco_worst_path.png,doc/eco_worst_path.png)
	@$(call doc_picture,$(REPORTS)/grade_160_worst_path.png,doc/grade_160_worst_path.png)

# The zoom must be refused for a window beside the die, which holds none of the path, and for the
# ECO database's GDS without its Activ fill.
PICTURE_CASES := $(ECO_RUN)/cases

path_off_window = WINDOW="-300 0 -100 150" $(call eco_picture,$(ECO_RUN)/final.gds,$(PICTURE_CASES)/path_off_window.png) \
    > $(PICTURE_CASES)/path_off_window.log 2>&1
no_activ_fill = $(call eco_picture,$(PICTURE_CASES)/no_activ_fill.gds,$(PICTURE_CASES)/no_activ_fill.png) \
    > $(PICTURE_CASES)/no_activ_fill.log 2>&1
without_activ_fill = import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
    layout.delete_layer(layout.find_layer(1, 22)); layout.write(sys.argv[2])

pictures-fails: $(ECO_RUN)/final.gds flow/layout_image.py
	@test -f $(ECO_PATHS) || (echo "pictures-fails: no sign-off run of the ECO database ($(ECO_PATHS))"; exit 1)
	@mkdir -p $(PICTURE_CASES)
	@$(PYTHON) -c "$(without_activ_fill)" $(ECO_RUN)/final.gds $(PICTURE_CASES)/no_activ_fill.gds
	@$(call expect_failure,pictures-fails,$(path_off_window),$(PICTURE_CASES)/path_off_window.log,shows [0-9]* pixels of the path)
	@$(call expect_failure,pictures-fails,$(no_activ_fill),$(PICTURE_CASES)/no_activ_fill.log,shows [0-9]* pixels of the Activ fill)

.PHONY: pictures pictures-fails
