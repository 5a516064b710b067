# Reference-model cases, included from the top Makefile

CASES_MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CASES_OUT_DIR := $(dir $(CASES_MODEL_DIR))tests/cases
PYTHON ?= python3

.PHONY: cases model-test

# The case files are committed, so we always rewrite them rather than trust checkout times
cases:
	$(PYTHON) $(CASES_MODEL_DIR)/gen_cases.py --out $(CASES_OUT_DIR)

model-test:
	$(PYTHON) $(CASES_MODEL_DIR)/test_model.py
