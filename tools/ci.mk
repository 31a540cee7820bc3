# The four tools of the flow must be on the machine
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "CI: $$tool is not installed"; exit 1; }; \
	    echo "$$tool: $$($$tool --version 2>&1 | head -1)"; \
	done
