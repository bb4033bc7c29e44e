SHELL := /bin/bash
.DEFAULT_GOAL := all

THREADS ?= 4
# jobs of the function checks, which run beside the flow in ci
CHECK_JOBS ?= $(THREADS)
BUILD := build
CONFIG := signoff/flow_cache.toml
CONFIG_REVB := signoff/flow_cache_revb.toml

include flow/flow.mk
include tb/bench.mk
include flow/test.mk

.PHONY: all ci model reference lock check-design early signoff

all: final

# murphi models, outside ci
MODELS := $(wildcard model/*.m)
model: $(MODELS:model/%.m=$(BUILD)/model/%.pass)

$(BUILD)/model/%.pass: model/%.m
	@mkdir -p $(BUILD)/model
	rumur --threads $(THREADS) --output $(BUILD)/model/$*.c $<
	cc -O2 -mcx16 -o $(BUILD)/model/$* $(BUILD)/model/$*.c -lpthread
	set -o pipefail; timeout 300 $(BUILD)/model/$* | tee $(BUILD)/model/$*.log
	grep -q "No error found" $(BUILD)/model/$*.log
	touch $@

reference:
	python3 model/reference.py --check tests/cases

lock:
	signoff lock

check-design:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(CHECK_JOBS) --out $(BUILD)/signoff/ci-function

# constraints and taps on the global placement
early: $(FLOW_BUILD)/3_1_gplace.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_1_gplace.odb -j $(THREADS) --out $(BUILD)/signoff/ci-early

ci: reference check-design place-ci early check-floorplan check-floorplan-bad \
  $(FLOW_BUILD)/3_2_stitch.odb scan-stitch-bad scan-reorder-bad four-state four-state-bad clock-report-bad layout-checks-bad \
  revb-compare-bad

# full sign-off from the checkout; SIGNOFF_RECORD=--record renews runs/signoff.csv
SIGNOFF_RECORD ?=
include flow/signoff.mk
