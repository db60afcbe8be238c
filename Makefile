# fcrsp_sched build, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci

TOP := fcrsp_sched
SIGNOFF_CONFIG := signoff/$(TOP).toml
BUILD := build
JOBS ?= 8
# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv.
SIGNOFF_FLAGS ?=

-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk
-include eco/b0.mk

# FUNCTION
.PHONY: bench function
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff_bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(BUILD)/signoff_function

# SIGN-OFF
# The whole A0 flow to GDS, the sign-off command and the project's own checks,
# then the B0 ECO on the A0 database with its own sign-off and checks. Each
# runs even when another fails.
.PHONY: signoff
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory checks checks-fail-cases || status=1; \
	$(MAKE) --no-print-directory b0 && $(MAKE) --no-print-directory b0-signoff || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci.sh
