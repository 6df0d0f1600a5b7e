FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
DESIGN_JSON ?= $(CURDIR)/design.json
FLOW_BUILD = build/flow/$(FLOW_VARIANT)
FLOW_RESULTS = $(CURDIR)/build/flow/orfs/results/asap7/sawfly_met/$(FLOW_VARIANT)
FLOW_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# SPEED GRADE
# The design file names the grade's constraints folder, its defines and the core clock, which synthesis targets.
# The design file is an input of synthesis, so these need no signature of their own.
FLOW_CONSTRAINTS := $(shell python3 -c 'import json, os, sys; print(os.path.dirname(json.load(open(sys.argv[1]))["flow"]["sdc"][0]))' $(DESIGN_JSON))
FLOW_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join("-D" + name for name in json.load(open(sys.argv[1])).get("defines") or []))' $(DESIGN_JSON))
FLOW_CORE_PS := $(shell python3 -c 'import json, sys; print(round(1000 * json.load(open(sys.argv[1]))["clocks"][0]["period_ns"]))' $(DESIGN_JSON))

# The platform overwrites DONT_USE_CELLS, so the full list goes on make's command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_ORFS = TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(DESIGN_JSON) \
	WORK_HOME=$(CURDIR)/build/flow/orfs \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	ABC_CLOCK_PERIOD_IN_PS=$(FLOW_CORE_PS) \
	VERILOG_DEFINES="$(FLOW_DEFINES)" \
	SDC_FILE=$(CURDIR)/$(FLOW_CONSTRAINTS)/func.sdc

# STAGE SIGNATURES
# A stage is redone when the content of its inputs changes, not their dates. Each stage keeps a signature of its
# scripts, constraints, settings and the signature of the stage before it, and the signature file is rewritten only
# when that content differs. A restored build folder therefore resumes where it ended, and a touched file restarts
# nothing.
.PHONY: FORCE
FORCE:

define signature
	@mkdir -p $(@D)
	@{ echo "$(2)"; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# SYNTHESIS
$(FLOW_BUILD)/1_synth.sig: FORCE
	$(call signature,$(FLOW_SOURCES) $(DESIGN_JSON) flow/config.mk flow/synth.tcl,$(FLOW_DONT_USE) $(LANES))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.sig
	$(FLOW_ORFS) clean_synth
	start=$$(date +%s); $(FLOW_ORFS) $(FLOW_RESULTS)/1_2_yosys.v; echo "STAGE synth $$(( $$(date +%s) - start )) s"
	mkdir -p $(FLOW_BUILD)
	cp $(CURDIR)/build/flow/orfs/reports/asap7/sawfly_met/$(FLOW_VARIANT)/synth_counts.txt $(FLOW_BUILD)/
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

.PHONY: flow-synth
flow-synth: $(FLOW_BUILD)/1_synth.v

# PLACEMENT AND ROUTING STAGES
# Each stage reads the database of the one before and writes its own, so any stage can be run again alone with
# make flow-stage-NAME.
FLOW_STAGE_ENV = FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(CURDIR)/$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_HOME=$(FLOW_HOME) FLOW_CONSTRAINTS=$(CURDIR)/$(FLOW_CONSTRAINTS) \
	FLOW_SDC=$(CURDIR)/$(FLOW_CONSTRAINTS)/func.sdc FLOW_SHIFT_SDC=$(CURDIR)/$(FLOW_CONSTRAINTS)/shift.sdc
FLOW_OPENROAD = $(FLOW_STAGE_ENV) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# A variant may replace a stage's script with its own copy in flow/<variant>/, and may name in FLOW_BASE_VARIANTS
# the variants whose copies it takes where it has none of its own, nearest first.
FLOW_BASE_VARIANTS ?=
flow_script = $(firstword $(wildcard $(foreach variant,$(FLOW_VARIANT) $(FLOW_BASE_VARIANTS),flow/$(variant)/$(1).tcl)) \
	flow/$(1).tcl)

define flow_stage
	mkdir -p $(FLOW_BUILD)/logs
	start=$$(date +%s); $(FLOW_OPENROAD) $(call flow_script,$(1)) > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; echo "STAGE $(1) $$(( $$(date +%s) - start )) s"
	grep -h "^OUTLINE\|^KEEPOUT\|^SCAN\|^COLUMNS\|^CHAIN\|^MACROCLOCK\|^CLOCKTREE\|^ECO\|^PORTS" $(FLOW_BUILD)/logs/$(1).log || true
endef

# The stages in order, and the inputs of each beyond its own script and flow/load.tcl.
FLOW_SDCS = $(FLOW_CONSTRAINTS)/func.sdc $(FLOW_CONSTRAINTS)/shift.sdc $(FLOW_CONSTRAINTS)/common.sdc
FLOW_INPUTS_global_place = $(FLOW_SDCS)
FLOW_INPUTS_stitch = $(FLOW_SDCS)
FLOW_INPUTS_resize = $(FLOW_SDCS)
FLOW_INPUTS_detail_place = $(FLOW_SDCS)
FLOW_INPUTS_cts = $(FLOW_SDCS) flow/corners.tcl
FLOW_INPUTS_repair_func = $(FLOW_SDCS) flow/corners.tcl
FLOW_INPUTS_repair_shift = $(FLOW_SDCS) flow/corners.tcl
FLOW_INPUTS_global_route = $(FLOW_SDCS) flow/corners.tcl
FLOW_INPUTS_route_repair = $(FLOW_SDCS) flow/corners.tcl
FLOW_INPUTS_detail_route = $(FLOW_SDCS) flow/corners.tcl
FLOW_INPUTS_eco = $(FLOW_SDCS) flow/corners.tcl flow/eco.mk $(sort $(wildcard flow/eco*.tcl))
FLOW_INPUTS_final = $(FLOW_SDCS)

FLOW_CHAIN = 1_synth:floorplan floorplan:macros macros:pins pins:taps taps:pdn pdn:scan scan:place_columns \
	place_columns:global_place global_place:stitch stitch:resize resize:detail_place detail_place:cts cts:repair_func \
	repair_func:repair_shift repair_shift:global_route global_route:route_repair route_repair:detail_route eco:final

define flow_stage_rules
$(FLOW_BUILD)/$(1).sig: $(FLOW_BUILD)/$(2).sig FORCE
	$$(call signature,$(FLOW_BUILD)/$(2).sig $(call flow_script,$(1)) flow/load.tcl $(FLOW_INPUTS_$(1)),$(FLOW_THREADS))

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).sig | $(if $(filter 1_synth,$(2)),$(FLOW_BUILD)/1_synth.v,$(FLOW_BUILD)/$(2).odb)
	$$(call flow_stage,$(1))
