# ============================================================================
# Makefile : Morioka-ASU tests, flow and sign-off
# ============================================================================
SHELL  := /bin/bash
PYTHON ?= python3
export TMPDIR := /tmp

.PHONY: help test model-test unit-test check-test bench lanes cases
.PHONY: signoff-function signoff-early ci

help:
	@echo "make test              model self-checks, unit benches, lane checks, top-level bench"
	@echo "make cases             regenerate tests/cases from the reference model"
	@echo "make signoff-function  signoff --only lock,design,bench at both levels"
	@echo "make partition-place   partition flow through placement (flow/flow.mk)"
	@echo "make top-place         top flow through placement"
	@echo "make handoff           both levels' views for chip integration in build/handoff"
	@echo "make ci                what .ci/run runs"

build:
	mkdir -p build

# ============================================================================
# Tests
# ============================================================================
test: model-test unit-test check-test lanes bench

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

unit-test: | build
	$(MAKE) -C tests/unit/fp test
	bash tests/unit/softmax/run.sh
	bash tests/unit/value/run.sh
	bash tests/unit/partition/run_ingress_score.sh
	bash tests/unit/partition/run_partition_smoke.sh
	bash tests/unit/spine/run.sh

check-test:
	bash tests/checks/run_clock_pairs.sh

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
	signoff run signoff/asu_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D partition_views=$(PARTITION_PLACE_VIEW_DIR)

# Both levels to GDS, the sign-off command on each, then the project's own
# checks and the hand-off views. The targets run side by side as far as
# their prerequisites allow, each to its end: the partition's sign-off
# beside the top's flow, the top's synthesis beside the partition's
# routing. Each target writes its start, end and status to SIGNOFF_STEPS,
# and the table of them ends the run with the targets that failed or never
# ran. Stage times of the flows are in their ORFS logs.
SIGNOFF_TARGETS = signoff-partition signoff-top check-scan check-xcheck check-flat check-cells check-final-floorplan \
                  handoff
SIGNOFF_JOBS  ?= 4
# The closing run records its figures in runs/signoff.csv (commit them with
# its results); SIGNOFF_RECORD= compares with the recorded figures instead.
SIGNOFF_RECORD ?= --record
SIGNOFF_STEPS  = build/signoff-steps

# $(1) target, $(2) commands joined by &&
define signoff_step
	@mkdir -p $(SIGNOFF_STEPS)
	@date +%s > $(SIGNOFF_STEPS)/$(1).start
	@rm -f $(SIGNOFF_STEPS)/$(1).status
	$(2); status=$$?; date +%s > $(SIGNOFF_STEPS)/$(1).end; \
	if [ $$status -eq 0 ]; then echo pass; else echo fail; fi > $(SIGNOFF_STEPS)/$(1).status; exit $$status
endef

.PHONY: signoff signoff-partition signoff-top signoff-table $(filter check-%,$(SIGNOFF_TARGETS))
signoff: | build
	rm -rf $(SIGNOFF_STEPS)
	mkdir -p $(SIGNOFF_STEPS)
	date +%s > $(SIGNOFF_STEPS)/signoff.start
	-$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(SIGNOFF_TARGETS)
	date +%s > $(SIGNOFF_STEPS)/signoff.end
	$(MAKE) --no-print-directory signoff-table

signoff-table:
	@failed=""; \
	for target in $(SIGNOFF_TARGETS); do \
	    status=$$(cat $(SIGNOFF_STEPS)/$$target.status 2>/dev/null || echo "not run"); \
	    if [ -f $(SIGNOFF_STEPS)/$$target.end ]; then \
	        minutes=$$(( ($$(cat $(SIGNOFF_STEPS)/$$target.end) - $$(cat $(SIGNOFF_STEPS)/$$target.start)) / 60 )); \
	    else \
	        minutes=-; \
	    fi; \
	    printf 'make signoff: %-22s %-8s %4s min\n' $$target "$$status" "$$minutes"; \
	    [ "$$status" = pass ] || failed="$$failed $$target"; \
	done; \
	if [ -f $(SIGNOFF_STEPS)/signoff.end ]; then \
	    echo "make signoff: $$(( ($$(cat $(SIGNOFF_STEPS)/signoff.end) - $$(cat $(SIGNOFF_STEPS)/signoff.start)) / 60 )) min in all"; \
	fi; \
	if [ -n "$$failed" ]; then echo "make signoff: failed or not run:$$failed"; exit 1; fi; \
	echo "make signoff: every target passed"

signoff-partition: partition-final
	$(call signoff_step,$@,signoff run signoff/asu_partition.toml -j 4 $(SIGNOFF_RECORD))

# The top's DRC deck runs about 50 minutes on 353 windows at 8 jobs (S10)
# and is the longest of its checks, so the top takes 12 jobs: only the
# project's own checks of the final layouts run beside it.
signoff-top: top-final partition-views
	$(call signoff_step,$@,signoff run signoff/asu_top.toml -j 12 $(SIGNOFF_RECORD))

