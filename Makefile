# fcrsp_sched build, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci

TOP := fcrsp_sched
SIGNOFF_CONFIG := signoff/$(TOP).toml
BUILD := build
JOBS ?= 8

-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk

# FUNCTION
.PHONY: bench function
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff_bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/signoff_function

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci.sh
