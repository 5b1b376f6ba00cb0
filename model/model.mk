REFERENCE_MODEL := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
TRACE ?= build/tb/workload.trace

.PHONY: model-test model-check

model-test:
	cd $(REFERENCE_MODEL)/.. && HOME= PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider $(notdir $(REFERENCE_MODEL))/test_model.py

model-check:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(REFERENCE_MODEL)/check_trace.py $(TRACE)
