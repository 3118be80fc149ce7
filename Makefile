# asd_top: adaptive subspace detector, IHP SG13G2
#
#   make ci        what CI runs on every landing
#   make signoff   every level from a clean checkout to GDS, the ECO included, then sign-off
#   make views     hand-off views of the base revision

VARIANT ?= base
BUILD = build
CONFIG = signoff/asd_top.toml
SIGNOFF_THREADS ?= 4

include flow/flow.mk

.PHONY: ci test model cases bench mutants coverage early checks views signoff

test: ci

# Reference model and cases
model:
	python3 -m pytest -q model/test_model.py

cases:
	python3 model/gen_cases.py

# Bench, mutants and coverage on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# Constraints and taps on the placed database
early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(CONFIG) --early $< --out $(BUILD)/signoff/early

ci: model bench mutants place flow-check flow-check-fault early

signoff: final
	signoff run $(CONFIG) --out $(BUILD)/signoff/asd_top-$(VARIANT)
