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
	@echo "make signoff    both databases to GDS and views, their whole sign-off runs side by side, and every own check"
	@echo "make eco        the 850 MHz ECO rounds on the routed base, in build/memcache_eco"
	@echo "make eco-views  the hand-off views of the ECO database, in build/memcache_eco/views"
	@echo "make signoff-eco  the ECO's GDS, views, equivalence, size check and its sign-off run alone"

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

test ci: tools-present ci-function ci-flow ci-early port-arcs port-arcs-bad

ci-function: bench bench-banks4 bench-keys bench-short-reset bench-bad bench-bad-victim bench-bad-keys bench-bad-apb bench-bad-sharers bench-bad-room
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

ci-flow: place flow_check flow_check_bad equivalence four-state

ci-early: place
	signoff run $(SIGNOFF_CFG) --early $(FLOW_BUILD)/3_3_place.def -j 8 --out $(SIGNOFF_OUT)/early

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both databases are rebuilt, and their whole runs go side by side in
# folders of their own while the project's own checks run. Here the
# clock-raise ECO's first round is timed by the router's extraction, as no
# sign-off parasitics exist yet on a clean checkout. SIGNOFF_FLAGS=--record
# writes each run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 6
SIGNOFF_LOGS  := $(SIGNOFF_OUT)/logs
SIGNOFF_MAKE   = $(MAKE) --no-print-directory ECO_PARASITICS=

.PHONY: signoff-inputs signoff-own signoff-after scan-eco views-sums views-sums-bad views-sums-update

signoff:
	@$(SIGNOFF_MAKE) signoff-inputs
	@mkdir -p $(SIGNOFF_LOGS)
	@whole_run() { signoff run $$1 -j $(SIGNOFF_JOBS) --out $$2 $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$$3.log 2>&1; }; \
	whole_run $(SIGNOFF_CFG) $(SIGNOFF_OUT)/full full & base=$$!; \
	whole_run $(ECO_SIGNOFF_CFG) $(ECO_SIGNOFF_OUT) eco & eco=$$!; \
	echo "signoff: whole runs of the base and the clock-raise ECO started, logs in $(SIGNOFF_LOGS)"; \
	status=0; \
	$(SIGNOFF_MAKE) -k signoff-own || { status=1; echo "signoff: an own check failed"; }; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	for log in full eco; do echo "$$log: $$(tail -n 1 $(SIGNOFF_LOGS)/$$log.log)"; done; \
	$(SIGNOFF_MAKE) -k signoff-after || { status=1; echo "signoff: an own check failed"; }; \
	exit $$status

signoff-inputs: gds views eco-gds eco-views

# The checks that need no sign-off output
signoff-own: four-state four-state-netlist scan scan-eco flow_check flow_check_bad eco-equivalence eco-count eco-count-bad \
             port-arcs port-arcs-bad views-sums views-sums-bad

# The checks that read the whole runs' reports
signoff-after: macro-markers macro-markers-bad eco-macro-markers

# ----------------------------------------------------------------------------
# Scan shift on the ECO database
# ----------------------------------------------------------------------------
scan-eco: $(ECO_LAST).stamp
	@$(MAKE) --no-print-directory scan SCAN_DB=$(ECO_LAST).odb SCAN_DIR=build/scan_eco

# ----------------------------------------------------------------------------
# Rebuilt views against their recorded sums
# ----------------------------------------------------------------------------
# The sums of the databases' views stand in views/memcache.sha256 and
# views/eco/memcache.sha256. A list with one sum changed must fail.
VIEW_FOLDERS = views:$(FLOW_VIEWS) views/eco:$(ECO_VIEWS)

views-sums: $(FLOW_BUILD)/7_views.stamp $(ECO_BUILD)/10_views.stamp
	@status=0; \
	for pair in $(VIEW_FOLDERS); do \
	    python3 tests/views/check_sums.py $${pair%%:*}/memcache.sha256 $${pair#*:} || status=1; \
	done; \
	exit $$status

views-sums-bad: $(FLOW_BUILD)/7_views.stamp
	@mkdir -p $(SIGNOFF_OUT)/cases
	@sed -e '0,/^[0-9a-f]/s/^\([0-9a-f]\{63\}\)[0-9a-f]/\1x/' views/memcache.sha256 > $(SIGNOFF_OUT)/cases/views_bad.sha256
	@if python3 tests/views/check_sums.py $(SIGNOFF_OUT)/cases/views_bad.sha256 $(FLOW_VIEWS) \
	    > $(SIGNOFF_OUT)/cases/views_bad.log; then \
	    echo "views-sums: passed a list with a changed sum"; exit 1; \
	else \
	    grep '^FAIL' $(SIGNOFF_OUT)/cases/views_bad.log; \
	    echo "views-sums: the list with a changed sum fails, as it must"; \
	fi

views-sums-update: $(FLOW_BUILD)/7_views.stamp $(ECO_BUILD)/10_views.stamp
	@for pair in $(VIEW_FOLDERS); do \
	    list=$${pair%%:*}/memcache.sha256; \
	    { echo "# SHA-256 of the views that make views-sums-update read in $${pair#*:}."; \
	      ( cd $${pair#*:} && sha256sum $(VIEW_FILES) ); \
	    } > $$list.new && mv $$list.new $$list || exit 1; \
	done

VIEW_FILES := memcache.lef memcache_slow.lib memcache_typical.lib memcache_fast.lib memcache.func.sdc \
              memcache.v memcache.gds memcache_slow.spef memcache_typical.spef memcache_fast.spef

# ----------------------------------------------------------------------------
# Stand-in for the pending DRC item M4.S.2 (signoff/pending)
# ----------------------------------------------------------------------------
# Every M4.S.2 marker of the whole run must lie inside an SRAM, between a pin
# and that macro's own supply bar; the case with a marker in the cell area
# must fail.

MACRO_LEFS    := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
DRC_MARKERS   := $(SIGNOFF_OUT)/full/drc/violations.txt

.PHONY: macro-markers macro-markers-bad eco-macro-markers

macro-markers:
	python3 tests/drc/macro_markers.py $(DRC_MARKERS) $(FLOW_BUILD)/5_2_route.def $(MACRO_LEFS)

eco-macro-markers:
	python3 tests/drc/macro_markers.py $(ECO_SIGNOFF_OUT)/drc/violations.txt $(ECO_LAST).def $(MACRO_LEFS)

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
