# ============================================================================
# sim.mk : simulator commands for the testbench
# ============================================================================

# The runs, by name. Each name stands for the plusargs of one run.
BENCH_RUNS := workload basic random2 random3 random9 order review banks core_reset apb_reset

RUN_workload   := +test=workload +seed=1
RUN_basic      := +test=basic +seed=1
RUN_random2    := +test=random +seed=2
RUN_random3    := +test=random +seed=3 +lines=24 +sets=2
RUN_random9    := +test=random +seed=9 +lines=40 +sets=4 +pressure_high
RUN_order      := +test=order +seed=4
RUN_review     := +test=review +seed=5
RUN_banks      := +test=banks +seed=6
RUN_core_reset := +test=core_reset +seed=7
RUN_apb_reset  := +test=apb_reset +seed=8

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

SIM            ?= verilator
BENCH_THREADS  ?= 4
CLK_PERIOD_NS  ?= 1.2195
BENCH_DIR      ?= build/bench/$(SIM)
FLOW_HOME      ?= /opt/orfs/flow

RTL_PACKAGES   ?= $(wildcard rtl/*_pkg.sv)
RTL_SOURCES    ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv))
BENCH_SOURCES  := model/memcache_model.sv tb/memcache_tb_pkg.sv tb/memcache_tb.sv
# Macro and clock-gate models are the project's own, as sign-off reads them.
MODEL_SOURCES  := $(wildcard tb/models/*.sv)

$(BENCH_DIR)/files.f: $(RTL_SOURCES) $(MODEL_SOURCES) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(MODEL_SOURCES) $(RTL_SOURCES) $(BENCH_SOURCES) > $@

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

VERILATOR_FLAGS := --binary --timing --top-module memcache_tb -Wno-fatal -Wno-lint -Wno-style \
                   --build-jobs $(BENCH_THREADS) --threads 1 --x-initial unique --x-assign unique

$(BENCH_DIR)/obj/Vmemcache_tb: $(BENCH_DIR)/files.f
	verilator $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/obj -f $< > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(BENCH_DIR)/build.log | head -40; false; }

ifeq ($(SIM),verilator)
BENCH_BUILD   := $(BENCH_DIR)/obj/Vmemcache_tb
BENCH_COMMAND  = $(BENCH_DIR)/obj/Vmemcache_tb +verilator+quiet +verilator+seed+1 +verilator+rand+reset+2
else
BENCH_BUILD   := $(BENCH_DIR)/files.f
BENCH_COMMAND  = poppy sim -f $(BENCH_DIR)/files.f --top memcache_tb --seed 1 --threads 1 \
                 --build-threads $(BENCH_THREADS)
endif

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

.PHONY: bench $(addprefix bench-,$(BENCH_RUNS))

# One run: its log, and a pass only when the bench's last line is BENCH PASS
# (the simulator's own closing lines start with a dash)
define bench_run
$(BENCH_COMMAND) $(RUN_$(1)) +period_ns=$(CLK_PERIOD_NS) > $(BENCH_DIR)/$(1).log 2>&1; \
grep -v '^- ' $(BENCH_DIR)/$(1).log | grep -v '^FIGURE ' | tail -n 1 | grep -qx 'BENCH PASS' \
  && echo "$(1): pass" || { echo "$(1): FAIL ($(BENCH_DIR)/$(1).log)"; false; }
endef

define bench_rule
bench-$(1): $$(BENCH_BUILD)
	@$$(call bench_run,$(1))
endef

$(foreach run,$(BENCH_RUNS),$(eval $(call bench_rule,$(run))))

bench: $(BENCH_BUILD)
	@status=0; \
	$(foreach run,$(BENCH_RUNS),{ $(call bench_run,$(run)); } || status=1;) \
	exit $$status
