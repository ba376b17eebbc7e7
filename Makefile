# ============================================================================
# Makefile : memcache build, checks and sign-off
# ============================================================================

SHELL         := /bin/bash
SIGNOFF_CFG   := signoff/memcache.toml
SIGNOFF_OUT   := build/signoff

include tools/sim.mk
include tools/four_state.mk
include tools/flow.mk
include tools/eco.mk
include models/model.mk
include tools/ci.mk
include tools/scan.mk

.DEFAULT_GOAL := help

.PHONY: help test ci ci-function ci-flow ci-early signoff signoff-function picture

help:
	@echo "make test       the checks that CI runs (function, flow to global placement, equivalence, early sign-off)"
	@echo "make bench      every testbench run in the simulator"
	@echo "make bench-banks4  one workload run of the testbench with four banks"
	@echo "make bench-keys    the reservation keys taken past bit 22 (6.7 million cycles)"
	@echo "make bench-short-reset  the listed miss: core resets shorter than three clock edges"
	@echo "make place      synthesis, floorplan, pins, grid, scan and placement"
	@echo "make model      the protocol models (outside CI)"
	@echo "make scan       the scan shift test on the stitched netlist"
	@echo "make views      the hand-off views of the routed block (GDS, LEF, Liberty and SPEF by corner, netlist, SDC)"
	@echo "make signoff    every stage to GDS, the views, the project's own checks and the whole sign-off run"
	@echo "make eco        the 850 MHz ECO rounds on the routed base, in build/memcache_eco"
	@echo "make eco-views  the hand-off views of the ECO database, in build/memcache_eco/views"
	@echo "make signoff-eco  the ECO's GDS, views, equivalence, size check and its sign-off run"

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

test ci: tools-present ci-function ci-flow ci-early port-arcs port-arcs-bad

ci-function: bench bench-banks4 bench-keys bench-short-reset bench-bad bench-bad-victim bench-bad-keys
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

ci-flow: place flow_check flow_check_bad equivalence four-state

ci-early: place
	signoff run $(SIGNOFF_CFG) --early $(FLOW_BUILD)/3_3_place.def -j 8 --out $(SIGNOFF_OUT)/early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: gds views four-state scan
	signoff run $(SIGNOFF_CFG) -j 8 --out $(SIGNOFF_OUT)/full $(SIGNOFF_FLAGS); \
	status=$$?; $(MAKE) --no-print-directory macro-markers macro-markers-bad || status=1; exit $$status

# ----------------------------------------------------------------------------
# Stand-in for the pending DRC item M4.S.2 (signoff/pending)
# ----------------------------------------------------------------------------
# Every M4.S.2 marker of the whole run must lie inside an SRAM, between a pin
# and that macro's own supply bar; the case with a marker in the cell area
# must fail.

MACRO_LEFS    := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
DRC_MARKERS   := $(SIGNOFF_OUT)/full/drc/violations.txt

.PHONY: macro-markers macro-markers-bad

macro-markers:
	python3 tests/drc/macro_markers.py $(DRC_MARKERS) $(FLOW_BUILD)/5_2_route.def $(MACRO_LEFS)

macro-markers-bad:
	@mkdir -p $(SIGNOFF_OUT)/cases
	@cat $(DRC_MARKERS) tests/cases/drc_marker_in_cells.txt > $(SIGNOFF_OUT)/cases/violations_bad.txt
	@if python3 tests/drc/macro_markers.py $(SIGNOFF_OUT)/cases/violations_bad.txt \
	    $(FLOW_BUILD)/5_2_route.def $(MACRO_LEFS); then \
	    echo "macro-markers: passed a marker in the cell area"; exit 1; \
	else \
	    echo "macro-markers: the case with a marker in the cell area fails, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Port arcs of the committed timing models (hand-off notes, section 5)
# ----------------------------------------------------------------------------
.PHONY: port-arcs port-arcs-bad

port-arcs:
	python3 runs/port_arcs.py views/memcache_slow.lib views/memcache_fast.lib
	python3 runs/port_arcs.py views/eco/memcache_slow.lib views/eco/memcache_fast.lib

port-arcs-bad:
	@if python3 runs/port_arcs.py tests/cases/port_arcs_missing_group.lib tests/cases/port_arcs_missing_group.lib; then \
	    echo "port-arcs: passed a model without rsp_ arcs"; exit 1; \
	else \
	    echo "port-arcs: the model without rsp_ arcs fails, as it must"; \
	fi
