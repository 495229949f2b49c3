# Barcelos-HA home agent slice

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

CONFIG := signoff/ha_slice.toml
JOBS ?= 8
SIGNOFF_FLAGS ?=

include flow/flow.mk
include scripts/scan.mk
include scripts/checks.mk
-include model/model.mk

.PHONY: help tools lock bench unit xcheck mutants early ci ci-function signoff full

help:
	@echo "targets: bench unit xcheck mutants synth floorplan pdn place flow-ci early ci model signoff"

# Install the Debian packages that the checks use where the machine lacks them
tools:
	bash scripts/install_tools.sh

# Check the locked limits
lock:
	signoff lock

# Run the testbench through sign-off
bench:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff-bench

# Run the unit tests
unit:
	bash tests/unit/run.sh

# Check that no control output is unknown after reset
xcheck:
	bash tests/xcheck/run.sh

# Run the mutants
mutants:
	signoff run $(CONFIG) -j $(JOBS) --only mutants --out build/signoff-mutants

# Judge constraints and taps on the placed database
early: build/flow/4_place.odb
	signoff run $(CONFIG) -j $(JOBS) --early build/flow/4_place.odb --out build/signoff-early

# Chains of the placed design in CI
flow-ci: check-scan check-scan-test

# Integration checks. The simulations and the flow run side by side, six
# simulation jobs beside the flow's eight threads.
ci:
	$(MAKE) -j 2 ci-function flow-ci
	$(MAKE) early

ci-function: unit xcheck check-resets check-resets-test
	signoff run $(CONFIG) -j 6 --only lock,design,bench,coverage,mutants --out build/signoff-ci

# Whole sign-off run: the design to GDS and its views, the project's own
# checks, then signoff. Every step runs, and any failure fails the target.
signoff: tools gds layout-image unit-image final-timing views
	@status=0; \
	for target in unit xcheck check-resets check-resets-test model flow-ci layout-checks layout-checks-test check-views check-views-test; do \
	  $(MAKE) $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	$(MAKE) check-scan scan-shift SCAN_ODB=$(FLOW_DIR)/6_final.odb || { echo "signoff: final scan checks failed"; status=1; }; \
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) || { echo "signoff: the signoff run failed"; status=1; }; \
	exit $$status
