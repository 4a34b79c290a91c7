# mezz_enc

.DEFAULT_GOAL := all

include flow/Makefile
include tb/bench.mk

SIGNOFF_CONFIG = signoff/mezz_enc.toml

.PHONY: all ci model-test cases signoff-function

all: flow-all

# Reference model
model-test:
	python3 -m pytest -q tests/test_model.py

cases:
	python3 model/make_cases.py

# Sign-off of the bench and mutants, each run in its own folder
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff_function

# Continuous integration
ci: model-test signoff-function ci-flow
