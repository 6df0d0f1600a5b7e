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
include scripts/checks.mk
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
ci: model-test tables-check function eco1-function xcheck-rtl xcheck-test ci-flow slvt-share
