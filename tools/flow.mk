# ==============================================================================
#  flow.mk    synthesis and layout stages
# ==============================================================================
# Included by the top Makefile, or run alone: make -f tools/flow.mk place
# A stage runs again only when the content of one of its inputs changes: its
# stamp holds a hash of them, and make's dates are not used. A stage fails on
# a constraint that matches nothing, as synthesis only warns of it.

FLOW_BUILD   ?= build/memcache
FLOW_RTL     ?= $(sort $(filter %_pkg.sv,$(wildcard rtl/*.sv))) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
GATESYN      ?= gatesyn
LAYPNR       ?= laypnr
EQCHECK      ?= eqcheck

export FLOW_HOME ?= /opt/orfs/flow

FLOW_LOGS    := $(FLOW_BUILD)/logs
FLOW_REPORTS := $(FLOW_BUILD)/reports
FLOW_SDC     := constraints/memcache.func.sdc constraints/memcache.ports.sdc
FLOW_COMMON  := flow/common.tcl flow/settings.tcl $(FLOW_SDC)

# ------------------------------------------------------------------------------
#  Content stamps
# ------------------------------------------------------------------------------
# $(call flow_stage,NAME,INPUTS,COMMAND): runs COMMAND unless NAME.stamp holds
# the hash of INPUTS and of the command itself.
define flow_stage
	@mkdir -p $(FLOW_BUILD) $(FLOW_LOGS) $(FLOW_REPORTS)
	@hash=$$( { echo '$(3)'; cat $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_BUILD)/$(1).stamp ] && [ "$$(cat $(FLOW_BUILD)/$(1).stamp)" = "$$hash" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(FLOW_BUILD)/$(1).stamp; \
	    echo "$(1): running, log in $(FLOW_LOGS)/$(1).log"; \
	    ( $(3) ) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }; \
	    if grep -E 'WARNING STA-[0-9]+\].* not found|SDC-002' $(FLOW_LOGS)/$(1).log; then \
	        echo "$(1): a constraint matches nothing"; exit 1; \
	    fi; \
	    echo "$$hash" > $(FLOW_BUILD)/$(1).stamp; \
	fi
endef

# A layout stage: FLOW_INPUT and FLOW_OUTPUT name its databases.
flow_laypnr = FLOW_INPUT=$(FLOW_BUILD)/$(1).odb FLOW_OUTPUT=$(FLOW_BUILD)/$(2) $(3) $(LAYPNR) -exit $(4)

.PHONY: synth floorplan place cts global_route route gds views ir_estimate cell_counts flow_report flow_picture flow_layout_picture flow_check flow_check_bad eqcheck FORCE

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------
synth: $(FLOW_BUILD)/1_synth.stamp

$(FLOW_BUILD)/1_synth.stamp: FORCE
	$(call flow_stage,1_synth,$(FLOW_RTL) tools/synth.tcl $(FLOW_SDC),\
	  $(GATESYN) --run-record $(FLOW_BUILD)/1_synth.record.json tools/synth.tcl $(FLOW_BUILD)/synth $(FLOW_RTL) && \
	  cp $(FLOW_BUILD)/synth/memcache.synth.v $(FLOW_BUILD)/1_synth.v)

# ------------------------------------------------------------------------------
#  Floorplan: outline and macros, pins, grid, scan flops
# ------------------------------------------------------------------------------
floorplan: $(FLOW_BUILD)/2_4_scan.stamp

$(FLOW_BUILD)/2_1_floorplan.stamp: $(FLOW_BUILD)/1_synth.stamp FORCE
	$(call flow_stage,2_1_floorplan,$(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON),\
	  FLOW_NETLIST=$(FLOW_BUILD)/1_synth.v FLOW_OUTPUT=$(FLOW_BUILD)/2_1_floorplan $(LAYPNR) -exit flow/floorplan.tcl)

$(FLOW_BUILD)/2_2_pins.stamp: $(FLOW_BUILD)/2_1_floorplan.stamp FORCE
	$(call flow_stage,2_2_pins,$(FLOW_BUILD)/2_1_floorplan.odb flow/pins.tcl flow/pin_order.txt $(FLOW_COMMON),\
	  $(call flow_laypnr,2_1_floorplan,2_2_pins,,flow/pins.tcl))

$(FLOW_BUILD)/2_3_pdn.stamp: $(FLOW_BUILD)/2_2_pins.stamp FORCE
	$(call flow_stage,2_3_pdn,$(FLOW_BUILD)/2_2_pins.odb flow/pdn.tcl $(FLOW_COMMON),\
	  $(call flow_laypnr,2_2_pins,2_3_pdn,,flow/pdn.tcl))

$(FLOW_BUILD)/2_4_scan.stamp: $(FLOW_BUILD)/2_3_pdn.stamp FORCE
	$(call flow_stage,2_4_scan,$(FLOW_BUILD)/2_3_pdn.odb flow/scan.tcl $(FLOW_COMMON),\
	  $(call flow_laypnr,2_3_pdn,2_4_scan,SCAN_STEP=swap,flow/scan.tcl))

# ------------------------------------------------------------------------------
#  Placement: first global placement, chains, final placement
# ------------------------------------------------------------------------------
place: $(FLOW_BUILD)/3_3_place.stamp flow_report

$(FLOW_BUILD)/3_1_global.stamp: $(FLOW_BUILD)/2_4_scan.stamp FORCE
	$(call flow_stage,3_1_global,$(FLOW_BUILD)/2_4_scan.odb flow/place.tcl $(FLOW_COMMON),\
	  $(call flow_laypnr,2_4_scan,3_1_global,PLACE_STEP=first,flow/place.tcl))

$(FLOW_BUILD)/3_2_stitch.stamp: $(FLOW_BUILD)/3_1_global.stamp FORCE
	$(call flow_stage,3_2_stitch,$(FLOW_BUILD)/3_1_global.odb flow/scan.tcl $(FLOW_COMMON),\
	  $(call flow_laypnr,3_1_global,3_2_stitch,SCAN_STEP=stitch,flow/scan.tcl))

$(FLOW_BUILD)/3_3_place.stamp: $(FLOW_BUILD)/3_2_stitch.stamp FORCE
	$(call flow_stage,3_3_place,$(FLOW_BUILD)/3_2_stitch.odb flow/place.tcl flow/port_buffers.tcl $(FLOW_COMMON),\
	  $(call flow_laypnr,3_2_stitch,3_3_place,PLACE_STEP=final,flow/place.tcl))

flow_report: $(FLOW_BUILD)/3_4_report.stamp

$(FLOW_BUILD)/3_4_report.stamp: $(FLOW_BUILD)/3_3_place.stamp FORCE
	$(call flow_stage,3_4_report,$(FLOW_BUILD)/3_3_place.odb flow/report_timing.tcl $(FLOW_COMMON),\
	  FLOW_REPORTS=$(FLOW_REPORTS) $(call flow_laypnr,3_3_place,3_3_place,,flow/report_timing.tcl))

# ------------------------------------------------------------------------------
#  Clock trees and repair at both corners
# ------------------------------------------------------------------------------
FLOW_CORNERS := flow/corners.tcl flow/settings.tcl flow/macro_clock.tcl flow/scan_restitch.tcl flow/port_buffers.tcl $(FLOW_SDC)

cts: $(FLOW_BUILD)/4_1_cts.stamp $(FLOW_BUILD)/4_2_report.stamp

$(FLOW_BUILD)/4_1_cts.stamp: $(FLOW_BUILD)/3_3_place.stamp FORCE
	$(call flow_stage,4_1_cts,$(FLOW_BUILD)/3_3_place.odb flow/cts.tcl $(FLOW_CORNERS),\
	  $(call flow_laypnr,3_3_place,4_1_cts,,flow/cts.tcl))

$(FLOW_BUILD)/4_2_report.stamp: $(FLOW_BUILD)/4_1_cts.stamp FORCE
	$(call flow_stage,4_2_report,$(FLOW_BUILD)/4_1_cts.odb flow/report_clock.tcl $(FLOW_CORNERS),\
	  FLOW_REPORTS=$(FLOW_REPORTS) $(call flow_laypnr,4_1_cts,4_1_cts,,flow/report_clock.tcl))

# ------------------------------------------------------------------------------
#  Routing: global route and repair, then detailed route, antennas and fill
# ------------------------------------------------------------------------------
global_route: $(FLOW_BUILD)/5_1_global_route.stamp

$(FLOW_BUILD)/5_1_global_route.stamp: $(FLOW_BUILD)/4_1_cts.stamp FORCE
	$(call flow_stage,5_1_global_route,$(FLOW_BUILD)/4_1_cts.odb flow/route.tcl $(FLOW_CORNERS),\
	  FLOW_REPORTS=$(FLOW_REPORTS) $(call flow_laypnr,4_1_cts,5_1_global_route,ROUTE_STEP=global,flow/route.tcl))

route: $(FLOW_BUILD)/5_2_route.stamp $(FLOW_BUILD)/5_3_report.stamp

# Detailed routing, then the macro clock lead mended and hold repaired at the
# fast corner alone in a session of its own, which writes the routed database
# again.
$(FLOW_BUILD)/5_2_route.stamp: $(FLOW_BUILD)/5_1_global_route.stamp FORCE
	$(call flow_stage,5_2_route,$(FLOW_BUILD)/5_1_global_route.odb flow/route.tcl flow/hold_fast.tcl flow/macro_lead.tcl $(FLOW_CORNERS),\
	  FLOW_REPORTS=$(FLOW_REPORTS) $(call flow_laypnr,5_1_global_route,5_2_route,ROUTE_STEP=detail,flow/route.tcl) && \
	  FLOW_REPORTS=$(FLOW_REPORTS) $(call flow_laypnr,5_2_route,5_2_route,,flow/hold_fast.tcl))

$(FLOW_BUILD)/5_3_report.stamp: $(FLOW_BUILD)/5_2_route.stamp FORCE
	$(call flow_stage,5_3_report,$(FLOW_BUILD)/5_2_route.odb flow/report_clock.tcl $(FLOW_CORNERS),\
	  FLOW_REPORTS=$(FLOW_REPORTS) $(call flow_laypnr,5_2_route,5_2_route,,flow/report_clock.tcl))

# ------------------------------------------------------------------------------
#  GDS: cells and macros merged under the routed design
# ------------------------------------------------------------------------------
# KLayout streams the routed DEF with the platform's layer map.
KLAYOUT      ?= klayout
GDS_PLATFORM  = $(FLOW_HOME)/platforms/asap7

gds: $(FLOW_BUILD)/6_gds.stamp

$(FLOW_BUILD)/6_gds.stamp: $(FLOW_BUILD)/5_2_route.stamp $(FLOW_BUILD)/5_3_report.stamp FORCE
	$(call flow_stage,6_gds,$(FLOW_BUILD)/5_2_route.def flow/gds.py,\
	  $(KLAYOUT) -zz -rd design_def=$(FLOW_BUILD)/5_2_route.def -rd platform=$(GDS_PLATFORM) \
	    -rd macros="fakeram7_256x256 fakeram7_64x256" -rd output=$(FLOW_BUILD)/6_final.gds -r flow/gds.py)

# ------------------------------------------------------------------------------
#  Pictures of the placed and routed design
# ------------------------------------------------------------------------------
OPENROAD ?= openroad

# The pictures read what the stages left, and never start a stage.
flow_picture:
	QT_QPA_PLATFORM=offscreen FLOW_INPUT=$(FLOW_BUILD)/3_3_place.def FLOW_PICTURE=doc/memcache_placed.png \
	  $(OPENROAD) -exit flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1

flow_layout_picture:
	QT_QPA_PLATFORM=offscreen FLOW_INPUT=$(FLOW_BUILD)/5_2_route.def FLOW_PICTURE=doc/memcache_layout.png \
	  $(OPENROAD) -exit flow/picture.tcl > $(FLOW_LOGS)/layout_picture.log 2>&1

# ------------------------------------------------------------------------------
#  Static drop estimate with a sign-off run's instance powers
# ------------------------------------------------------------------------------
IR_POWERS ?= build/signoff/full/power/instances.tsv

ir_estimate: $(FLOW_BUILD)/5_2_route.stamp
	python3 flow/ir_inputs.py signoff/memcache.toml $(IR_POWERS) $(FLOW_BUILD)/ir_inputs
	FLOW_INPUT=$(FLOW_BUILD)/5_2_route.odb IR_INPUTS=$(FLOW_BUILD)/ir_inputs FLOW_REPORTS=$(FLOW_REPORTS) \
	  $(LAYPNR) -exit flow/report_ir.tcl > $(FLOW_LOGS)/report_ir.log 2>&1 || { tail -20 $(FLOW_LOGS)/report_ir.log; exit 1; }
	@grep -E 'Worstcase IR drop' $(FLOW_LOGS)/report_ir.log

# ------------------------------------------------------------------------------
#  Hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC
# ------------------------------------------------------------------------------
# Each corner's timing model comes from a session of its own. The layout
# tool's own provenance lines are taken out of the text views, which name
# their maker in their first line.
FLOW_VIEWS     := $(FLOW_BUILD)/views
FLOW_VIEWS_SDC := constraints/memcache.func.sdc
VIEW_CORNERS   := slow typical fast

# $(call flow_views,DATABASE,GDS,SDC,FOLDER)
flow_views = mkdir -p $(4) && \
  for corner in $(VIEW_CORNERS); do \
      VIEW_CORNER=$$corner VIEW_SDC=$(3) FLOW_VIEWS=$(4) FLOW_INPUT=$(1) \
          $(LAYPNR) -exit flow/views.tcl || exit 1; \
  done && \
  sed -i -e '/generated-by: $(LAYPNR)/d' $(4)/*.lef $(4)/*.lib $(4)/*.sdc && \
  cp $(2) $(4)/memcache.gds

views: $(FLOW_BUILD)/7_views.stamp

$(FLOW_BUILD)/7_views.stamp: $(FLOW_BUILD)/6_gds.stamp FORCE
	$(call flow_stage,7_views,$(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/6_final.gds flow/views.tcl $(FLOW_COMMON),\
	  $(call flow_views,$(FLOW_BUILD)/5_2_route.odb,$(FLOW_BUILD)/6_final.gds,$(FLOW_VIEWS_SDC),$(FLOW_VIEWS)))

# ------------------------------------------------------------------------------
#  Minimum reset pulse from the routed layout
# ------------------------------------------------------------------------------
.PHONY: reset-pulse

reset-pulse: $(FLOW_BUILD)/5_2_route.stamp
	@FLOW_REPORTS=$(FLOW_REPORTS) $(call flow_laypnr,5_2_route,reset_pulse,,flow/report_reset_pulse.tcl) \
	  > $(FLOW_BUILD)/logs/reset_pulse.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/reset_pulse.log; exit 1; }
	@grep '^report_reset_pulse:' $(FLOW_BUILD)/logs/reset_pulse.log

# ------------------------------------------------------------------------------
#  Standard cells by kind at each stage
# ------------------------------------------------------------------------------
CELL_STAGES := 2_1_floorplan 3_3_place 4_1_cts 5_2_route

cell_counts: $(FLOW_BUILD)/5_2_route.stamp
	rm -f $(FLOW_REPORTS)/cell_counts.txt
	for stage in $(CELL_STAGES); do \
	    CELL_REPORT=$(FLOW_REPORTS)/cell_counts.txt FLOW_INPUT=$(FLOW_BUILD)/$$stage.odb \
	        $(LAYPNR) -exit flow/report_cells.tcl > $(FLOW_LOGS)/cell_counts_$$stage.log 2>&1 \
	        || { tail -20 $(FLOW_LOGS)/cell_counts_$$stage.log; exit 1; }; \
	done
	@cat $(FLOW_REPORTS)/cell_counts.txt

# ------------------------------------------------------------------------------
#  Floorplan and scan targets
# ------------------------------------------------------------------------------
flow_check: $(FLOW_BUILD)/3_3_place.stamp
	@for stage in floorplan:2_1_floorplan placed:3_3_place; do \
	    CHECK_STAGE=$${stage%%:*} FLOW_INPUT=$(FLOW_BUILD)/$${stage#*:}.odb \
	        $(LAYPNR) -exit flow/check_floorplan.tcl > $(FLOW_LOGS)/check_$${stage%%:*}.log 2>&1; \
	    status=$$?; \
	    grep -E '^(pass|FAIL)|CHECK|Error' $(FLOW_LOGS)/check_$${stage%%:*}.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# The check must fail on the faults of tests/cases/floorplan_bad.tcl.
flow_check_bad: $(FLOW_BUILD)/3_3_place.stamp
	@if CHECK_CASE=tests/cases/floorplan_bad.tcl CHECK_STAGE=placed FLOW_INPUT=$(FLOW_BUILD)/3_3_place.odb \
	    $(LAYPNR) -exit flow/check_floorplan.tcl > $(FLOW_LOGS)/check_bad.log 2>&1; then \
	    echo "floorplan check passed a faulty design"; exit 1; \
	else \
	    grep -E '^FAIL|CHECK FAILED' $(FLOW_LOGS)/check_bad.log; \
	fi
	@grep -q '^FAIL SLVT' $(FLOW_LOGS)/check_bad.log || { echo "floorplan check missed the SLVT share"; exit 1; }
	@grep -q '^FAIL .*stands in the columns of bank' $(FLOW_LOGS)/check_bad.log || { echo "floorplan check missed a macro in the other bank"; exit 1; }
	@if CHECK_CASE=tests/cases/floorplan_bad_utilization.tcl CHECK_STAGE=floorplan \
	    FLOW_INPUT=$(FLOW_BUILD)/2_1_floorplan.odb \
	    $(LAYPNR) -exit flow/check_floorplan.tcl > $(FLOW_LOGS)/check_bad_utilization.log 2>&1; then \
	    echo "floorplan check passed an overfull floorplan"; exit 1; \
	else \
	    grep -E '^FAIL|CHECK FAILED' $(FLOW_LOGS)/check_bad_utilization.log; \
	fi
	@grep -q '^FAIL utilization' $(FLOW_LOGS)/check_bad_utilization.log || { echo "floorplan check missed the utilization"; exit 1; }

# ------------------------------------------------------------------------------
#  Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------
# eqcheck refuses paths through links, so it runs in the real folder, and the
# scan outputs leave both the reference and a copy of the netlist.
EQCHECK_LIBS = $(foreach vt,LVT RVT,$(foreach lib,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,\
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(lib))) \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib \
               $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
EQCHECK_DIR  = $(FLOW_BUILD)/eqcheck
flow_comma  := ,
flow_empty  :=
flow_space  := $(flow_empty) $(flow_empty)

eqcheck: $(FLOW_BUILD)/3_3_place.stamp
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/inputs
	$(GATESYN) ref --top memcache $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/inputs/ref.findings -o $(EQCHECK_DIR)/inputs/memcache.ref.v $(FLOW_RTL)
	cp -r $(FLOW_BUILD)/synth/hints $(EQCHECK_DIR)/inputs/hints
	FLOW_INPUT=$(FLOW_BUILD)/3_3_place.odb EQCHECK_NETLIST=$(EQCHECK_DIR)/inputs/memcache.net.v \
	  $(LAYPNR) -exit tools/eqcheck_netlist.tcl > $(FLOW_LOGS)/eqcheck_netlist.log 2>&1
	sed -e "s|@LIBERTY@|$(subst $(flow_space),$(flow_comma) ,$(strip $(foreach lib,$(EQCHECK_LIBS),'$(lib)')))|" \
	  tools/eqcheck.yaml > $(EQCHECK_DIR)/memcache.eqcheck.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config memcache.eqcheck.yaml

FORCE:
