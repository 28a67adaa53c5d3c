# Salal-QEC decoder block

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include checks.mk

.PHONY: ci model-test cases

# Unit tests of the reference model
model-test:
	cd model && python3 -m unittest -v 2>&1

# Regenerate the directed cases from the reference model
cases:
	python3 model/gen_cases.py

# Everything that CI runs on a clean checkout
ci:
	bash scripts/ci_steps.sh
