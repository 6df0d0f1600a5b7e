FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
DESIGN_JSON ?= $(CURDIR)/design.json
FLOW_BUILD = build/flow/$(FLOW_VARIANT)
FLOW_RESULTS = $(CURDIR)/build/flow/orfs/results/asap7/sawfly_met/$(FLOW_VARIANT)
FLOW_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# The platform overwrites DONT_USE_CELLS, so the full list goes on make's command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_ORFS = TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(DESIGN_JSON) \
	WORK_HOME=$(CURDIR)/build/flow/orfs \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# SYNTHESIS
$(FLOW_BUILD)/1_synth.v: $(FLOW_SOURCES) $(DESIGN_JSON) flow/config.mk flow/synth.tcl
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) $(FLOW_RESULTS)/1_2_yosys.v
	mkdir -p $(FLOW_BUILD)
	cp $(CURDIR)/build/flow/orfs/reports/asap7/sawfly_met/$(FLOW_VARIANT)/synth_counts.txt $(FLOW_BUILD)/
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

.PHONY: flow-synth
flow-synth: $(FLOW_BUILD)/1_synth.v

# PLACEMENT STAGES
# Each stage reads the database of the one before and writes its own, so any stage can be run again alone with
# make flow-stage-NAME.
FLOW_STAGE_ENV = FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(CURDIR)/$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_SDC=$(CURDIR)/constraints/func.sdc
FLOW_OPENROAD = $(FLOW_STAGE_ENV) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

define flow_stage
	mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_OPENROAD) flow/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1)
	grep -h "^OUTLINE\|^KEEPOUT\|^SCAN\|^COLUMNS\|^CHAIN" $(FLOW_BUILD)/logs/$(1).log || true
endef

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/1_synth.v
$(FLOW_BUILD)/macros.odb: $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/pins.odb: $(FLOW_BUILD)/macros.odb
$(FLOW_BUILD)/taps.odb: $(FLOW_BUILD)/pins.odb
$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/taps.odb
$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/pdn.odb
$(FLOW_BUILD)/place_columns.odb: $(FLOW_BUILD)/scan.odb
$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/place_columns.odb constraints/func.sdc constraints/common.sdc
$(FLOW_BUILD)/stitch.odb: $(FLOW_BUILD)/global_place.odb
$(FLOW_BUILD)/resize.odb: $(FLOW_BUILD)/stitch.odb constraints/func.sdc constraints/common.sdc
$(FLOW_BUILD)/detail_place.odb: $(FLOW_BUILD)/resize.odb

$(FLOW_BUILD)/%.odb: flow/%.tcl flow/load.tcl
	$(call flow_stage,$*)

flow-stage-%:
	$(call flow_stage,$*)

.PHONY: flow-place
flow-place: $(FLOW_BUILD)/detail_place.odb
	$(FLOW_STAGE_ENV) CHECK_DB=$(CURDIR)/$< openroad -no_init -no_splash -exit flow/check_columns.tcl \
		> $(FLOW_BUILD)/logs/check_columns.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/check_columns.log; exit 1)
	grep "^COLUMNS" $(FLOW_BUILD)/logs/check_columns.log | tail -1
	$(call flow_stage,report_place)
	cat $(FLOW_BUILD)/reports/place_summary.txt

# CHECKS
# Constraints in both modes (unmatched names, unconstrained endpoints, supplies), then the floorplan and scan
# targets on the placed database.
.PHONY: flow-check
flow-check: $(FLOW_BUILD)/detail_place.odb
	for mode in func shift; do \
		$(FLOW_STAGE_ENV) CHECK_DB=$(CURDIR)/$< CHECK_SDC=constraints/$$mode.sdc openroad -no_init -no_splash -exit \
			flow/check_constraints.tcl > $(FLOW_BUILD)/logs/check_constraints_$$mode.log 2>&1; \
		status=$$?; grep "^CONSTRAINTS" $(FLOW_BUILD)/logs/check_constraints_$$mode.log || tail -20 $(FLOW_BUILD)/logs/check_constraints_$$mode.log; \
		test $$status -eq 0 || exit 1; \
	done
	openroad -python -exit scripts/check_floorplan.py $< > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1; \
		status=$$?; grep "^FLOORPLAN" $(FLOW_BUILD)/logs/check_floorplan.log; exit $$status

