# The four tools of the team must be on the path; no package provides them

TEAM_TOOLS := gatesyn laypnr poppy eqcheck

.PHONY: tools-present
tools-present:
	@for tool in $(TEAM_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  printf '%-8s %s\n' $$tool "$$($$tool --version 2>&1 | head -n 1)"; \
	done
