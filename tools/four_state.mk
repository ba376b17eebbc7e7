# ============================================================================
# four_state.mk : four-state reset check in the simulator
# ============================================================================

# The sources and macro models are those of the testbench (sim.mk).

FOUR_STATE_DIR   ?= build/four_state
FOUR_STATE_TB    := tests/four_state/four_state_tb.sv
FOUR_STATE_FLAGS := --top four_state_tb --timescale 1ns/1ps --seed 1 --threads 4

.PHONY: four-state four-state-clean four-state-bad four-state-sources

four-state: four-state-clean four-state-bad

four-state-sources:
	$(if $(RTL_SOURCES),,$(error four_state.mk takes its sources from sim.mk))
	@$(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST)) $(MODEL_SOURCES)
	@mkdir -p $(FOUR_STATE_DIR)

# ----------------------------------------------------------------------------
# The design as it is: no unknown control output
# ----------------------------------------------------------------------------

four-state-clean: four-state-sources
	@poppy sim $(FOUR_STATE_FLAGS) $(MODEL_SOURCES) $(RTL_SOURCES) $(FOUR_STATE_TB) \
	  > $(FOUR_STATE_DIR)/clean.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -qx 'FOUR-STATE PASS' $(FOUR_STATE_DIR)/clean.log; then \
	  echo "four-state: pass"; \
	else \
	  tail -n 20 $(FOUR_STATE_DIR)/clean.log; \
	  echo "four-state: FAIL ($(FOUR_STATE_DIR)/clean.log)"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# A copy with a reset removed: the check must fail on it
# ----------------------------------------------------------------------------

four-state-bad: four-state-sources
	@tests/four_state/make_bad_copy.sh $(FOUR_STATE_DIR)/bad
	@poppy sim $(FOUR_STATE_FLAGS) $(MODEL_SOURCES) $(addprefix $(FOUR_STATE_DIR)/bad/,$(RTL_SOURCES)) \
	  $(FOUR_STATE_TB) > $(FOUR_STATE_DIR)/bad.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'FOUR-STATE FAIL' $(FOUR_STATE_DIR)/bad.log \
	   && grep -q 'unknown control output.* apb_slverr' $(FOUR_STATE_DIR)/bad.log; then \
	  echo "four-state bad input: caught"; \
	else \
	  tail -n 20 $(FOUR_STATE_DIR)/bad.log; \
	  echo "four-state bad input: FAIL, not caught ($(FOUR_STATE_DIR)/bad.log)"; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# The routed netlist: a listed miss
# ----------------------------------------------------------------------------
# The testbench reads the layout's netlist with the kit's cell models, as the
# scan test does. rsp_last and rsp_error stay unknown from the reset until the
# first line is answered (four-state-netlist in signoff/pending). The target
# passes while the run fails for that reason alone.
FOUR_STATE_NETLIST_MISS := unknown control output at [0-9.]* ns: rsp_last rsp_error$$

.PHONY: four-state-netlist

four-state-netlist: scan
	@poppy sim --top four_state_tb --timescale 1ns/1ps -nospecify --seed 1 --threads 4 \
	  $(SCAN_MODELS) $(SCAN_DIR)/lvt_cells.v $(SCAN_MACROS) $(SCAN_DIR)/memcache.scan.v $(FOUR_STATE_TB) \
	  > $(SCAN_DIR)/four_state.log 2>&1; \
	if grep -qx 'FOUR-STATE PASS' $(SCAN_DIR)/four_state.log; then \
	  echo "four-state on the routed netlist: FAIL, the run passed, so the listed miss is out of date"; exit 1; \
	elif grep -q 'FOUR-STATE FAIL: [0-9]* unknown samples, 0 other failures' $(SCAN_DIR)/four_state.log && \
	     ! grep 'unknown control output' $(SCAN_DIR)/four_state.log | grep -qv '$(FOUR_STATE_NETLIST_MISS)'; then \
	  echo "four-state on the routed netlist: listed miss, fails as recorded: $$(grep 'FOUR-STATE FAIL' $(SCAN_DIR)/four_state.log)"; \
	else \
	  tail -n 20 $(SCAN_DIR)/four_state.log; echo "four-state on the routed netlist: FAIL for another reason"; exit 1; \
	fi