# The floorplan check must fail on a database with one fault of each kind and on a flow with a wrong setting, the
# constraints check on constraints with a name that matches nothing and outputs without a budget, and the column
# check on a register moved 2 um off its site.
FLOW_FAULTS = $(FLOW_BUILD)/floorplan_faults
.PHONY: flow-check-test
flow-check-test: $(FLOW_BUILD)/detail_place.odb
	CHECK_DB=$(CURDIR)/$< FAULT_DB=$(CURDIR)/$(FLOW_FAULTS).odb openroad -no_init -no_splash -exit \
		tests/cases/floorplan_faults.tcl > $(FLOW_FAULTS).log 2>&1 || (tail -20 $(FLOW_FAULTS).log; exit 1)
	rm -rf $(FLOW_FAULTS)_flow
	cp -r flow $(FLOW_FAULTS)_flow
	sed -i 's/^set utilization 0.54$$/set utilization 0.60/' $(FLOW_FAULTS)_flow/floorplan.tcl
	! openroad -python -exit scripts/check_floorplan.py $(FLOW_FAULTS).odb $(FLOW_FAULTS)_flow \
		> $(FLOW_FAULTS)_check.log 2>&1
	grep "^FLOORPLAN FAIL" $(FLOW_FAULTS)_check.log
	grep -q "settings: floorplan.tcl sets utilization to 0.60" $(FLOW_FAULTS)_check.log
	grep -q "macros: g_bank\[2\].u_bank.u_macro is R90" $(FLOW_FAULTS)_check.log
	grep -q "keep-out: u_broadcast.coll_q\[0\]_reg lies in it" $(FLOW_FAULTS)_check.log
	grep -q "pins: clk_ring is not on the south edge" $(FLOW_FAULTS)_check.log
	grep -q "chains: chain [0-7] branches or breaks" $(FLOW_FAULTS)_check.log
	grep -q "supplies: g_lane\[3\].u_lane.acc_q\[7\]_reg/VDD is not on a POWER net" $(FLOW_FAULTS)_check.log
	@echo "floorplan check failed on every planted fault"
	! $(FLOW_STAGE_ENV) CHECK_DB=$(CURDIR)/$< CHECK_SDC=tests/cases/constraints_faults.sdc openroad -no_init -no_splash \
		-exit flow/check_constraints.tcl > $(FLOW_FAULTS)_constraints.log 2>&1
	grep "^CONSTRAINTS" $(FLOW_FAULTS)_constraints.log
	grep -q "^CONSTRAINTS constraints_faults.sdc: [1-9][0-9]* warnings of names matching nothing, [1-9][0-9]* check_setup" \
		$(FLOW_FAULTS)_constraints.log
	@echo "constraints check failed on the faulty constraints"
	! $(FLOW_STAGE_ENV) CHECK_DB=$(CURDIR)/$(FLOW_FAULTS).odb openroad -no_init -no_splash -exit flow/check_columns.tcl \
		> $(FLOW_FAULTS)_columns.log 2>&1
	grep "^COLUMNS" $(FLOW_FAULTS)_columns.log
	grep -q "^COLUMNS g_lane\[0\].u_lane.acc_q\[0\]_reg is 2.000 um from its site" $(FLOW_FAULTS)_columns.log
	@echo "column check failed on the moved register"

# EARLY SIGN-OFF
.PHONY: flow-early
flow-early: $(FLOW_BUILD)/detail_place.odb
	signoff run signoff/sawfly_met.toml --early $<

# CI
# Synthesis through detailed placement fits the CI budget, so CI judges the legal placement.
.PHONY: ci-flow
ci-flow: flow-place flow-check flow-check-test flow-early
