# ============================================================================
# model.mk : model checking of the coherence protocol
# ============================================================================

# rumur is the Debian package of that name (apt-get install rumur). This
# fragment installs nothing and CI does not run it.

MODEL_NAMES    := messages pipeline
MODEL_BUILD    := build/protocol_models
MODEL_THREADS  := 4
MODEL_SECONDS  := 300
MODEL_CFLAGS   := -std=c11 -O2 -mcx16

.PHONY: model model-tools $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

model-tools:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed" >&2; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: no C compiler" >&2; exit 1; }

# Generate, compile and run one verifier. A time-out, an error trace, an
# unreached cover or a missing summary line all fail the target.
$(MODEL_NAMES:%=model-%): model-%: models/%.m model-tools
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --output $(MODEL_BUILD)/$*.c $<
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A2 '^State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* ran past $(MODEL_SECONDS) s" >&2; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A3 'error trace for' $(MODEL_BUILD)/$*.log >&2; \
	  echo "model: $* failed, see $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	fi
