# ----------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of Tufa-HNF
# ----------------------------------------------------------------------

SHELL   := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff

.PHONY: test model-test bench bench-tile bench-top reset-xcheck

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

test:
	bash scripts/run_tests.sh

model-test:
	python3 -m pytest -q model

# ----------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------

bench: bench-top bench-tile

bench-top:
	$(SIGNOFF) run signoff/tufa_hnf.toml -j $(THREADS) --only lock,design,bench --out build/signoff/tufa_hnf.bench

bench-tile:
	$(SIGNOFF) run signoff/hnf_tile.toml -j $(THREADS) --only lock,design,bench --out build/signoff/hnf_tile.bench

reset-xcheck:
	bash scripts/reset_xcheck.sh

# ----------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------

-include flow/flow.mk
