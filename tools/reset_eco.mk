# ==============================================================================
#  reset_eco.mk    functional ECO of the port gates at 850 MHz
# ==============================================================================
# Included by the top Makefile after eco.mk. The frozen RTL, testbench and
# constraints are copied into RESET_ECO_SRC and patched there with
# eco/reset_eco.patch; rtl/, tb/ and constraints/ stay as they are. The
# patched RTL is synthesized, and its changed cones are copied into the
# routed 850 MHz database, which stays as eco.mk left it.

RESET_ECO_BUILD   ?= build/memcache_reset_eco
RESET_ECO_OLD     := $(FLOW_BUILD)/1_synth
RESET_ECO_SRC     := $(RESET_ECO_BUILD)/src
RESET_ECO_PATCH   := eco/reset_eco.patch
RESET_ECO_START    = $(ECO_LAST)
RESET_ECO_LAST    := $(RESET_ECO_BUILD)/11_2_reset_eco
RESET_ECO_SDC     := $(RESET_ECO_SRC)/constraints/memcache_eco.func.sdc
RESET_ECO_SIGNOFF ?= build/signoff/reset_eco
RESET_ECO_SIGNOFF_CFG := signoff/memcache_reset_eco.toml
RESET_ECO_SOURCES := $(FLOW_RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv)) model/memcache_model.sv \
                     $(sort $(wildcard constraints/*.sdc)) design.json
RESET_ECO_RTL      = $(sort $(filter %_pkg.sv,$(wildcard $(RESET_ECO_SRC)/rtl/*.sv))) \
                     $(sort $(filter-out %_pkg.sv,$(wildcard $(RESET_ECO_SRC)/rtl/*.sv)))
RESET_ECO_LEFS    := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
                     asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeram7_64x256.lef)
RESET_ECO_LIBS    := $(foreach vt,R L SL,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_,\
                     SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz AO_$(vt)VT_SS_nldm_211120.lib.gz \
                     OA_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz))

$(RESET_ECO_BUILD)/%.stamp: private FLOW_BUILD   := $(RESET_ECO_BUILD)
$(RESET_ECO_BUILD)/%.stamp: private FLOW_LOGS    := $(RESET_ECO_BUILD)/logs
$(RESET_ECO_BUILD)/%.stamp: private FLOW_REPORTS := $(RESET_ECO_BUILD)/reports

.PHONY: reset-eco-raw-reset reset-eco-raw-reset-bad
.PHONY: reset-eco-source reset-eco reset-eco-gds reset-eco-views reset-eco-lead reset-eco-lead-bad reset-eco-count \
        reset-eco-equivalence reset-eco-scan reset-eco-four-state reset-eco-bench reset-eco-bench-bad \
        reset-eco-checks signoff-reset-eco

# ------------------------------------------------------------------------------
#  Patched sources
# ------------------------------------------------------------------------------
reset-eco-source: $(RESET_ECO_BUILD)/0_source.stamp

$(RESET_ECO_BUILD)/0_source.stamp: FORCE
	$(call flow_stage,0_source,$(RESET_ECO_PATCH) $(RESET_ECO_SOURCES) flow/eco_design.py,\
	  rm -rf $(RESET_ECO_SRC) && mkdir -p $(RESET_ECO_SRC) && \
	  cp -r rtl tb model constraints design.json $(RESET_ECO_SRC)/ && \
	  patch --batch --forward -p1 -d $(RESET_ECO_SRC) < $(RESET_ECO_PATCH) && \
	  python3 flow/eco_design.py $(RESET_ECO_SRC))

# ------------------------------------------------------------------------------
#  Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# The synthesis script reads its constraints from the folder it runs in, so
# it runs in the patched copy.
$(RESET_ECO_BUILD)/1_synth.stamp: $(RESET_ECO_BUILD)/0_source.stamp FORCE
	$(call flow_stage,1_synth,$(RESET_ECO_BUILD)/0_source.stamp tools/synth.tcl,\
	  cd $(RESET_ECO_SRC) && $(GATESYN) --run-record $(CURDIR)/$(RESET_ECO_BUILD)/1_synth.record.json \
	    $(CURDIR)/tools/synth.tcl $(CURDIR)/$(RESET_ECO_BUILD)/synth $(patsubst $(RESET_ECO_SRC)/%,%,$(RESET_ECO_RTL)) && \
	  cd $(CURDIR) && cp $(RESET_ECO_BUILD)/synth/memcache.synth.v $(RESET_ECO_BUILD)/1_synth.v)

# ------------------------------------------------------------------------------
#  Changed cones and the layout patch
# ------------------------------------------------------------------------------
$(RESET_ECO_BUILD)/11_1_cones.stamp: $(RESET_ECO_BUILD)/1_synth.stamp $(RESET_ECO_OLD).stamp FORCE
	$(call flow_stage,11_1_cones,$(RESET_ECO_OLD).v $(RESET_ECO_BUILD)/1_synth.v flow/eco_cones.py,\
	  python3 flow/eco_cones.py $(RESET_ECO_OLD).v $(RESET_ECO_BUILD)/1_synth.v $(RESET_ECO_BUILD)/cones.tcl \
	    --lef $(RESET_ECO_LEFS) --lib $(RESET_ECO_LIBS))

reset-eco: $(RESET_ECO_LAST).stamp

$(RESET_ECO_LAST).stamp: $(RESET_ECO_BUILD)/11_1_cones.stamp $(ECO_LAST).stamp FORCE
	$(call flow_stage,11_2_reset_eco,$(RESET_ECO_START).odb $(RESET_ECO_BUILD)/cones.tcl flow/reset_eco.tcl \
	    $(RESET_ECO_SDC) $(RESET_ECO_SRC)/constraints/memcache.ports.sdc $(FLOW_CORNERS),\
	  ECO_CONES=$(RESET_ECO_BUILD)/cones.tcl ECO_SDC=$(RESET_ECO_SDC) FLOW_REPORTS=$(RESET_ECO_BUILD)/reports \
	  FLOW_INPUT=$(RESET_ECO_START).odb FLOW_OUTPUT=$(RESET_ECO_LAST) $(LAYPNR) -exit flow/reset_eco.tcl)

# ------------------------------------------------------------------------------
#  Macro clock lead after the patch's routing
# ------------------------------------------------------------------------------
# The macros must still lead their feeding registers by 45 ps at the fast
# corner. The clock report reads the base's constraints, as the lead does not
# depend on the period.
reset-eco-lead: $(RESET_ECO_BUILD)/11_3_report.stamp
	python3 flow/check_lead.py $(RESET_ECO_BUILD)/reports/11_2_reset_eco.clock.txt 45

reset-eco-lead-bad:
	@if python3 flow/check_lead.py tests/cases/clock_lead_short.txt 45; then \
	  echo "check_lead: passed a macro that leads by 41.2 ps"; exit 1; \
	else \
	  echo "check_lead: the report with a short lead fails, as it must"; \
	fi

$(RESET_ECO_BUILD)/11_3_report.stamp: $(RESET_ECO_LAST).stamp FORCE
	$(call flow_stage,11_3_report,$(RESET_ECO_LAST).odb flow/report_clock.tcl $(FLOW_CORNERS),\
	  FLOW_REPORTS=$(RESET_ECO_BUILD)/reports \
	  FLOW_INPUT=$(RESET_ECO_LAST).odb FLOW_OUTPUT=$(RESET_ECO_LAST) $(LAYPNR) -exit flow/report_clock.tcl)

# ------------------------------------------------------------------------------
#  No path from a raw reset pin to a port
# ------------------------------------------------------------------------------
# The 850 MHz database as delivered gates its ports with the raw pins, so the
# check must fail on it.
reset-eco-raw-reset: $(RESET_ECO_LAST).stamp
	@FLOW_INPUT=$(RESET_ECO_LAST).odb $(LAYPNR) -exit flow/check_raw_reset.tcl > $(RESET_ECO_BUILD)/logs/raw_reset.log 2>&1; \
	status=$$?; grep '^check_raw_reset' $(RESET_ECO_BUILD)/logs/raw_reset.log; exit $$status

reset-eco-raw-reset-bad: $(RESET_ECO_LAST).stamp
	@if FLOW_INPUT=$(RESET_ECO_START).odb $(LAYPNR) -exit flow/check_raw_reset.tcl > $(RESET_ECO_BUILD)/logs/raw_reset_bad.log 2>&1; then \
	  echo "check_raw_reset: passed the 850 MHz database, whose ports follow the raw pins"; exit 1; \
	else \
	  grep '^check_raw_reset: .* reaches' $(RESET_ECO_BUILD)/logs/raw_reset_bad.log; \
	  echo "check_raw_reset: the 850 MHz database fails, as it must"; \
	fi

# ------------------------------------------------------------------------------
#  GDS and views at 850 MHz
# ------------------------------------------------------------------------------
RESET_ECO_VIEWS := $(RESET_ECO_BUILD)/views

reset-eco-gds: $(RESET_ECO_BUILD)/12_gds.stamp

$(RESET_ECO_BUILD)/12_gds.stamp: $(RESET_ECO_LAST).stamp FORCE
	$(call flow_stage,12_gds,$(RESET_ECO_LAST).def flow/gds.py flow/eco_gds.py,\
	  $(KLAYOUT) -zz -rd design_def=$(RESET_ECO_LAST).def -rd platform=$(GDS_PLATFORM) \
	    -rd macros="fakeram7_256x256 fakeram7_64x256" -rd output=$(RESET_ECO_BUILD)/12_final.gds -r flow/eco_gds.py)

reset-eco-views: $(RESET_ECO_BUILD)/13_views.stamp

$(RESET_ECO_BUILD)/13_views.stamp: $(RESET_ECO_BUILD)/12_gds.stamp FORCE
	$(call flow_stage,13_views,$(RESET_ECO_LAST).odb $(RESET_ECO_BUILD)/12_final.gds flow/views.tcl flow/settings.tcl \
	    $(RESET_ECO_SDC) $(RESET_ECO_SRC)/constraints/memcache.ports.sdc,\
	  $(call flow_views,$(RESET_ECO_LAST).odb,$(RESET_ECO_BUILD)/12_final.gds,$(RESET_ECO_SDC),$(RESET_ECO_VIEWS)))

# ------------------------------------------------------------------------------
#  Size against the routed base, over the clock-raise rounds and the patch
# ------------------------------------------------------------------------------
reset-eco-count: $(RESET_ECO_LAST).stamp
	python3 tests/eco/eco_count.py --functional $(ECO_BASE).def $(RESET_ECO_LAST).def

# ------------------------------------------------------------------------------
#  Equivalence of the patched layout with the patched RTL
# ------------------------------------------------------------------------------
RESET_ECO_EQCHECK_DIR = $(RESET_ECO_BUILD)/eqcheck

reset-eco-equivalence: $(RESET_ECO_LAST).stamp
	rm -rf $(RESET_ECO_EQCHECK_DIR)
	mkdir -p $(RESET_ECO_EQCHECK_DIR)/inputs $(RESET_ECO_BUILD)/logs
	$(GATESYN) ref --top memcache $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  --findings $(RESET_ECO_EQCHECK_DIR)/inputs/ref.findings -o $(RESET_ECO_EQCHECK_DIR)/inputs/memcache.ref.v \
	  $(RESET_ECO_RTL)
	cp -r $(RESET_ECO_BUILD)/synth/hints $(RESET_ECO_EQCHECK_DIR)/inputs/hints
	FLOW_INPUT=$(RESET_ECO_LAST).odb EQCHECK_NETLIST=$(RESET_ECO_EQCHECK_DIR)/inputs/memcache.net.v \
	  $(LAYPNR) -exit tools/eqcheck_netlist.tcl > $(RESET_ECO_BUILD)/logs/eqcheck_netlist.log 2>&1
	sed -e "s|@LIBERTY@|$(subst $(flow_space),$(flow_comma) ,$(strip $(foreach lib,$(ECO_EQCHECK_LIBS),'$(lib)')))|" \
	  tools/eqcheck.yaml > $(RESET_ECO_EQCHECK_DIR)/memcache.eqcheck.yaml
	cd $$(realpath $(RESET_ECO_EQCHECK_DIR)) && $(EQCHECK) --config memcache.eqcheck.yaml

# ------------------------------------------------------------------------------
#  Patched testbench
# ------------------------------------------------------------------------------
# The frozen runs and the reset runs of the patch, on the patched RTL.
# Sign-off's bench takes at most 12 runs, so its list has the reset cases in
# one run, resets, which repeats each of them. The
# run that releases rst_n first on a warm reset of both domains breaks the
# reset order of the integration notes, and must fail with a stale fill.
RESET_ECO_BENCH := build/bench/reset_eco
RESET_ECO_RUNS  := $(BENCH_RUNS) short_reset1 short_reset2 core_pulse0 core_pulse1 core_pulse2 core_pulse3 \
                   apb_pulse0 apb_pulse1 apb_pulse2 warm_reset resets

RUN_core_pulse0           := +test=core_pulse +seed=12 +reset_edges=0
RUN_core_pulse1           := +test=core_pulse +seed=12 +reset_edges=1
RUN_core_pulse2           := +test=core_pulse +seed=12 +reset_edges=2
RUN_core_pulse3           := +test=core_pulse +seed=12 +reset_edges=3
RUN_apb_pulse0            := +test=apb_pulse +seed=13 +reset_edges=0
RUN_apb_pulse1            := +test=apb_pulse +seed=13 +reset_edges=1
RUN_apb_pulse2            := +test=apb_pulse +seed=13 +reset_edges=2
RUN_warm_reset            := +test=warm_reset +seed=14
RUN_resets                := +test=resets +seed=15
RUN_warm_reset_core_first := +test=warm_reset +seed=14 +core_release_first
RESET_ECO_BAD_MESSAGE     := filled with the stale read data

$(RESET_ECO_BENCH)/files.f: $(RESET_ECO_BUILD)/0_source.stamp
	mkdir -p $(@D)
	printf '%s\n' $(sort $(wildcard $(RESET_ECO_SRC)/tb/models/*.sv)) $(RESET_ECO_RTL) $(RESET_ECO_SRC)/model/memcache_model.sv \
	  $(RESET_ECO_SRC)/tb/memcache_tb_pkg.sv $(RESET_ECO_SRC)/tb/memcache_tb.sv > $@

reset-eco-bench: $(call bench_build,$(RESET_ECO_BENCH))
	@status=0; \
	$(foreach run,$(RESET_ECO_RUNS),{ $(call bench_run,$(run),$(RESET_ECO_BENCH)); } || status=1;) \
	exit $$status

reset-eco-bench-bad: $(call bench_build,$(RESET_ECO_BENCH))
	@if $(call bench_run,warm_reset_core_first,$(RESET_ECO_BENCH)) > /dev/null; then \
	  echo "warm_reset_core_first: FAIL, the run passed with rst_n released first"; exit 1; \
	elif grep -q '$(RESET_ECO_BAD_MESSAGE)' $(RESET_ECO_BENCH)/warm_reset_core_first.log; then \
	  echo "warm_reset_core_first: fails as it must: $$(grep -m 1 '$(RESET_ECO_BAD_MESSAGE)' $(RESET_ECO_BENCH)/warm_reset_core_first.log)"; \
	else \
	  echo "warm_reset_core_first: FAIL, the run failed for another reason ($(RESET_ECO_BENCH)/warm_reset_core_first.log)"; exit 1; \
	fi

# ------------------------------------------------------------------------------
#  Scan shift and four-state reset on the patched layout
# ------------------------------------------------------------------------------
RESET_ECO_SCAN := build/scan_reset_eco

reset-eco-scan: $(RESET_ECO_LAST).stamp
	@$(MAKE) --no-print-directory scan SCAN_DB=$(RESET_ECO_LAST).odb SCAN_DIR=$(RESET_ECO_SCAN)

# The four-state testbench reads the layout's netlist with the kit's cell
# models, as the scan test does, and the patched RTL. On the netlist it is a
# listed miss: rsp_last and rsp_error stay unknown from the reset until the
# first line is answered, on the frozen netlist too. The target passes while
# the run fails for that reason alone.
FOUR_STATE_NETLIST_MISS := unknown control output at [0-9.]* ns: rsp_last rsp_error$$

reset-eco-four-state: reset-eco-scan
	@poppy sim --top four_state_tb --timescale 1ns/1ps -nospecify --seed 1 --threads 4 \
	  $(SCAN_MODELS) $(RESET_ECO_SCAN)/lvt_cells.v $(SCAN_MACROS) $(RESET_ECO_SCAN)/memcache.scan.v $(FOUR_STATE_TB) \
	  > $(RESET_ECO_SCAN)/four_state.log 2>&1; \
	if grep -qx 'FOUR-STATE PASS' $(RESET_ECO_SCAN)/four_state.log; then \
	  echo "four-state on the patched layout: FAIL, the run passed, so the listed miss is out of date"; exit 1; \
	elif grep -q 'FOUR-STATE FAIL: [0-9]* unknown samples, 0 other failures' $(RESET_ECO_SCAN)/four_state.log && \
	     ! grep 'unknown control output' $(RESET_ECO_SCAN)/four_state.log | grep -qv '$(FOUR_STATE_NETLIST_MISS)'; then \
	  echo "four-state on the patched layout: listed miss, fails as recorded: $$(grep 'FOUR-STATE FAIL' $(RESET_ECO_SCAN)/four_state.log)"; \
	else \
	  tail -n 20 $(RESET_ECO_SCAN)/four_state.log; echo "four-state on the patched layout: FAIL for another reason"; exit 1; \
	fi
	@poppy sim $(FOUR_STATE_FLAGS) $(sort $(wildcard $(RESET_ECO_SRC)/tb/models/*.sv)) $(RESET_ECO_RTL) $(FOUR_STATE_TB) \
	  > $(RESET_ECO_SCAN)/four_state_rtl.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -qx 'FOUR-STATE PASS' $(RESET_ECO_SCAN)/four_state_rtl.log; then \
	  echo "four-state on the patched RTL: pass"; \
	else \
	  tail -n 20 $(RESET_ECO_SCAN)/four_state_rtl.log; echo "four-state on the patched RTL: FAIL"; exit 1; \
	fi

# ------------------------------------------------------------------------------
#  Sign-off of the patched database
# ------------------------------------------------------------------------------
# The project's own checks of the patched database
reset-eco-checks: reset-eco-lead reset-eco-lead-bad reset-eco-count reset-eco-equivalence reset-eco-bench \
                  reset-eco-bench-bad reset-eco-raw-reset reset-eco-raw-reset-bad reset-eco-four-state

signoff-reset-eco: reset-eco-gds reset-eco-views reset-eco-checks
	signoff run $(RESET_ECO_SIGNOFF_CFG) -j 8 --out $(RESET_ECO_SIGNOFF) $(SIGNOFF_FLAGS)
