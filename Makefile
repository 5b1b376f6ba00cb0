# Brayer-TE build
SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/brayer_te.toml

.PHONY: check ci-signoff ci-flow ci-early ci-floorplan model model-test bench signoff clean

# the test command of CI
check: model-test ci-signoff ci-flow ci-early ci-floorplan

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci

include tb/bench.mk
include model/model.mk
include model/murphi/murphi.mk
include flow/flow.mk

clean:
	rm -rf build/*