endef

$(foreach link,$(FLOW_CHAIN),$(eval $(call flow_stage_rules,$(lastword $(subst :, ,$(link))),$(firstword $(subst :, ,$(link))))))

# The ECO stage runs several sessions (flow/eco.mk), and one signature covers all of their scripts.
$(FLOW_BUILD)/eco.sig: $(FLOW_BUILD)/detail_route.sig FORCE
	$(call signature,$(FLOW_BUILD)/detail_route.sig flow/load.tcl $(FLOW_INPUTS_eco),$(strip $(FLOW_THREADS) $(ECO_CLOCK_SLEW) $(ECO_PORT_BUFFER_UM)))

flow-stage-%:
	$(call flow_stage,$*)

# GDS
# The standard cells are streamed from the platform's GDS and kept as instances. The register files have no
# layout, so their cells stay empty.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef
FLOW_CELL_GDS = $(foreach flavor,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

define flow_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
		--output $(1)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=sawfly_met -rd in_def=$(1)/final.def \
		-rd in_files="$(FLOW_CELL_GDS)" -rd seal_file= -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1 \
		|| (tail -20 $(1)/logs/gds.log; rm -f $(1)/final.gds; exit 1)
	grep "ERROR\|WARNING" $(1)/logs/gds.log || true
endef

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb
	$(call flow_gds,$(FLOW_BUILD))

.PHONY: flow-route
flow-route: $(FLOW_BUILD)/final.gds

# LAYOUT PICTURE
FLOW_PICTURE ?= doc/layout.png

$(FLOW_PICTURE): $(FLOW_BUILD)/final.gds flow/layout_png.py
	klayout -zz -rd tech_file=$(CURDIR)/$(FLOW_BUILD)/klayout.lyt -rd in_def=$(CURDIR)/$(FLOW_BUILD)/final.def \
		-rd layer_properties=$(FLOW_PLATFORM)/KLayout/asap7.lyp -rd out_file=$(CURDIR)/$@ -rd width=800 -rd height=540 \
		-r flow/layout_png.py

.PHONY: flow-picture
flow-picture: $(FLOW_PICTURE)

# TIMING BY MODE AND CORNER
# One session for each mode and corner, as sign-off times them. Stages before routing use estimated parasitics.
define flow_timing
	mkdir -p $(FLOW_BUILD)/logs
	for mode in func shift; do \
		for process in SS FF; do \
			$(FLOW_STAGE_ENV) FLOW_HOME=$(FLOW_HOME) REPORT_STAGE=$(1) REPORT_MODE=$$mode REPORT_PROCESS=$$process \
				REPORT_PARASITICS=$(2) openroad -no_init -no_splash -threads 2 -exit flow/report_timing.tcl \
				> $(FLOW_BUILD)/logs/timing_$(1)_$${mode}_$$process.log 2>&1 & \
		done; \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^TIMING" $(FLOW_BUILD)/logs/timing_$(1)_*.log; \
	test $$status -eq 0 && test $$(cat $(FLOW_BUILD)/logs/timing_$(1)_*.log | grep -c "^TIMING") -eq 4
endef

.PHONY: flow-timing-repair flow-timing-route flow-timing-final
flow-timing-repair: $(FLOW_BUILD)/repair_shift.odb
	$(call flow_timing,repair_shift,placement)

flow-timing-route: $(FLOW_BUILD)/route_repair.odb
	$(call flow_timing,route_repair,global_routing)

flow-timing-final: $(FLOW_BUILD)/final.odb
	$(call flow_timing,final,extract)

# CHECKS
# Constraints in both modes (unmatched names, unconstrained endpoints, supplies), then the floorplan and scan
# targets and the column placement on the global placement with its scan chains.
FLOW_PLACED = $(FLOW_BUILD)/stitch.odb

define column_check
	$(FLOW_STAGE_ENV) CHECK_DB=$(CURDIR)/$(FLOW_BUILD)/$(1).odb openroad -no_init -no_splash -exit flow/check_columns.tcl \
		> $(FLOW_BUILD)/logs/check_columns_$(1).log 2>&1; \
		status=$$?; grep "^COLUMNS" $(FLOW_BUILD)/logs/check_columns_$(1).log | tail -1; exit $$status
endef

.PHONY: flow-check
flow-check: $(FLOW_PLACED)
	for mode in func shift; do \
		$(FLOW_STAGE_ENV) CHECK_DB=$(CURDIR)/$< CHECK_SDC=$(FLOW_CONSTRAINTS)/$$mode.sdc openroad -no_init -no_splash -exit \
			flow/check_constraints.tcl > $(FLOW_BUILD)/logs/check_constraints_$$mode.log 2>&1; \
		status=$$?; grep "^CONSTRAINTS" $(FLOW_BUILD)/logs/check_constraints_$$mode.log || tail -20 $(FLOW_BUILD)/logs/check_constraints_$$mode.log; \
		test $$status -eq 0 || exit 1; \
	done
	openroad -python -exit scripts/check_floorplan.py $< > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1; \
		status=$$?; grep "^FLOORPLAN" $(FLOW_BUILD)/logs/check_floorplan.log; exit $$status
	$(call column_check,stitch)
	$(call flow_stage,report_place)
	cat $(FLOW_BUILD)/reports/place_summary.txt

# The floorplan check must fail on a database with one fault of each kind and on a flow with a wrong setting, the
# constraints check on constraints with a name that matches nothing and outputs without a budget, and the column
# check on a register moved 2 um off its site.
FLOW_FAULTS = $(FLOW_BUILD)/floorplan_faults
.PHONY: flow-check-test
flow-check-test: $(FLOW_PLACED)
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
	grep -q "macro clocks: g_bank\[5\].u_bank.u_macro/rclk is not driven by a clock gate" $(FLOW_FAULTS)_check.log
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
flow-early: $(FLOW_PLACED)
	signoff run signoff/sawfly_met.toml --early $< --out build/signoff/early

# CI
# CI runs the flow through global placement and the scan stitching that follows it, and judges that database.
.PHONY: ci-flow
ci-flow: flow-check flow-check-test flow-early

# FULL SIGN-OFF
# From a clean checkout to GDS, then the sign-off command, the column check after each legalization, the floorplan
# check on the final database and the project's own checks. It runs for hours, outside CI, and every part runs
# even when an earlier one fails, so that one pass lists every miss.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_CONFIG ?= signoff/sawfly_met.toml

.PHONY: flow-columns flow-final-check flow-picture-final signoff signoff-record
flow-columns: $(FLOW_BUILD)/final.odb
	$(call column_check,detail_place)
	$(call column_check,repair_shift)
	$(call column_check,eco)
	$(call column_check,final)

# PORT BUFFERS
# A variant that sets FLOW_PORT_BUFFER_UM holds the buffers that buffer_ports made in place from its detailed
# placement stage on (flow/<variant>/detail_place.tcl). The check measures each against that distance from its pin
# after detailed placement, after the shift repair, after the ECO and in the final database, and must fail on a
# copy of the detailed placement with one buffer moved 30 um, one no longer held and one cut from its port.
FLOW_PORT_BUFFER_UM ?=
define port_check
	$(FLOW_STAGE_ENV) CHECK_DB=$(CURDIR)/$(1) CHECK_PORT_UM=$(FLOW_PORT_BUFFER_UM) openroad -no_init -no_splash -exit \
		flow/check_ports.tcl > $(FLOW_BUILD)/logs/check_ports_$(notdir $(basename $(1))).log 2>&1; \
		status=$$?; grep "^PORTS" $(FLOW_BUILD)/logs/check_ports_$(notdir $(basename $(1))).log | tail -20; exit $$status
endef

.PHONY: flow-ports flow-ports-test
flow-ports: $(FLOW_BUILD)/final.odb
	@test -n "$(FLOW_PORT_BUFFER_UM)" || { echo "PORTS variant $(FLOW_VARIANT) sets no FLOW_PORT_BUFFER_UM"; exit 1; }
	$(call port_check,$(FLOW_BUILD)/detail_place.odb)
	$(call port_check,$(FLOW_BUILD)/repair_shift.odb)
	$(call port_check,$(FLOW_BUILD)/eco.odb)
	$(call port_check,$(FLOW_BUILD)/final.odb)
	$(MAKE) flow-ports-test

flow-ports-test: $(FLOW_BUILD)/detail_place.odb
	@test -n "$(FLOW_PORT_BUFFER_UM)" || { echo "PORTS variant $(FLOW_VARIANT) sets no FLOW_PORT_BUFFER_UM"; exit 1; }
	CHECK_DB=$(CURDIR)/$< FAULT_DB=$(CURDIR)/$(FLOW_BUILD)/port_faults.odb openroad -no_init -no_splash -exit \
		tests/cases/port_buffer_faults.tcl > $(FLOW_BUILD)/logs/port_faults.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/port_faults.log; exit 1)
	! $(FLOW_STAGE_ENV) CHECK_DB=$(CURDIR)/$(FLOW_BUILD)/port_faults.odb CHECK_PORT_UM=$(FLOW_PORT_BUFFER_UM) \
		openroad -no_init -no_splash -exit flow/check_ports.tcl > $(FLOW_BUILD)/logs/check_ports_faults.log 2>&1
	grep "^PORTS" $(FLOW_BUILD)/logs/check_ports_faults.log
	grep -q "^PORTS met_valid buffer output[0-9]* is [0-9.]* um from its pin" $(FLOW_BUILD)/logs/check_ports_faults.log
	grep -q "^PORTS ring_in_data\[0\] buffer input[0-9]* is PLACED, not FIRM" $(FLOW_BUILD)/logs/check_ports_faults.log
	grep -q "^PORTS input[0-9]* reaches no port" $(FLOW_BUILD)/logs/check_ports_faults.log
	@echo "port buffer check failed on the moved, the freed and the cut buffer"

