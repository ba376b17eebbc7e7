# ============================================================================
# sim.mk : simulator commands for the testbench
# ============================================================================

# The runs, by name. Each name stands for the plusargs of one run.
BENCH_RUNS := workload workload_alternate workload_in_step workload_random_half \
              workload_random_quarter workload_writes workload_all basic random2 random3 \
              random9 order review banks sharer_overflow core_reset apb_reset reservations \
              coherence_reset

# Runs that read nets inside the design. They need BENCH_DEFINES, so they
# stay out of BENCH_RUNS, which other builds take as well.
PROBE_RUNS := apb_answer

# Sustained workload: one order a run, and every order in one run
RUN_workload                := +test=workload +seed=1
RUN_workload_alternate      := +test=workload +order=alternate +seed=1
RUN_workload_in_step        := +test=workload +order=in_step +seed=1
RUN_workload_random_half    := +test=workload +order=random_half +seed=1
RUN_workload_random_quarter := +test=workload +order=random_quarter +seed=1
RUN_workload_writes         := +test=workload +order=writes +seed=1
RUN_workload_all            := +test=workload +order=all +seed=1

RUN_basic                   := +test=basic +seed=1
RUN_random2                 := +test=random +seed=2
RUN_random3                 := +test=random +seed=3 +lines=24 +sets=2
RUN_random9                 := +test=random +seed=9 +lines=40 +sets=4 +pressure_high
RUN_order                   := +test=order +seed=4
RUN_review                  := +test=review +seed=5
RUN_banks                   := +test=banks +seed=6
RUN_core_reset              := +test=core_reset +seed=7
RUN_apb_reset               := +test=apb_reset +seed=8
RUN_reservations            := +test=reservations +seed=10
RUN_coherence_reset         := +test=coherence_reset +seed=11
RUN_sharer_overflow         := +test=sharer_overflow +seed=16
RUN_apb_answer              := +test=apb_answer +seed=17

# The reservations run with the key counter taken past bit 22. It takes about
# 6.7 million cycles, so it stays out of the bench list.
RUN_keys       := +test=reservations +seed=10 +reservations=4194303

# Listed miss: a core reset held over fewer than three clk edges lets the
# ports reopen before the synchronized reset reaches the logic. These runs
# must keep failing for that reason, and a pass means the list is stale.
SHORT_RESET_RUNS    := short_reset1 short_reset2
RUN_short_reset1    := +test=coherence_reset +seed=11 +reset_edges=1
RUN_short_reset2    := +test=coherence_reset +seed=11 +reset_edges=2
SHORT_RESET_MESSAGE := rose 0 cycles after the reset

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

# The long reservations run on a copy whose place 4 loses key bit 22
RUN_bad_keys       := $(RUN_keys)
BAD_KEYS_PATCH     := tests/cases/reservation_key_bit22.patch
BAD_KEYS_MESSAGE   := expected 00400000

# The APB answer run on a copy whose registers answer a request again after
# a core reset
RUN_bad_apb        := $(RUN_apb_answer)
BAD_APB_PATCH      := tests/cases/control_registers_second_answer.patch
BAD_APB_MESSAGE    := before bridge_req fell

# The sharer run on a copy whose count stops at 511 again
RUN_bad_sharers     := $(RUN_sharer_overflow)
BAD_SHARERS_PATCH   := tests/cases/bank_sharer_saturate.patch
BAD_SHARERS_MESSAGE := sharer count past 511

