# COMPACT DERIVATIVE 1.4
# The derivative is the flow variant compact. It runs release 1.3.1's clock tree, repair and detailed placement
# scripts from flow/lp/ and its own floorplan, macro, pin, column and global placement scripts from flow/compact/,
# with the constraints of 1.0, its own design file and its own sign-off configuration. make compact TARGET=name runs
# any flow target for it.
COMPACT = FLOW_VARIANT=compact FLOW_BASE_VARIANTS=lp DESIGN_JSON=$(CURDIR)/design_compact.json \
	SIGNOFF_CONFIG=signoff/sawfly_met_compact.toml SIGNOFF_OUT=build/signoff/full_compact VIEWS_FOLDER=views/compact \
	FLOW_PICTURE=doc/layout_compact.png ECO_CLOCK_SLEW=55 ECO_PORT_BUFFER_UM=15 FLOW_PORT_BUFFER_UM=15
COMPACT_BUILD = build/flow/compact
COMPACT_PLACED = $(COMPACT_BUILD)/stitch.odb
COMPACT_ENV = $(FLOW_STAGE_ENV) FLOW_BUILD=$(CURDIR)/$(COMPACT_BUILD)

.PHONY: compact flow-compact function-compact signoff-compact

compact:
	$(MAKE) $(TARGET) $(COMPACT)

flow-compact:
	$(MAKE) flow-route $(COMPACT)

function-compact:
	signoff run signoff/sawfly_met_compact.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_compact

# CHECKS
# The floorplan check takes the derivative's own outline, utilization and caps from FLOW_VARIANT. The derivative's
# column check also holds every column register to a row and clear of every macro and its row cut.
define compact_column_check
	mkdir -p $(COMPACT_BUILD)/logs
	$(COMPACT_ENV) CHECK_DB=$(CURDIR)/$(COMPACT_BUILD)/$(1).odb openroad -no_init -no_splash -exit \
		flow/compact/check_columns.tcl > $(COMPACT_BUILD)/logs/check_columns_compact_$(1).log 2>&1; \
		status=$$?; grep "^COLUMNS" $(COMPACT_BUILD)/logs/check_columns_compact_$(1).log | tail -1; exit $$status
endef

.PHONY: compact-check compact-check-test compact-early compact-columns
compact-check:
	$(MAKE) flow-check $(COMPACT)
	$(call compact_column_check,stitch)

# The fault database has the head column moved 3 um west of the keep-out as release 1.0 places it, with its sites,
# the keep-out moved 5 um east, link0_ready on the south edge and release 1.0's die. The flow copy sets 1.0's
# starting utilization.
COMPACT_FAULTS = $(COMPACT_BUILD)/floorplan_faults
compact-check-test:
	$(MAKE) $(COMPACT_PLACED) $(COMPACT)
	CHECK_DB=$(CURDIR)/$(COMPACT_PLACED) CHECK_SITES=$(CURDIR)/$(COMPACT_BUILD)/columns.tsv \
		FAULT_DB=$(CURDIR)/$(COMPACT_FAULTS).odb FAULT_SITES=$(CURDIR)/$(COMPACT_FAULTS)_sites.tsv \
		openroad -no_init -no_splash -exit tests/cases/compact_floorplan_faults.tcl > $(COMPACT_FAULTS).log 2>&1 \
		|| (tail -20 $(COMPACT_FAULTS).log; exit 1)
	rm -rf $(COMPACT_FAULTS)_flow
	cp -r flow $(COMPACT_FAULTS)_flow
	sed -i 's/^set utilization 0.62$$/set utilization 0.54/' $(COMPACT_FAULTS)_flow/compact/floorplan.tcl
	! openroad -python -exit scripts/check_floorplan.py $(COMPACT_FAULTS).odb $(COMPACT_FAULTS)_flow --variant compact \
		> $(COMPACT_FAULTS)_check.log 2>&1
	grep "^FLOORPLAN FAIL" $(COMPACT_FAULTS)_check.log | head -12
	grep -q "settings: compact/floorplan.tcl sets utilization to 0.54, target 0.62" $(COMPACT_FAULTS)_check.log
	grep -q "outline: die area 20643.5 um2, at most 17547.0" $(COMPACT_FAULTS)_check.log
	grep -q "keep-out: no routing obstruction on M1 M2 M3 M4 M5 M6 M7 M8 M9" $(COMPACT_FAULTS)_check.log
	grep -q "pins: link0_ready is not on the west edge" $(COMPACT_FAULTS)_check.log
	@echo "floorplan check failed on the outline, the keep-out, the pin edge and the utilization setting"
	! $(COMPACT_ENV) CHECK_DB=$(CURDIR)/$(COMPACT_FAULTS).odb CHECK_SITES=$(CURDIR)/$(COMPACT_FAULTS)_sites.tsv \
		openroad -no_init -no_splash -exit flow/compact/check_columns.tcl > $(COMPACT_FAULTS)_columns.log 2>&1
	grep "^COLUMNS" $(COMPACT_FAULTS)_columns.log | tail -4
	grep -q "^COLUMNS u_broadcast.head_q\[0\]_reg at (.*) um is over g_bank\[4\].u_bank.u_macro or its row cut" \
		$(COMPACT_FAULTS)_columns.log
	@echo "column check failed on the head column over bank 4"

compact-early:
	$(MAKE) $(COMPACT_PLACED) $(COMPACT)
	signoff run signoff/sawfly_met_compact.toml --early $(COMPACT_PLACED) --out build/signoff/compact_early

# After each stage that legalizes, as flow-columns does for the other variants.
compact-columns:
	$(call compact_column_check,detail_place)
	$(call compact_column_check,repair_shift)
	$(call compact_column_check,eco)
	$(call compact_column_check,final)

# SIGN-OFF
# The sign-off target of the flow with the derivative's settings, then its own column check. The derivative has its
# own abstract, so there is no drop-in check against release 1.0.
signoff-compact:
	status=0; \
	$(MAKE) signoff $(COMPACT) || status=1; \
	$(MAKE) compact-columns || status=1; \
	exit $$status
