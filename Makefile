# odc

.DEFAULT_GOAL := flow

include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include flow/views.mk
include flow/signoff.mk
include tb/bench.mk
include model/model.mk
include eco/eco.mk
include flow/eco_revision.mk
include flow/spares.mk
include flow/eco_metal.mk
include tests/formal/formal.mk

SIGNOFF_CONFIG := signoff/odc.toml
CI := build/ci

# Continuous integration: sources, bench, coverage and mutants by sign-off, the ECO
# revision's sources, bench and coverage, the ring node's unit bench on both revisions,
# the flow through placement with its checks and equivalence, the spare pool check, and
# the early sign-off
.PHONY: ci ci-function ci-mutants ci-spares ci-early
ci:
	@scripts/ci_steps.sh

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI)/function

# The default draw of mutants stands on the pending list, so the draw of seed 2
# must pass as well.
ci-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --seed 2 --out $(CI)/mutants-seed2
	python3 scripts/require_check.py $(CI)/mutants-seed2/report.json mutants

# The spare pool check on its own cases, and on the placed layout before the tree
ci-spares: $(FLOW)/5_placed.odb
	@$(MAKE) --no-print-directory spare-check-tests OWNCHECK=$(CI)/owncheck
	@$(MAKE) --no-print-directory equiv-map-tests OWNCHECK=$(CI)/owncheck
	@$(MAKE) --no-print-directory spare-check FINAL_DB=$(FLOW)/5_placed.odb OWNCHECK=$(CI)/owncheck

ci-early: $(FLOW)/5_placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/5_placed.def --out $(CI)/early
