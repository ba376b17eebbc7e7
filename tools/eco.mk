# ==============================================================================
#  eco.mk    850 MHz timing ECO on the routed base
# ==============================================================================
# Included by the top Makefile after flow.mk. The rounds run in a build folder
# of their own on a copy of the base's routed database, which stays as the
# base flow left it. Stages keep flow.mk's content stamps, in ECO_BUILD.

# The base folder is taken now, as the ECO stamps below set FLOW_BUILD to
# their own folder.
ECO_BUILD       ?= build/memcache_eco
ECO_BASE_BUILD  := $(FLOW_BUILD)
ECO_BASE        ?= $(ECO_BASE_BUILD)/5_2_route
ECO_BASE_STAMP  ?= $(ECO_BASE_BUILD)/5_2_route.stamp
ECO_SIGNOFF_CFG := signoff/memcache_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/eco

# Round 1 times the base with the router's extraction, as every round does.
# Set ECO_PARASITICS to a sign-off run's parasitics folder of the base (such
# as build/signoff/full/parasitics) to time round 1 with those instead.
ECO_PARASITICS  ?=
ECO_SPEF         = $(if $(ECO_PARASITICS),$(wildcard $(ECO_PARASITICS)/*.spef))

ECO_LAST         = $(ECO_BUILD)/8_2_eco
ECO_INPUTS      := flow/eco.tcl constraints/memcache_eco.func.sdc $(FLOW_CORNERS)

# Each stamp in the ECO folder runs flow.mk's stage with that folder as its
# build. The setting is private, so the base stages that it depends on keep
# their own folder.
$(ECO_BUILD)/%.stamp: private FLOW_BUILD   := $(ECO_BUILD)
$(ECO_BUILD)/%.stamp: private FLOW_LOGS    := $(ECO_BUILD)/logs
$(ECO_BUILD)/%.stamp: private FLOW_REPORTS := $(ECO_BUILD)/reports

.PHONY: eco eco-gds eco-views eco-count eco-count-bad eco-eqcheck eco-equivalence signoff-eco

# ------------------------------------------------------------------------------
#  Rounds
# ------------------------------------------------------------------------------
eco: $(ECO_LAST).stamp

$(ECO_BUILD)/8_1_eco.stamp: $(ECO_BASE_STAMP) FORCE
	$(call flow_stage,8_1_eco,$(ECO_BASE).odb $(ECO_SPEF) $(ECO_INPUTS),\
	  ECO_ROUND=1 ECO_PARASITICS=$(ECO_PARASITICS) FLOW_REPORTS=$(ECO_BUILD)/reports \
	  FLOW_INPUT=$(ECO_BASE).odb FLOW_OUTPUT=$(ECO_BUILD)/8_1_eco $(LAYPNR) -exit flow/eco.tcl)

$(ECO_BUILD)/8_2_eco.stamp: $(ECO_BUILD)/8_1_eco.stamp FORCE
	$(call flow_stage,8_2_eco,$(ECO_BUILD)/8_1_eco.odb $(ECO_INPUTS),\
	  ECO_ROUND=2 ECO_PARASITICS= FLOW_REPORTS=$(ECO_BUILD)/reports \
	  FLOW_INPUT=$(ECO_BUILD)/8_1_eco.odb FLOW_OUTPUT=$(ECO_BUILD)/8_2_eco $(LAYPNR) -exit flow/eco.tcl)

# ------------------------------------------------------------------------------
#  GDS
# ------------------------------------------------------------------------------
eco-gds: $(ECO_BUILD)/9_gds.stamp

$(ECO_BUILD)/9_gds.stamp: $(ECO_LAST).stamp FORCE
	$(call flow_stage,9_gds,$(ECO_LAST).def flow/gds.py flow/eco_gds.py,\
	  $(KLAYOUT) -zz -rd design_def=$(ECO_LAST).def -rd platform=$(GDS_PLATFORM) \
	    -rd macros="fakeram7_256x256 fakeram7_64x256" -rd output=$(ECO_BUILD)/9_final.gds -r flow/eco_gds.py)

# ------------------------------------------------------------------------------
#  Hand-off views at 850 MHz
# ------------------------------------------------------------------------------
# As the base's views, from the last round and the ECO's constraints. With -o
# on the GDS stamp the rounds are not run, and the stage stops here when the
# database or GDS is missing.
ECO_VIEWS     := $(ECO_BUILD)/views
ECO_VIEWS_SDC := constraints/memcache_eco.func.sdc

eco-views: $(ECO_BUILD)/10_views.stamp

$(ECO_BUILD)/10_views.stamp: $(ECO_BUILD)/9_gds.stamp FORCE
	@for input in $(ECO_LAST).odb $(ECO_BUILD)/9_final.gds; do \
	    [ -f $$input ] || { echo "eco-views: $$input is missing"; exit 1; }; \
	done
	$(call flow_stage,10_views,$(ECO_LAST).odb $(ECO_BUILD)/9_final.gds flow/views.tcl flow/settings.tcl \
	    $(ECO_VIEWS_SDC) constraints/memcache.ports.sdc,\
	  $(call flow_views,$(ECO_LAST).odb,$(ECO_BUILD)/9_final.gds,$(ECO_VIEWS_SDC),$(ECO_VIEWS)))

# ------------------------------------------------------------------------------
#  Size of the ECO and its Vt mix
# ------------------------------------------------------------------------------
# Measured over all rounds against the base. The case of
# tests/cases/eco_over_limits.awk must fail on each of its three faults.
eco-count: $(ECO_LAST).stamp
	python3 tests/eco/eco_count.py $(ECO_BASE).def $(ECO_LAST).def

eco-count-bad: $(ECO_LAST).stamp
	@awk -f tests/cases/eco_over_limits.awk $(ECO_LAST).def > $(ECO_BUILD)/eco_over_limits.def
	@if python3 tests/eco/eco_count.py $(ECO_BASE).def $(ECO_BUILD)/eco_over_limits.def \
	    > $(ECO_BUILD)/logs/eco_count_bad.log; then \
	    cat $(ECO_BUILD)/logs/eco_count_bad.log; echo "eco-count: passed an ECO over its limits"; exit 1; \
	fi
	@grep '^FAIL' $(ECO_BUILD)/logs/eco_count_bad.log
	@for fault in changes SLVT macros; do \
	    grep -q "^FAIL $$fault" $(ECO_BUILD)/logs/eco_count_bad.log || { echo "eco-count: missed $$fault"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
#  Equivalence of the ECO netlist with the frozen RTL
# ------------------------------------------------------------------------------
# As the placed netlist's check, with the same reference and the hints of the
# base's synthesis, and the SLVT views added for the swapped cells.
ECO_EQCHECK_LIBS = $(EQCHECK_LIBS) \
                   $(foreach lib,SEQ_SLVT_SS_nldm_220123.lib INVBUF_SLVT_SS_nldm_220122.lib.gz \
                     SIMPLE_SLVT_SS_nldm_211120.lib.gz AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz,\
                     $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(lib))
ECO_EQCHECK_DIR  = $(ECO_BUILD)/eqcheck
ECO_HINTS       ?= $(FLOW_BUILD)/synth/hints

eco-equivalence: eco-eqcheck

eco-eqcheck: $(ECO_LAST).stamp
	rm -rf $(ECO_EQCHECK_DIR)
	mkdir -p $(ECO_EQCHECK_DIR)/inputs $(ECO_BUILD)/logs
	$(GATESYN) ref --top memcache $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  --findings $(ECO_EQCHECK_DIR)/inputs/ref.findings -o $(ECO_EQCHECK_DIR)/inputs/memcache.ref.v $(FLOW_RTL)
	cp -r $(ECO_HINTS) $(ECO_EQCHECK_DIR)/inputs/hints
	FLOW_INPUT=$(ECO_LAST).odb EQCHECK_NETLIST=$(ECO_EQCHECK_DIR)/inputs/memcache.net.v \
	  $(LAYPNR) -exit tools/eqcheck_netlist.tcl > $(ECO_BUILD)/logs/eqcheck_netlist.log 2>&1
	sed -e "s|@LIBERTY@|$(subst $(flow_space),$(flow_comma) ,$(strip $(foreach lib,$(ECO_EQCHECK_LIBS),'$(lib)')))|" \
	  tools/eqcheck.yaml > $(ECO_EQCHECK_DIR)/memcache.eqcheck.yaml
	cd $$(realpath $(ECO_EQCHECK_DIR)) && $(EQCHECK) --config memcache.eqcheck.yaml

# ------------------------------------------------------------------------------
#  Sign-off at 850 MHz
# ------------------------------------------------------------------------------
signoff-eco: eco-gds eco-views eco-eqcheck eco-count eco-count-bad
	signoff run $(ECO_SIGNOFF_CFG) -j 8 --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS)
