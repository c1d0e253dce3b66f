# -----------------------------------------------------------------------------
# Makefile : build, test and sign-off entry points
# -----------------------------------------------------------------------------
SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
export FLOW_HOME

.DEFAULT_GOAL := help

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------
.PHONY: model model-test vectors-check

model:
	$(PYTHON) model/gen_vectors.py

model-test:
	$(PYTHON) model/test_model.py

# Vectors are committed; this rebuilds them in place and fails on a difference.
vectors-check:
	$(PYTHON) model/gen_vectors.py
	git diff --exit-code --stat -- tests/cases

# ----------------------------------------------------------------------------
# Bench, flow and top flow
# ----------------------------------------------------------------------------
include tb/bench.mk
include flow/flow.mk
include flow/top.mk
include tools/checks.mk
include tests/checks.mk
include flow/handoff.mk
include flow/spares.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
.PHONY: ci signoff signoff-function own-checks-list signoff-checks-list help report-tile-slew

# Both levels from RTL to GDS, signoff run on each, then the project's own
# checks. Every step runs, and the verdicts are printed at the end.
# The first list reads the layouts and runs beside the top's sign-off, the
# second reads the sign-off runs' netlists and parasitics.
OWN_CHECKS         := check-cells check-spares scan-shift scan-func scan-capture xstate \
                      crossing-skew bench-recovery bench-converge scan-enable-timed
OWN_CHECKS_SIGNOFF := check-timing

signoff:
	tools/signoff.sh

# Slew at every tile input with its driver, after the top's sign-off run
report-tile-slew:
	$(OPENROAD) -no_init -exit tools/tile_input_slew.tcl

own-checks-list:
	@echo $(OWN_CHECKS)

signoff-checks-list:
	@echo $(OWN_CHECKS_SIGNOFF)

signoff-function:
	signoff run signoff/veranda_dfe.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_function

# The continuous-integration test: model self-test and vectors, sign-off of
# the RTL and bench with mutants, the tile flow through placement, the early
# sign-off of both levels, and the floorplan and scan check of both.
ci:
	tools/ci.sh

help:
	@echo "make model | model-test | bench | lane-place | top-place | check | signoff"
	@echo "make handoff    views of both levels and their MANIFEST in build/handoff"