# Own checks of the final layouts
check-scan: partition-final top-final
	$(call signoff_step,$@,tests/scan/run_scan.sh partition $(PARTITION_RESULTS)/6_final.odb && \
	tests/scan/run_scan.sh top $(TOP_RESULTS)/6_final.odb $(PARTITION_RESULTS)/6_final.odb)

check-xcheck: | build
	$(call signoff_step,$@,tests/xcheck/run_xcheck.sh)

check-final-floorplan: partition-final top-final
	$(call signoff_step,$@,ASU_LEVEL=partition ASU_STAGE=final ASU_ODB=$(PARTITION_RESULTS)/6_final.odb \
	ASU_CONFIG=flow/asu_partition/config.mk \
	openroad -exit -no_init -threads 1 flow/check_floorplan.tcl && \
	ASU_LEVEL=top ASU_STAGE=final ASU_ODB=$(TOP_RESULTS)/6_final.odb ASU_CONFIG=flow/asu_top/config.mk \
	openroad -exit -no_init -threads 1 flow/check_floorplan.tcl)

# Flat timing of both levels, one sta session for each mode and corner, so
# that every corner is timed with its own parasitics
FLAT_WORK       = build/flat
FLAT_MODES     ?= func shift
FLAT_CORNERS   ?= slow fast
FLAT_PARTITION ?= $(PARTITION_RESULTS)/6_final
FLAT_TOP       ?= $(TOP_RESULTS)/6_final
FLAT_SESSIONS   = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner)))

# The platform's Liberty list of a corner, as ORFS reads it
FLAT_LIBS_slow    = WC_NLDM_LIB_FILES
FLAT_LIBS_fast    = BC_NLDM_LIB_FILES
FLAT_LIBS_typical = TC_NLDM_LIB_FILES
FLAT_LIBERTY      = $(shell MAKEFLAGS= make --no-print-directory --file=$(FLOW_HOME)/Makefile \
                    DESIGN_CONFIG=flow/asu_partition/config.mk WORK_HOME=$(PARTITION_WORK) \
                    print-$(FLAT_LIBS_$(1)) | sed 's/^[^:]*: //')

.PHONY: flat-timing $(FLAT_SESSIONS)
flat-timing: $(FLAT_SESSIONS)

$(FLAT_SESSIONS): flat-%:
	@mkdir -p $(FLAT_WORK)
	@echo "flat timing $*, log in $(FLAT_WORK)/$*.log"
	@SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) ASU_CORNER=$(word 2,$(subst -, ,$*)) FLOW_HOME=$(FLOW_HOME) \
	ASU_LIBERTY="$(call FLAT_LIBERTY,$(word 2,$(subst -, ,$*)))" \
	ASU_PARTITION_NETLIST=$(FLAT_PARTITION).v ASU_PARTITION_SPEF=$(FLAT_PARTITION).spef \
	ASU_TOP_NETLIST=$(FLAT_TOP).v ASU_TOP_SPEF=$(FLAT_TOP).spef ASU_REPORT_DIR=$(FLAT_WORK)/$* \
	sta -no_init -exit flow/checks/asu_flat_timing.tcl > $(FLAT_WORK)/$*.log 2>&1; \
	status=$$?; grep -E '^(PASS|MISS|INFO|NOTE|TIME|FLAT)' $(FLAT_WORK)/$*.log; \
	test $$status -eq 0 && grep -q '^FLAT TIMING PASS' $(FLAT_WORK)/$*.log

check-flat: partition-final top-final
	$(call signoff_step,$@,$(MAKE) --no-print-directory -k -j2 flat-timing)

# SLVT share and hold-buffer area at each level and for the design
check-cells: partition-final top-final
	$(call signoff_step,$@,ASU_PARTITION_ODB=$(PARTITION_RESULTS)/6_final.odb ASU_TOP_ODB=$(TOP_RESULTS)/6_final.odb \
	openroad -exit -no_init -threads 1 flow/checks/asu_cell_mix.tcl)

signoff-mutants: | build
	signoff run signoff/asu_top.toml --only mutants -j 4 --out build/signoff/mutants-top
	signoff run signoff/asu_partition.toml --only mutants -j 4 --out build/signoff/mutants-partition

# ============================================================================
# Continuous integration
# ============================================================================
# .ci/run starts the two groups side by side, each as a parallel make. The
# tests take one job slot, and each level's function checks take another
# as one sign-off session. The flow's steps are in flow/flow.mk.
CI_SIGNOFF_CORES   ?= 4
CI_FUNCTION_CHECKS  = lock,design,bench,coverage,mutants

.PHONY: ci ci-tests ci-function-partition ci-function-top signoff-mutants
ci-tests: ci-function-partition ci-function-top test

ci-function-partition ci-function-top: ci-function-%: | build
	signoff run signoff/asu_$*.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_SIGNOFF_CORES) --out build/signoff/ci-$*

ci: ci-tests ci-flow

include flow/flow.mk
