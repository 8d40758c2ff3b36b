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
# Round 1 reads those of the base, every later round those of the round before it.
# One run writes the files of every corner.
ECO_SIGNOFF := $(BUILD)/signoff/eco_rounds

$(ECO_SIGNOFF)/base/parasitics/slow_1p08V_125C.spef: $(RUN)/9_final.odb $(RUN)/9_final.gds
	@mkdir -p $(ECO_LOGS)
	@echo "eco: sign-off parasitics of the base"
	@signoff run $(CONFIG) --only parasitics -j $(THREADS) --out $(ECO_SIGNOFF)/base > $(ECO_LOGS)/parasitics_base.log 2>&1 \
	    || (tail -5 $(ECO_LOGS)/parasitics_base.log; exit 1)

$(ECO_SIGNOFF)/round_%/parasitics/slow_1p08V_125C.spef: $(ECO_RUN)/round_%.odb $(ECO_RUN)/round_%.gds
	@mkdir -p $(ECO_LOGS)
	@echo "eco: sign-off parasitics of round $*"
	@signoff run $(ECO_CONFIG) -D round=round_$* --only parasitics -j $(THREADS) --out $(ECO_SIGNOFF)/round_$* \
	    > $(ECO_LOGS)/parasitics_round_$*.log 2>&1 || (tail -5 $(ECO_LOGS)/parasitics_round_$*.log; exit 1)

# Rounds
# Rounds are numbered from 1 up, and each reads the database of the one before, the base for the first.
eco_previous = $(word $(1),0 $(ECO_ROUNDS))
eco_source   = $(if $(filter 0,$(call eco_previous,$(1))),base,round_$(call eco_previous,$(1)))
eco_input    = $(if $(filter 0,$(call eco_previous,$(1))),$(RUN)/9_final,$(ECO_RUN)/round_$(call eco_previous,$(1)))
eco_spef     = $(ECO_SIGNOFF)/$(call eco_source,$(1))/parasitics/$(2).spef

define eco_round
$(ECO_RUN)/round_$(1).odb: eco/round_$(1).tcl $(call eco_input,$(1)).odb $(call eco_spef,$(1),slow_1p08V_125C) $(ECO_SCRIPTS)
	@mkdir -p $(ECO_LOGS)
	@echo "eco: round $(1)"; start=$$$$(date +%s); \
	if IN=$(call eco_input,$(1)).odb OUT=$(ECO_RUN)/round_$(1) CORNERS="slow fast" CLOCK_TREE_BUILT=1 CORE_PERIOD=$(ECO_PERIOD) \
	    SPEF_SLOW=$(call eco_spef,$(1),slow_1p08V_125C) SPEF_FAST=$(call eco_spef,$(1),fast_1p32V_m40C) \
	    $(LAYOUT) eco/round_$(1).tcl > $(ECO_LOGS)/round_$(1).log 2>&1; \
	then echo "eco: round $(1), $$$$(( $$$$(date +%s) - start )) s"; else tail -20 $(ECO_LOGS)/round_$(1).log; exit 1; fi
	@grep -h "^routed\|cells_changed_by_repair" $(ECO_RUN)/round_$(1).timing.rpt
	@BASE_DEF=$(RUN)/9_final.def ECO_DEF=$(ECO_RUN)/round_$(1).def OUT=$(ECO_RUN)/round_$(1).changes.rpt \
	    ECO_ALLOWANCE_PCT=$(ECO_ALLOWANCE_PCT) $(LAYOUT) eco/count_changes.tcl > $(ECO_LOGS)/changes_round_$(1).log 2>&1 \
	    || (tail -3 $(ECO_LOGS)/changes_round_$(1).log; rm -f $$@; exit 1)
	@grep -h "^changed" $(ECO_LOGS)/changes_round_$(1).log
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

# A later round's parasitics need the GDS of the round before, which make would delete.
.PRECIOUS: $(ECO_RUN)/round_%.gds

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
	    if [ ! -f $$report.timing.rpt ] || [ ! -f $$report.changes.rpt ]; then echo "eco-report: round $$round has not run"; exit 1; fi; \
	    echo "round $$round"; \
	    grep -h "setup_wns_ns\|cells_changed_by_repair\|nets_rerouted" $$report.timing.rpt | sed 's/^/  /'; \
	    sed 's/^/  /' $$report.changes.rpt; \
	done

.PHONY: eco eco-equivalence eco-signoff eco-signoff-full eco-report

# The ECO's design description follows design.json
designs/$(TOP)_eco.json: design.json scripts/eco_design.py
	python3 scripts/eco_design.py $< $@
