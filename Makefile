# odc

.DEFAULT_GOAL := flow

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk

SIGNOFF_CONFIG := signoff/odc.toml
CI := build/ci

# Continuous integration: sources, bench and mutants by sign-off, the flow
# through placement with its checks and equivalence, and the early sign-off
.PHONY: ci ci-function ci-early
ci:
	@scripts/ci_steps.sh

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI)/function

ci-early: $(FLOW)/5_placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/5_placed.def --out $(CI)/early
