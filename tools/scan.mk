# ============================================================================
# scan.mk : scan shift simulation of the stitched netlist
# ============================================================================

# The netlist comes from a layout stage after stitching, the routed one by
# default, since the chains are stitched again by clock leaf after the tree.
# The cells are the kit's Verilog models, read where they lie, with wrappers
# for the LVT cells; the macros are the testbench's models.

FLOW_BUILD    ?= build/memcache
FLOW_HOME     ?= /opt/orfs/flow
LAYPNR        ?= laypnr
SCAN_DIR      ?= build/scan
SCAN_DB       ?= $(FLOW_BUILD)/5_2_route.odb
SCAN_MODELS   := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_MACROS   := tb/models/fakeram7_256x256.sv tb/models/fakeram7_64x256.sv
SCAN_FLAGS    := --top scan_tb --timescale 1ns/1ps -nospecify --seed 1 --threads 4

.PHONY: scan scan-clean scan-bad scan-netlist

scan: scan-clean scan-bad

# ----------------------------------------------------------------------------
# Netlist and cell wrappers
# ----------------------------------------------------------------------------

scan-netlist:
	@mkdir -p $(SCAN_DIR)
	@FLOW_INPUT=$(SCAN_DB) SCAN_NETLIST=$(SCAN_DIR)/memcache.scan.v \
	  $(LAYPNR) -exit tests/scan/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/netlist.log; exit 1; }
	@python3 tests/scan/cell_wrappers.py $(SCAN_DIR)/memcache.scan.v $(SCAN_DIR)/lvt_cells.v $(SCAN_MODELS)

# $(call scan_run,NETLIST,LOG): the simulator on one netlist; the flop count
# is that of the good netlist.
scan_run = flops=$$(grep -cE '^ *SDF[HL]x[0-9]+_ASAP7_75t_[LR] ' $(SCAN_DIR)/memcache.scan.v); \
	poppy sim $(SCAN_FLAGS) $(SCAN_MODELS) $(SCAN_DIR)/lvt_cells.v $(SCAN_MACROS) $(1) \
	  tests/scan/scan_tb.sv +flops=$$flops > $(2) 2>&1

# ----------------------------------------------------------------------------
# Every chain shifts
# ----------------------------------------------------------------------------

scan-clean: scan-netlist
	@$(call scan_run,$(SCAN_DIR)/memcache.scan.v,$(SCAN_DIR)/clean.log); \
	status=$$?; \
	grep -E '^scan:' $(SCAN_DIR)/clean.log | tail -n 3; \
	if [ $$status -eq 0 ] && grep -qx 'SCAN PASS' $(SCAN_DIR)/clean.log; then \
	  echo "scan: pass"; \
	else \
	  tail -n 20 $(SCAN_DIR)/clean.log; \
	  echo "scan: FAIL ($(SCAN_DIR)/clean.log)"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# One broken link: the test must fail on it, in that chain alone
# ----------------------------------------------------------------------------

scan-bad: scan-clean
	@awk -f tests/cases/scan_broken_link.awk $(SCAN_DIR)/memcache.scan.v > $(SCAN_DIR)/memcache.bad.v
	@if cmp -s $(SCAN_DIR)/memcache.scan.v $(SCAN_DIR)/memcache.bad.v; then \
	  echo "scan bad input: the case changed nothing"; exit 1; \
	fi
	@$(call scan_run,$(SCAN_DIR)/memcache.bad.v,$(SCAN_DIR)/bad.log); \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -qx 'SCAN FAIL' $(SCAN_DIR)/bad.log \
	   && [ $$(grep -c 'passes no pattern' $(SCAN_DIR)/bad.log) -eq 1 ]; then \
	  grep 'passes no pattern' $(SCAN_DIR)/bad.log; \
	  echo "scan bad input: caught"; \
	else \
	  tail -n 20 $(SCAN_DIR)/bad.log; \
	  echo "scan bad input: FAIL, not caught ($(SCAN_DIR)/bad.log)"; \
	  exit 1; \
	fi