# The pressure run on a copy whose missing writes hand back their beats
RUN_bad_room        := $(RUN_random9)
BAD_ROOM_PATCH      := tests/cases/bank_early_return_miss.patch
BAD_ROOM_MESSAGE    := FIFO room overrun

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
# These builds simulate the RTL alone, so the bench may read nets inside the
# design. Sign-off builds the bench without this define, for the netlists too.
BENCH_DEFINES  := +define+INTERNAL_PROBES
# Macro and clock-gate models are the project's own, as sign-off reads them.
MODEL_SOURCES  := $(wildcard tb/models/*.sv)

# Each build has its own folder: the design as it is, the four-bank build,
# and the copies with a fault.
BANKS4_DIR     := $(BENCH_DIR)/banks4
BAD_DIR        := $(BENCH_DIR)/bad
BAD_VICTIM_DIR := $(BENCH_DIR)/bad_victim
BAD_KEYS_DIR   := $(BENCH_DIR)/bad_keys
BAD_APB_DIR    := $(BENCH_DIR)/bad_apb
BAD_SHARERS_DIR := $(BENCH_DIR)/bad_sharers
BAD_ROOM_DIR   := $(BENCH_DIR)/bad_room

$(BENCH_DIR)/files.f $(BANKS4_DIR)/files.f: $(RTL_SOURCES) $(MODEL_SOURCES) $(BENCH_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_DEFINES) $(MODEL_SOURCES) $(RTL_SOURCES) $(BENCH_SOURCES) > $@

$(BAD_DIR)/files.f: $(BAD_PATCH)
$(BAD_VICTIM_DIR)/files.f: $(BAD_VICTIM_PATCH)
$(BAD_KEYS_DIR)/files.f: $(BAD_KEYS_PATCH)
$(BAD_APB_DIR)/files.f: $(BAD_APB_PATCH)
$(BAD_SHARERS_DIR)/files.f: $(BAD_SHARERS_PATCH)
$(BAD_ROOM_DIR)/files.f: $(BAD_ROOM_PATCH)
$(BAD_DIR)/files.f $(BAD_VICTIM_DIR)/files.f $(BAD_KEYS_DIR)/files.f $(BAD_APB_DIR)/files.f $(BAD_SHARERS_DIR)/files.f $(BAD_ROOM_DIR)/files.f: $(RTL_SOURCES) $(MODEL_SOURCES) $(BENCH_SOURCES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch --quiet --forward --batch -p1 -d $(@D) < $(filter %.patch,$^)
	printf '%s\n' $(BENCH_DEFINES) $(MODEL_SOURCES) $(addprefix $(@D)/,$(RTL_SOURCES)) $(BENCH_SOURCES) > $@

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

.PHONY: bench bench-banks4 bench-keys bench-short-reset bench-bad bench-bad-victim bench-bad-keys bench-bad-apb bench-bad-sharers bench-bad-room \
        $(addprefix bench-,$(BENCH_RUNS) $(PROBE_RUNS))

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

$(foreach run,$(BENCH_RUNS) $(PROBE_RUNS),$(eval $(call bench_rule,$(run))))

bench: $(call bench_build,$(BENCH_DIR))
	@status=0; \
	$(foreach run,$(BENCH_RUNS) $(PROBE_RUNS),{ $(call bench_run,$(run),$(BENCH_DIR)); } || status=1;) \
	exit $$status

bench-banks4: $(call bench_build,$(BANKS4_DIR))
	@$(call bench_run,banks4,$(BANKS4_DIR))

bench-keys: $(call bench_build,$(BENCH_DIR))
	@$(call bench_run,keys,$(BENCH_DIR))

bench-short-reset: $(call bench_build,$(BENCH_DIR))
	@status=0; \
	$(foreach run,$(SHORT_RESET_RUNS), \
	if $(call bench_run,$(run),$(BENCH_DIR)) > /dev/null; then \
	  echo "$(run): FAIL, the run passed, so the listed miss is out of date"; status=1; \
	elif grep -q '$(SHORT_RESET_MESSAGE)' $(BENCH_DIR)/$(run).log; then \
	  echo "$(run): listed miss, fails as recorded: $$(grep -m 1 ERROR $(BENCH_DIR)/$(run).log)"; \
	else \
	  echo "$(run): FAIL, the run failed for another reason ($(BENCH_DIR)/$(run).log)"; status=1; \
	fi;) \
	exit $$status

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

bench-bad-keys: $(call bench_build,$(BAD_KEYS_DIR))
	@if $(call bench_run,bad_keys,$(BAD_KEYS_DIR)) > /dev/null; then \
	  echo "bad_keys: FAIL, the long reservations run passed on $(BAD_KEYS_PATCH)"; exit 1; \
	elif grep -q '$(BAD_KEYS_MESSAGE)' $(BAD_KEYS_DIR)/bad_keys.log; then \
	  echo "bad_keys: caught, the long reservations run fails on $(BAD_KEYS_PATCH)"; \
	else \
	  echo "bad_keys: FAIL, the long reservations run failed for another reason ($(BAD_KEYS_DIR)/bad_keys.log)"; exit 1; \
	fi

bench-bad-apb: $(call bench_build,$(BAD_APB_DIR))
	@if $(call bench_run,bad_apb,$(BAD_APB_DIR)) > /dev/null; then \
	  echo "bad_apb: FAIL, the APB answer run passed on $(BAD_APB_PATCH)"; exit 1; \
	elif grep -q '$(BAD_APB_MESSAGE)' $(BAD_APB_DIR)/bad_apb.log; then \
	  echo "bad_apb: caught, the APB answer run fails on $(BAD_APB_PATCH)"; \
	else \
	  echo "bad_apb: FAIL, the APB answer run failed for another reason ($(BAD_APB_DIR)/bad_apb.log)"; exit 1; \
	fi

bench-bad-sharers: $(call bench_build,$(BAD_SHARERS_DIR))
	@if $(call bench_run,bad_sharers,$(BAD_SHARERS_DIR)) > /dev/null; then \
	  echo "bad_sharers: FAIL, the sharer run passed on $(BAD_SHARERS_PATCH)"; exit 1; \
	elif grep -q '$(BAD_SHARERS_MESSAGE)' $(BAD_SHARERS_DIR)/bad_sharers.log; then \
	  echo "bad_sharers: caught, the sharer run fails on $(BAD_SHARERS_PATCH)"; \
	else \
	  echo "bad_sharers: FAIL, the sharer run failed for another reason ($(BAD_SHARERS_DIR)/bad_sharers.log)"; exit 1; \
	fi

bench-bad-room: $(call bench_build,$(BAD_ROOM_DIR))
	@if $(call bench_run,bad_room,$(BAD_ROOM_DIR)) > /dev/null; then \
	  echo "bad_room: FAIL, the pressure run passed on $(BAD_ROOM_PATCH)"; exit 1; \
	elif grep -q '$(BAD_ROOM_MESSAGE)' $(BAD_ROOM_DIR)/bad_room.log; then \
	  echo "bad_room: caught, the pressure run fails on $(BAD_ROOM_PATCH)"; \
	else \
	  echo "bad_room: FAIL, the pressure run failed for another reason ($(BAD_ROOM_DIR)/bad_room.log)"; exit 1; \
	fi
