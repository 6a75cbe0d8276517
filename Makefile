# ============================================================================
# Makefile : Morioka-ASU tests, flow and sign-off
# ============================================================================
SHELL  := /bin/bash
PYTHON ?= python3
export TMPDIR := /tmp

.PHONY: help test model-test unit-test bench lanes cases
.PHONY: signoff-function signoff-early ci

help:
	@echo "make test              model self-checks, unit benches, lane checks, top-level bench"
	@echo "make cases             regenerate tests/cases from the reference model"
	@echo "make signoff-function  signoff --only lock,design,bench at both levels"
	@echo "make partition-place   partition flow through placement (flow/flow.mk)"
	@echo "make top-place         top flow through placement"
	@echo "make ci                what .ci/run runs"

build:
	mkdir -p build

# ============================================================================
# Tests
# ============================================================================
test: model-test unit-test lanes bench

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

unit-test: | build
	$(MAKE) -C tests/unit/fp test
	bash tests/unit/softmax/run.sh
	bash tests/unit/value/run.sh
	bash tests/unit/partition/run_ingress_score.sh
	bash tests/unit/partition/run_partition_smoke.sh
	bash tests/unit/spine/run.sh

lanes: | build
	bash tests/check_lanes.sh
	bash tests/run_lanes.sh

bench: | build
	bash tests/run_bench.sh

cases:
	$(PYTHON) model/gen_cases.py

# ============================================================================
# Sign-off
# ============================================================================
signoff-function: | build
	signoff run signoff/asu_partition.toml --only lock,design,bench --out build/signoff/function-partition
	signoff run signoff/asu_top.toml --only lock,design,bench --out build/signoff/function-top

signoff-early: partition-place top-synth
	signoff run signoff/asu_partition.toml --early $(PARTITION_RESULTS)/3_place.odb
	signoff run signoff/asu_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

signoff-mutants: | build
	signoff run signoff/asu_top.toml --only mutants -j 4 --out build/signoff/mutants-top
	signoff run signoff/asu_partition.toml --only mutants -j 4 --out build/signoff/mutants-partition

# ============================================================================
# Continuous integration
# ============================================================================
# .ci/run starts the two groups side by side: the tests on 4 threads, the
# flow on FLOW_CORES (8).
.PHONY: ci ci-tests ci-flow signoff-mutants
ci-tests: test signoff-function signoff-mutants

ci-flow: partition-check signoff-early

ci: ci-tests ci-flow

include flow/flow.mk
