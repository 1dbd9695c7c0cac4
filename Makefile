# Lemgo-PCU build and checks

.DEFAULT_GOAL := help
SIGNOFF ?= signoff
PYTHON ?= python3

include flow/flow.mk
include flow/handoff.mk
include flow/netlist_sims.mk
include flow/figures.mk
include flow/pictures.mk
include flow/spares.mk

.PHONY: help test model-test cases bench-check early-check signoff signoff-run

help:
	@echo "make test         the checks that CI runs"
	@echo "make synth | floorplan | place   the flow, one stage at a time"
	@echo "make bench-check  signoff's lock, design, bench, coverage and mutant checks"
	@echo "make early-check  signoff's early checks on the placed database"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make eco-copy-test  the ECO's wiring copy, route verdict and clock tree SLVT swap on good and bad inputs"
	@echo "make spare-report [SPARE_DB=...]  the spare modules' count, kinds, area and reach on a layout"
	@echo "make metal-eco METAL_ECO_CHANGE=FILE [METAL_ECO_RESULTS=... METAL_ECO_VARIANT=...]  a metal-only ECO in the spare cells"
	@echo "make metal-eco-test  the metal-only ECO on a small design, with its bad changes"

test:
	bash scripts/run_checks.sh

# reference model
model-test:
	$(PYTHON) model/test_pcu_model.py

cases:
	$(PYTHON) model/make_cases.py

# sign-off, each selection in its own folder
bench-check:
	$(SIGNOFF) run signoff/pcu.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

early-check: place
	$(SIGNOFF) run signoff/pcu.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# The whole sign-off from a clean checkout: the flow to GDS, the hand-off views, the project's own
# checks and every check of signoff in both modes.
signoff:
	bash scripts/run_signoff.sh

signoff-run: finish
	$(SIGNOFF) run signoff/pcu.toml --out build/signoff/pcu
