# ============================================================================
# ci.mk : tool presence and tool-named targets for CI
# ============================================================================

TOOLS_NEEDED := gatesyn laypnr poppy eqcheck verilator yosys openroad signoff

.PHONY: tools-present equivalence

# A missing tool fails the run before any step starts.
tools-present:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: all present"

equivalence: eqcheck
