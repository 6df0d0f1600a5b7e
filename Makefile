SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

.PHONY: all ci model-test tables tables-check function

all: ci

include tb/tb.mk
include flow/flow.mk
include flow/eco.mk
include flow/views.mk
include flow/speed.mk
include flow/speed_read.mk
include flow/lp.mk
include flow/compact.mk
include scripts/checks.mk
include scripts/status_reset.mk
include scripts/gate_duty.mk
include scripts/power_read.mk
include eco/eco1.mk

# MODEL AND GENERATED FILES
model-test:
	python3 model/test_model.py

tables:
	python3 model/gen_weight_table.py
	python3 model/gen_cases.py

tables-check:
	python3 model/gen_weight_table.py --check
	python3 model/gen_cases.py --check

# SIGN-OFF ON THE SOURCES
# Mutants rerun every bench run once a mutant; the whole group takes about five minutes.
function:
	signoff run signoff/sawfly_met.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# CONTINUOUS INTEGRATION
# The checks on the sources, the power revision's source checks and the flow through global placement share no
# files, so they run side by side unless CI_SERIAL=1. Each step keeps its output in build/ci/ and prints it whole
# when it ends, with its wall time on a line of its own. A step that fails stops its group.
CI_SOURCE_STEPS = model-test tables-check constraints-1100-check function function-1100 xcheck-rtl \
	xcheck-test xcheck-rtl-1100 xcheck-test-1100 edge-reset-check edge-reset-test dropin-test
CI_FLOW_STEPS = ci-flow slvt-share
CI_LP_STEPS = function-lp status-reset-check status-reset-test

# The three groups run side by side, each held by taskset to cores of its own, so that together they never ask for
# more than the machine has: the sign-off command runs its bench and mutant simulations in parallel on every core it
# sees, and two such runs beside the flow asked for up to 45 runnable threads on 15 cores. The flow steps take cores
# 0 to 7 and 8 threads, the count that make signoff pins, so that CI judges the very placement that make signoff
# builds; the revision's group takes the last 3 cores and the source group the cores between, with Verilator builds
# of as many jobs (TB_JOBS). A machine of fewer than 12 cores runs the groups one after the other.
CI_CORES := $(shell nproc)
CI_FLOW_THREADS ?= 8
CI_FLOW_CPUS = 0-7
CI_SOURCE_CPUS = 8-$(shell echo $$(( $(CI_CORES) - 4 )))
CI_LP_CPUS = $(shell echo $$(( $(CI_CORES) - 3 )))-$(shell echo $$(( $(CI_CORES) - 1 )))
CI_SOURCE_JOBS = $(shell echo $$(( $(CI_CORES) - 11 )))
CI_LP_JOBS = 3
CI_SERIAL ?= $(shell [ $(CI_CORES) -lt 12 ] && echo 1 || echo 0)

.PHONY: ci ci-group
ci:
	@rm -rf build/ci
	@mkdir -p build/ci
	@start=$$(date +%s); \
	if [ "$(CI_SERIAL)" = 1 ]; then \
		$(MAKE) --no-print-directory ci-group CI_STEPS="$(CI_SOURCE_STEPS) $(CI_LP_STEPS) $(CI_FLOW_STEPS)" \
			CI_VARIABLES="FLOW_THREADS=$(CI_FLOW_THREADS)"; status=$$?; \
	else \
		echo "CI cores: flow $(CI_FLOW_CPUS), source $(CI_SOURCE_CPUS), revision $(CI_LP_CPUS) of $(CI_CORES)"; \
		taskset -c $(CI_FLOW_CPUS) $(MAKE) --no-print-directory ci-group CI_STEPS="$(CI_FLOW_STEPS)" \
			CI_VARIABLES="FLOW_THREADS=$(CI_FLOW_THREADS)" & flow=$$!; \
		taskset -c $(CI_LP_CPUS) $(MAKE) --no-print-directory ci-group CI_STEPS="$(CI_LP_STEPS)" \
			CI_VARIABLES="TB_JOBS=$(CI_LP_JOBS)" & revision=$$!; \
		taskset -c $(CI_SOURCE_CPUS) $(MAKE) --no-print-directory ci-group CI_STEPS="$(CI_SOURCE_STEPS)" \
			CI_VARIABLES="TB_JOBS=$(CI_SOURCE_JOBS)"; status=$$?; \
		wait $$flow || status=1; \
		wait $$revision || status=1; \
	fi; \
	echo "CI STEPS"; cat build/ci/times.txt; \
	printf 'CI TOTAL %d s, %s\n' $$(( $$(date +%s) - start )) $$([ $$status -eq 0 ] && echo pass || echo FAIL); \
	exit $$status

ci-group:
	@for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$step $(CI_VARIABLES) > build/ci/$$step.log 2>&1; status=$$?; \
		line=$$(printf 'CI STEP %-24s %5d s %s' $$step $$(( $$(date +%s) - start )) $$([ $$status -eq 0 ] && echo pass || echo FAIL)); \
		{ echo "== $$step"; cat build/ci/$$step.log; echo "$$line"; } > build/ci/$$step.out; \
		flock build/ci/print.lock sh -c "cat build/ci/$$step.out; echo '$$line' >> build/ci/times.txt"; \
		[ $$status -eq 0 ] || exit 1; \
	done
