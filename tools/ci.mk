# the installed tools that the build runs; CI stops at once when one is missing
TOOLS_USED := signoff gatesyn laypnr poppy eqcheck openroad verilator

.PHONY: tools-present
tools-present:
	@for tool in $(TOOLS_USED); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "found $$tool"; \
	done
