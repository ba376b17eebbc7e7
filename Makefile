# ============================================================================
# Makefile : memcache build, checks and sign-off
# ============================================================================

SHELL         := /bin/bash
SIGNOFF_CFG   := signoff/memcache.toml
SIGNOFF_OUT   := build/signoff

include tools/sim.mk
include tools/four_state.mk
include tools/flow.mk
include models/model.mk
include tools/ci.mk
include tools/scan.mk

.DEFAULT_GOAL := help

.PHONY: help test ci ci-function ci-flow ci-early signoff signoff-function picture

help:
	@echo "make test       the checks that CI runs (function, flow to global placement, equivalence, early sign-off)"
	@echo "make bench      every testbench run in the simulator"
	@echo "make place      synthesis, floorplan, pins, grid, scan and placement"
	@echo "make model      the protocol models (outside CI)"
	@echo "make scan       the scan shift test on the stitched netlist"
	@echo "make signoff    every stage to GDS, the project's own checks and the whole sign-off run"

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

test ci: tools-present ci-function ci-flow ci-early

ci-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

ci-flow: place flow_check flow_check_bad equivalence four-state

ci-early: place
	signoff run $(SIGNOFF_CFG) --early $(FLOW_BUILD)/3_3_place.def -j 8 --out $(SIGNOFF_OUT)/early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff: gds four-state scan
	signoff run $(SIGNOFF_CFG) -j 8 --out $(SIGNOFF_OUT)/full
