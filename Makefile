# Brayer-TE build
SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/brayer_te.toml

.PHONY: check ci-signoff ci-early clean

# the test command of CI
check: model-test ci-signoff ci-flow ci-early ci-floorplan

# lock, design, bench and mutants, each judged by signoff
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff/ci

# constraints and taps of the placed database in every mode and corner
ci-early: gplace
	signoff run $(SIGNOFF_CONFIG) --early build/flow/gplace/brayer_te.odb --out build/signoff/early

include tb/bench.mk
include model/model.mk
include model/murphi/murphi.mk
include flow/flow.mk

clean:
	rm -rf build/*
