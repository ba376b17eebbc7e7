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

# One run of the four-bank build, so that the other value of the bank count
# keeps working
RUN_banks4     := +test=workload +seed=1

# The banks run on a design copy with a deliberate fault
RUN_bad        := +test=banks +seed=6
BAD_PATCH      := tests/cases/bank_early_replay.patch
BAD_MESSAGE    := beside misses parked for their refills

# The review run on a copy that ends a victim's invalidation early
RUN_bad_victim     := +test=review +seed=5
BAD_VICTIM_PATCH   := tests/cases/c6_double_count.patch
BAD_VICTIM_MESSAGE := completed on the cleanup of L1 01 alone

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

SIM            ?= poppy
BENCH_THREADS  ?= 4
CLK_PERIOD_NS  ?= 1.2195
BENCH_DIR      ?= build/bench/$(SIM)
FLOW_HOME      ?= /opt/orfs/flow

RTL_PACKAGES   ?= $(wildcard rtl/*_pkg.sv)
RTL_SOURCES    ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv))
BENCH_SOURCES  := model/memcache_model.sv tb/memcache_tb_pkg.sv tb/memcache_tb.sv
# Macro and clock-gate models are the project's own, as sign-off reads them.
MODEL_SOURCES  := $(wildcard tb/models/*.sv)

# Each build has its own folder: the design as it is, the four-bank build,
# and the copies with a fault.
BANKS4_DIR     := $(BENCH_DIR)/banks4
BAD_DIR        := $(BENCH_DIR)/bad
BAD_VICTIM_DIR := $(BENCH_DIR)/bad_victim

$(BENCH_DIR)/files.f $(BANKS4_DIR)/files.f: $(RTL_SOURCES) $(MODEL_SOURCES) $(BENCH_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $(MODEL_SOURCES) $(RTL_SOURCES) $(BENCH_SOURCES) > $@

$(BAD_DIR)/files.f: $(BAD_PATCH)
$(BAD_VICTIM_DIR)/files.f: $(BAD_VICTIM_PATCH)
$(BAD_DIR)/files.f $(BAD_VICTIM_DIR)/files.f: $(RTL_SOURCES) $(MODEL_SOURCES) $(BENCH_SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch --quiet --forward --batch -p1 -d $(@D) < $(filter %.patch,$^)
	printf '%s\n' $(MODEL_SOURCES) $(addprefix $(@D)/,$(RTL_SOURCES)) $(BENCH_SOURCES) > $@

# ----------------------------------------------------------------------------
# Simulators
# ----------------------------------------------------------------------------

BANKS4_OPTIONS  := -GBANKS=4 +define+PASS_BANKS_TO_DESIGN

VERILATOR_FLAGS := --binary --timing --top-module memcache_tb -Wno-fatal -Wno-lint -Wno-style \
                   --build-jobs $(BENCH_THREADS) --threads 1 --x-initial unique --x-assign unique
VERILATOR_RUN   := +verilator+quiet +verilator+seed+1 +verilator+rand+reset+2

$(BANKS4_DIR)/obj/Vmemcache_tb: VERILATOR_EXTRA := $(BANKS4_OPTIONS)

%/obj/Vmemcache_tb: %/files.f
	verilator $(VERILATOR_FLAGS) $(VERILATOR_EXTRA) --Mdir $*/obj -f $< > $*/build.log 2>&1 \
	  || { grep -A4 '%Error' $*/build.log | head -40; false; }

# Verilator builds once into obj/ beside the file list; poppy compiles at
# each run. The first argument is the build's folder.
ifeq ($(SIM),verilator)
bench_build   = $(1)/obj/Vmemcache_tb
bench_command = $(1)/obj/Vmemcache_tb $(VERILATOR_RUN)
else
bench_build   = $(1)/files.f
bench_command = poppy sim -f $(1)/files.f --top memcache_tb --seed 1 --threads 1 \
                --build-threads $(BENCH_THREADS) $(if $(filter $(BANKS4_DIR),$(1)),$(BANKS4_OPTIONS))
endif

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

.PHONY: bench bench-banks4 bench-bad bench-bad-victim $(addprefix bench-,$(BENCH_RUNS))

# One run in a build's folder: its log, and a pass only when the bench's last
# line is BENCH PASS (the simulator's own closing lines start with a dash)
define bench_run
$(call bench_command,$(2)) $(RUN_$(1)) +period_ns=$(CLK_PERIOD_NS) > $(2)/$(1).log 2>&1; \
grep -v '^- ' $(2)/$(1).log | grep -v '^FIGURE ' | tail -n 1 | grep -qx 'BENCH PASS' \
  && echo "$(1): pass" || { echo "$(1): FAIL ($(2)/$(1).log)"; false; }
endef

define bench_rule
bench-$(1): $$(call bench_build,$$(BENCH_DIR))
	@$$(call bench_run,$(1),$$(BENCH_DIR))
endef

$(foreach run,$(BENCH_RUNS),$(eval $(call bench_rule,$(run))))

bench: $(call bench_build,$(BENCH_DIR))
	@status=0; \
	$(foreach run,$(BENCH_RUNS),{ $(call bench_run,$(run),$(BENCH_DIR)); } || status=1;) \
	exit $$status

bench-banks4: $(call bench_build,$(BANKS4_DIR))
	@$(call bench_run,banks4,$(BANKS4_DIR))

# The copy with the fault must fail, and for the expected reason.
bench-bad: $(call bench_build,$(BAD_DIR))
	@if $(call bench_run,bad,$(BAD_DIR)) > /dev/null; then \
	  echo "bad: FAIL, the banks run passed on $(BAD_PATCH)"; exit 1; \
	elif grep -q '$(BAD_MESSAGE)' $(BAD_DIR)/bad.log; then \
	  echo "bad: caught, the banks run fails on $(BAD_PATCH)"; \
	else \
	  echo "bad: FAIL, the banks run failed for another reason ($(BAD_DIR)/bad.log)"; exit 1; \
	fi

bench-bad-victim: $(call bench_build,$(BAD_VICTIM_DIR))
	@if $(call bench_run,bad_victim,$(BAD_VICTIM_DIR)) > /dev/null; then \
	  echo "bad_victim: FAIL, the review run passed on $(BAD_VICTIM_PATCH)"; exit 1; \
	elif grep -q '$(BAD_VICTIM_MESSAGE)' $(BAD_VICTIM_DIR)/bad_victim.log; then \
	  echo "bad_victim: caught, the review run fails on $(BAD_VICTIM_PATCH)"; \
	else \
	  echo "bad_victim: FAIL, the review run failed for another reason ($(BAD_VICTIM_DIR)/bad_victim.log)"; exit 1; \
	fi
