# scsi_engine build
#
# make ci is the landing test; make signoff rebuilds every level and judges it.

TOP      := scsi_engine
BUILD    := build
THREADS  ?= 8
CONFIG   := signoff/$(TOP).toml

# Installed kit and flow, where the environment does not name them
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

.PHONY: all ci check-function check-early signoff clean

all: place

include tools/tools.mk
include tools/sim.mk
-include flow/flow.mk
include scripts/checks.mk
-include eco/eco.mk
-include flow/handoff.mk
-include flow/abstract_trial/trial.mk
-include model/model.mk

# Landing checks
CI_CHECKS := check-function xcheck xcheck-fails unit unit-fails place check-floorplan check-floorplan-fails \
             check-flow-fails early equivalence

ci:
	@scripts/ci.sh $(CI_CHECKS)

# Sign-off of the sources: lock, design description, bench, coverage and mutants
check-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# Whole sign-off of both databases and the project's own checks
signoff: route own-checks
	signoff run $(CONFIG) -j $(THREADS) --out $(BUILD)/signoff/full
	$(MAKE) eco designs/$(TOP)_eco.json antenna-strict-eco
	signoff run $(ECO_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/eco_full

clean:
	rm -rf $(BUILD)/*