flow-final-check: $(FLOW_BUILD)/final.odb
	openroad -python -exit scripts/check_floorplan.py $< > $(FLOW_BUILD)/logs/check_floorplan_final.log 2>&1; \
		status=$$?; grep "^FLOORPLAN" $(FLOW_BUILD)/logs/check_floorplan_final.log; exit $$status

# The picture is drawn again from the database that this run signs off, whatever the dates.
flow-picture-final: $(FLOW_BUILD)/final.gds
	rm -f $(FLOW_PICTURE)
	$(MAKE) $(FLOW_PICTURE)

# The views come first, because sign-off compares the committed LEF, Liberty and SDC with the ones just built.
# Sign-off compares the run's figures with runs/signoff.csv; make signoff-record rewrites that file instead.
signoff: $(FLOW_BUILD)/final.gds
	status=0; \
	$(MAKE) views || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) flow-columns || status=1; \
	$(if $(FLOW_PORT_BUFFER_UM),$(MAKE) flow-ports || status=1;) \
	$(MAKE) flow-final-check || status=1; \
	$(MAKE) flow-timing-final || status=1; \
	$(MAKE) flow-picture-final || status=1; \
	$(MAKE) scan-flush xcheck slvt-share VERIF_DB=$(FLOW_BUILD)/final.odb VERIF_SYNTH=$(FLOW_BUILD)/1_synth.v || status=1; \
	exit $$status

# RECORD
# Only after a change whose figures are meant to move: sign-off runs again on the finished build and rewrites
# runs/signoff.csv, which is then committed with the change.
signoff-record: $(FLOW_BUILD)/final.gds
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/record
