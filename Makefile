# Gather-scatter engine build

SHELL := /bin/bash
THREADS ?= 8
export TMPDIR := /tmp

.PHONY: all bench skew model model-test lint ci signoff-bank signoff-top signoff fourstate clean

all: bench

# testbench on the RTL, every run
bench:
	tb/run_bench.sh

# reset skew run on the configuration crossing
skew:
	tb/skew/run_skew.sh

# protocol models, outside CI
model:
	$(MAKE) -C formal

# reference model and generated cases
model-test:
	python3 -m unittest -v model.test_model

# CI checks, one line each, counted at the end
ci:
	python3 scripts/ci_steps.py

-include flow/flow.mk
-include flow/flat.mk
-include flow/targets.mk
-include flow/views.mk
-include flow/reports.mk

# Sign-off of each level on its final layout, one run each
SIGNOFF_JOBS ?= 8

signoff-bank: bank-final bank-abstract
	signoff run signoff/gs_bank.toml -j $(SIGNOFF_JOBS) --out build/signoff/gs_bank

signoff-top: top-final
	signoff run signoff/gs_engine.toml -j $(SIGNOFF_JOBS) --out build/signoff/gs_engine

fourstate:
	scripts/fourstate.sh

# Every level from the RTL to GDS, the sign-off runs and the project's own checks
# Each step runs after a failure of an earlier one, so that every result is
# written, and the target fails at the end if any step failed.
signoff: bank-abstract top-final
	@failed=0; \
	for step in signoff-bank signoff-top views flat-timing targets scan-shift scan-shift-final fourstate; do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "=== $$step FAILED"; failed=1; }; \
	done; \
	exit $$failed

clean:
	rm -rf build/*
