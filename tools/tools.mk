# Tool commands

SYNTH    := gatesyn
PNR      := laypnr
EQCHECK  := eqcheck
SIM      := poppy

# Synthesis reads its settings from the environment (tools/synth.tcl)
SYNTHESIZE = $(SYNTH) tools/synth.tcl

# Cell count and slack lines of a synthesis log
synth_summary = grep -h "FLOW-040" $(1) | cut -c1-160

# Overflow lines of a global route log
route_summary = grep -h "GRT-9010\|GRT-0119\|GRT-0116" $(1)

# Layout scripts: $(LAYOUT) script.tcl
LAYOUT = $(PNR) -threads $(THREADS) -exit

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(EQCHECK) --version; $(SIM) --version

empty :=
space := $(empty) $(empty)
comma := ,

# Equivalence of the placed netlist with the RTL
# The checker refuses inputs in its working folder and paths through a link, so it runs in the real
# folder under build/ with the reference, the netlist and the synthesis stages one level below.
EQ_RUN  := $(BUILD)/$(TOP)
EQ_DIR  := $(EQ_RUN)/eqcheck
EQ_WALL := 1500

$(EQ_DIR)/ref/ref.v: $(EQ_RUN)/stamps/synth
	@mkdir -p $(@D) $(EQ_RUN)/logs
	@echo "equivalence: reference"; $(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $@ -f $(RTL_FILES) > $(EQ_RUN)/logs/eqcheck_ref.log 2>&1 || (tail -5 $(EQ_RUN)/logs/eqcheck_ref.log; exit 1)

$(EQ_DIR)/net/$(TOP).v: $(EQ_RUN)/5_place.odb tools/eq_netlist.tcl
	@mkdir -p $(@D) $(EQ_RUN)/logs
	@echo "equivalence: placed netlist"; IN=$(EQ_RUN)/5_place.odb OUT=$@ $(LAYOUT) tools/eq_netlist.tcl \
	    > $(EQ_RUN)/logs/eqcheck_netlist.log 2>&1 || (tail -5 $(EQ_RUN)/logs/eqcheck_netlist.log; exit 1)

$(EQ_DIR)/job.yaml: tools/eqcheck.job $(EQ_RUN)/synth/$(TOP).v
	@mkdir -p $(@D)
	@rm -rf $(EQ_DIR)/stages
	@cp -r $(EQ_RUN)/synth/stages $(EQ_DIR)/stages
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))|' \
	    -e 's|@WALL@|$(EQ_WALL)|' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.job > $@

equivalence: $(EQ_DIR)/ref/ref.v $(EQ_DIR)/net/$(TOP).v $(EQ_DIR)/job.yaml
	@echo "equivalence: checking"; cd $(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: not proved (exit $$status)"; exit 1; fi

versions:
	@$(TOOL_VERSIONS)

.PHONY: equivalence versions
