# HAND-OFF VIEWS
# Every view is written from the routed database of FLOW_VARIANT into build/views/<variant>/. The database is not a
# make prerequisite, because make would otherwise rebuild a finished variant from the RTL whenever a source is newer.
VIEWS_BUILD = build/views/$(FLOW_VARIANT)
VIEWS_FOLDER ?= views
VIEWS_ENV = FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(CURDIR)/$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(CURDIR)/$(VIEWS_BUILD)
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
VIEWS_PROCESSES = SS FF

define views_session
	$(VIEWS_ENV) $(2) $(VIEWS_OPENROAD) flow/$(1).tcl > $(VIEWS_BUILD)/logs/$(3).log 2>&1 \
		|| (tail -20 $(VIEWS_BUILD)/logs/$(3).log; exit 1)
	grep -h "^VIEWS" $(VIEWS_BUILD)/logs/$(3).log
endef

.PHONY: views views-routed views-abstract views-corners views-sdc views-placement views-copies views-check \
	views-check-test views-refresh

views: views-abstract views-corners views-sdc views-placement views-copies views-check

views-routed:
	@test -f $(FLOW_BUILD)/final.odb -a -f $(FLOW_BUILD)/final.gds -a -f $(FLOW_BUILD)/columns.tsv \
		|| (echo "VIEWS FAIL: $(FLOW_BUILD) holds no routed database, GDS and column sites (make flow-route)"; exit 1)
	@test ! $(FLOW_BUILD)/final.odb -nt $(FLOW_BUILD)/final.gds \
		|| (echo "VIEWS FAIL: $(FLOW_BUILD)/final.gds is older than final.odb (make flow-route)"; exit 1)
	@mkdir -p $(VIEWS_BUILD)/logs

# LEF, NETLISTS AND THE FLOORPLAN OF THE COLUMN SCRIPT
views-abstract: views-routed
	$(call views_session,views_abstract,,abstract)

# SPEF AND LIBERTY
# write_timing_model would count the drive of the clock port into every arc, so the models are written from a copy
# of the func constraints without set_driving_cell. One session a corner, one after the other. Each session also
# measures the spread between the latest and earliest clock-to-output of every output, from which the early (hold)
# model of that corner is written.
VIEWS_MODEL_SDC = $(VIEWS_BUILD)/model_sdc

views-corners: views-routed $(FLOW_CONSTRAINTS)/func.sdc $(FLOW_CONSTRAINTS)/common.sdc
	rm -rf $(VIEWS_MODEL_SDC)
	mkdir -p $(VIEWS_MODEL_SDC)
	cp $(FLOW_CONSTRAINTS)/func.sdc $(FLOW_CONSTRAINTS)/common.sdc $(VIEWS_MODEL_SDC)/
	sed -i '/^set_driving_cell /d' $(VIEWS_MODEL_SDC)/common.sdc
	! grep -q set_driving_cell $(VIEWS_MODEL_SDC)/*.sdc
	for process in $(VIEWS_PROCESSES); do \
		$(VIEWS_ENV) VIEWS_PROCESS=$$process VIEWS_SDC=$(CURDIR)/$(VIEWS_MODEL_SDC)/func.sdc $(VIEWS_OPENROAD) \
			flow/views_corner.tcl > $(VIEWS_BUILD)/logs/corner_$$process.log 2>&1 \
			|| (tail -20 $(VIEWS_BUILD)/logs/corner_$$process.log; exit 1); \
		grep -h "^VIEWS" $(VIEWS_BUILD)/logs/corner_$$process.log; \
		corner=$$(echo $$process | tr A-Z a-z); \
		python3 scripts/write_early_model.py $(VIEWS_BUILD)/liberty/sawfly_met_$$corner.lib \
			$(VIEWS_BUILD)/liberty/spread_$$corner.tsv $(VIEWS_BUILD)/liberty/sawfly_met_$${corner}_early.lib \
			--library sawfly_met_$${corner}_early || exit 1; \
	done

# HAND-OFF SDC
# constraints/ take their port references from a procedure of the sign-off command, which the integrator lacks. The
# hand-off copy names one register clock pin for each clock, from the arrivals of one session a corner, and stands
# alone.
views-sdc: views-corners $(FLOW_CONSTRAINTS)/func.sdc $(FLOW_CONSTRAINTS)/shift.sdc $(FLOW_CONSTRAINTS)/common.sdc
	rm -rf $(VIEWS_BUILD)/sdc
	for process in $(VIEWS_PROCESSES); do \
		$(VIEWS_ENV) VIEWS_PROCESS=$$process VIEWS_SOURCES=$(CURDIR)/$(FLOW_CONSTRAINTS) FLOW_THREADS=4 \
			openroad -no_init -no_splash -threads 4 -exit flow/views_sdc.tcl > $(VIEWS_BUILD)/logs/sdc_$$process.log 2>&1 & \
	done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for process in $(VIEWS_PROCESSES); do \
		grep -h "^VIEWS" $(VIEWS_BUILD)/logs/sdc_$$process.log || tail -20 $(VIEWS_BUILD)/logs/sdc_$$process.log; \
	done; exit $$status
	python3 scripts/write_view_sdc.py $(FLOW_CONSTRAINTS) $(VIEWS_BUILD)/sdc $(shell echo $(VIEWS_PROCESSES) | tr A-Z a-z)

# PLACEMENT SCRIPT
# The column script runs as the integrator would run it, on the supply netlist and the floorplan, and must give
# every register the site that the flow gave it.
VIEWS_PLACEMENT = $(VIEWS_BUILD)/placement

define views_columns
	rm -rf $(1)/run
	mkdir -p $(1)/run
	cd $(1) && FLOW_DIR=$(CURDIR)/$(1) FLOW_BUILD=$(CURDIR)/$(1)/run FLOW_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) \
		PLACEMENT_NETLIST=$(CURDIR)/$(VIEWS_BUILD)/netlist/sawfly_met_pg.v PLACEMENT_FLOORPLAN=$(CURDIR)/$(1)/floorplan.def \
		$(VIEWS_OPENROAD) views_placement.tcl > run/prepare.log 2>&1 || (tail -20 run/prepare.log; exit 1)
	cd $(1) && FLOW_DIR=$(CURDIR)/$(1) FLOW_BUILD=$(CURDIR)/$(1)/run FLOW_THREADS=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME) \
		$(VIEWS_OPENROAD) place_columns.tcl > run/place_columns.log 2>&1 || (tail -20 run/place_columns.log; exit 1)
	grep -h "^COLUMNS" $(1)/run/place_columns.log
endef

views-placement: views-abstract
	cp flow/place_columns.tcl flow/load.tcl flow/views_placement.tcl $(VIEWS_PLACEMENT)/
	$(call views_columns,$(VIEWS_PLACEMENT))
	cmp $(VIEWS_PLACEMENT)/run/columns.tsv $(FLOW_BUILD)/columns.tsv \
		|| (echo "VIEWS FAIL: the column script on the netlist gives other sites than the flow"; exit 1)
	@echo "VIEWS placement: $$(wc -l < $(FLOW_BUILD)/columns.tsv) registers on the flow's own sites"

# GDS
views-copies: views-routed
	mkdir -p $(VIEWS_BUILD)/gds
	cp $(FLOW_BUILD)/final.gds $(VIEWS_BUILD)/gds/sawfly_met.gds

# CHECKS
# The LEF against the routed pins, each timing model against the flat routed design at its corner, timed with its
# own SPEF in a session of its own, and the hand-off SDC against constraints/.
views-check: views-abstract views-corners views-sdc
	openroad -python -exit scripts/check_lef_pins.py $(FLOW_BUILD)/final.odb $(VIEWS_BUILD)/lef/sawfly_met.lef \
		> $(VIEWS_BUILD)/logs/lef_pins.log 2>&1; status=$$?; \
		grep "^LEF PINS \(PASS\|FAIL\)" $(VIEWS_BUILD)/logs/lef_pins.log || tail -5 $(VIEWS_BUILD)/logs/lef_pins.log; \
		exit $$status
	mkdir -p $(VIEWS_BUILD)/check
	for process in $(VIEWS_PROCESSES); do \
		$(VIEWS_ENV) VIEWS_PROCESS=$$process VIEWS_SDC=$(CURDIR)/$(VIEWS_MODEL_SDC)/func.sdc $(VIEWS_OPENROAD) \
			flow/views_ports.tcl > $(VIEWS_BUILD)/logs/ports_$$process.log 2>&1 \
			|| (tail -20 $(VIEWS_BUILD)/logs/ports_$$process.log; exit 1); \
	done
	status=0; for corner in ss ff; do \
		python3 scripts/check_liberty_ports.py $(VIEWS_BUILD)/liberty/sawfly_met_$$corner.lib \
			$(VIEWS_BUILD)/check/ports_$$corner.tsv > $(VIEWS_BUILD)/logs/liberty_ports_$$corner.log 2>&1 || status=1; \
		grep "^clock-to-output spread\|^LIBERTY PORTS \(PASS\|FAIL\)" $(VIEWS_BUILD)/logs/liberty_ports_$$corner.log \
			|| tail -5 $(VIEWS_BUILD)/logs/liberty_ports_$$corner.log; \
		python3 scripts/check_liberty_ports.py --early $(VIEWS_BUILD)/liberty/sawfly_met_$${corner}_early.lib \
			$(VIEWS_BUILD)/check/ports_$$corner.tsv > $(VIEWS_BUILD)/logs/liberty_ports_$${corner}_early.log 2>&1 \
			|| status=1; \
		grep "^LIBERTY PORTS \(PASS\|FAIL\)" $(VIEWS_BUILD)/logs/liberty_ports_$${corner}_early.log \
			|| tail -5 $(VIEWS_BUILD)/logs/liberty_ports_$${corner}_early.log; \
	done; $(MAKE) views-sdc-check || status=1; exit $$status

# The routed design is timed as sign-off times it, one corner a session, under each mode of constraints/ on the
# database and of the hand-off SDC on the netlist view, four sessions at a time, with the same SPEF, and every
# port's worst setup and hold slack must agree.
VIEWS_SDC_CHECK = $(VIEWS_BUILD)/check/sdc
VIEWS_SDC_TABLES = $(foreach corner,ss ff,$(foreach mode,func shift,$(foreach source,constraints view,\
	$(VIEWS_SDC_CHECK)/$(source)_$(mode)_$(corner).tsv)))
VIEWS_SDC_SOURCE_constraints = $(CURDIR)/$(FLOW_CONSTRAINTS)
VIEWS_SDC_SOURCE_view = $(CURDIR)/$(VIEWS_BUILD)/sdc

VIEWS_SDC_NETLIST_view = VIEWS_NETLIST=$(CURDIR)/$(VIEWS_BUILD)/netlist/sawfly_met.v

# The stem is SOURCE_MODE_CORNER.
$(VIEWS_SDC_CHECK)/%.tsv: FORCE
	$(VIEWS_ENV) $(VIEWS_SDC_NETLIST_$(word 1,$(subst _, ,$*))) \
		VIEWS_PROCESS=$(if $(filter ss,$(word 3,$(subst _, ,$*))),SS,FF) \
		VIEWS_SDC=$(VIEWS_SDC_SOURCE_$(word 1,$(subst _, ,$*)))/$(word 2,$(subst _, ,$*)).sdc \
		VIEWS_TABLE=$(CURDIR)/$@ FLOW_THREADS=2 openroad -no_init -no_splash -threads 2 -exit \
		flow/views_sdc_ports.tcl > $(VIEWS_SDC_CHECK)/$*.log 2>&1 || (tail -20 $(VIEWS_SDC_CHECK)/$*.log; exit 1)

.PHONY: views-sdc-check
views-sdc-check:
	rm -rf $(VIEWS_SDC_CHECK)
	mkdir -p $(VIEWS_SDC_CHECK)
	$(MAKE) --no-print-directory -j4 $(VIEWS_SDC_TABLES)
	python3 scripts/check_view_sdc.py $(VIEWS_SDC_TABLES) > $(VIEWS_BUILD)/logs/view_sdc.log 2>&1; status=$$?; \
		grep "^VIEW SDC \(PASS\|FAIL\)" $(VIEWS_BUILD)/logs/view_sdc.log || tail -5 $(VIEWS_BUILD)/logs/view_sdc.log; \
		exit $$status

# Each check must fail on a damaged copy: a LEF with one pin dropped, one on the wrong layer and one on the wrong
# edge; the SS model offered as the FF view, as a session with both corners loaded would write it; the late FF
# model offered as the early one; the SS model with the setup arc of the reset release 5 ps later; a hand-off SDC whose core budgets count from the clock port instead of the
# register nearest the mean arrival; and a floorplan whose keep-out lies 0.432 um further east, on which the column
# script gives other sites.
VIEWS_FAULTS = $(VIEWS_BUILD)/faults

views-check-test:
	@test -f $(VIEWS_BUILD)/lef/sawfly_met.lef -a -f $(VIEWS_BUILD)/liberty/sawfly_met_ss.lib \
		-a -f $(VIEWS_BUILD)/check/ports_ff.tsv -a -f $(VIEWS_PLACEMENT)/floorplan.def \
		|| (echo "VIEWS FAIL: no views in $(VIEWS_BUILD) to damage (make views)"; exit 1)
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS)/placement
	sed -e '/^  PIN test_mode$$/,/^  END test_mode$$/d' \
		-e '/^  PIN met_valid$$/,/^  END met_valid$$/ s/LAYER M4/LAYER M6/' \
		-e '/^  PIN link0_valid$$/,/^  END link0_valid$$/ s/RECT 0.000 \([0-9.]*\) 0.084 /RECT 174.876 \1 174.960 /' \
		$(VIEWS_BUILD)/lef/sawfly_met.lef > $(VIEWS_FAULTS)/sawfly_met.lef
	! openroad -python -exit scripts/check_lef_pins.py $(FLOW_BUILD)/final.odb $(VIEWS_FAULTS)/sawfly_met.lef \
		> $(VIEWS_FAULTS)/lef_pins.log 2>&1
	grep "^LEF PINS FAIL" $(VIEWS_FAULTS)/lef_pins.log
	grep -q "^test_mode: in the design, not in the LEF" $(VIEWS_FAULTS)/lef_pins.log
	grep -q "^met_valid: layer M6 in the LEF, M4 in the design" $(VIEWS_FAULTS)/lef_pins.log
	grep -q "^link0_valid: east edge in the LEF, west edge in the design" $(VIEWS_FAULTS)/lef_pins.log
	@echo "LEF pin check failed on the dropped pin, the wrong layer and the wrong edge"
	cp $(VIEWS_BUILD)/liberty/sawfly_met_ss.lib $(VIEWS_FAULTS)/sawfly_met_ff.lib
	! python3 scripts/check_liberty_ports.py $(VIEWS_FAULTS)/sawfly_met_ff.lib $(VIEWS_BUILD)/check/ports_ff.tsv \
		> $(VIEWS_FAULTS)/liberty_ports.log 2>&1
	grep "^LIBERTY PORTS FAIL" $(VIEWS_FAULTS)/liberty_ports.log
	grep -q "^output met_valid rise from clk_core: model [0-9.]* ps, flat timing [0-9.]* ps" \
		$(VIEWS_FAULTS)/liberty_ports.log
	@echo "Liberty port check failed on the SS model offered as the FF view"
	cp $(VIEWS_BUILD)/liberty/sawfly_met_ff.lib $(VIEWS_FAULTS)/sawfly_met_ff_early.lib
	! python3 scripts/check_liberty_ports.py --early $(VIEWS_FAULTS)/sawfly_met_ff_early.lib \
		$(VIEWS_BUILD)/check/ports_ff.tsv > $(VIEWS_FAULTS)/liberty_ports_early.log 2>&1
	grep "^LIBERTY PORTS FAIL" $(VIEWS_FAULTS)/liberty_ports_early.log
	grep -q "^output .* from clk_core: model [0-9.]* ps, flat timing [0-9.]* ps" $(VIEWS_FAULTS)/liberty_ports_early.log
	@echo "Liberty port check failed on the late FF model offered as the early one"
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		match = re.search(r"(pin\(\"rst_core_n\"\).*?rise_constraint\(scalar\) \{\s*values\(\")([-0-9.]+)", text, re.S); \
		text = text[:match.start(2)] + "%.5f" % (float(match.group(2)) + 5.0) + text[match.end(2):]; \
		open(sys.argv[2], "w").write(text)' $(VIEWS_BUILD)/liberty/sawfly_met_ss.lib $(VIEWS_FAULTS)/sawfly_met_ss.lib
	! cmp -s $(VIEWS_BUILD)/liberty/sawfly_met_ss.lib $(VIEWS_FAULTS)/sawfly_met_ss.lib
	! python3 scripts/check_liberty_ports.py $(VIEWS_FAULTS)/sawfly_met_ss.lib $(VIEWS_BUILD)/check/ports_ss.tsv \
		> $(VIEWS_FAULTS)/liberty_ports_reset.log 2>&1
	grep "^LIBERTY PORTS FAIL" $(VIEWS_FAULTS)/liberty_ports_reset.log
	grep -q "^setup rst_core_n rise from clk_core: model [-0-9.]* ps, flat timing [-0-9.]* ps" \
		$(VIEWS_FAULTS)/liberty_ports_reset.log
	@echo "Liberty port check failed on the SS model whose reset release arc is 5 ps later"
	test -f $(VIEWS_SDC_CHECK)/constraints_func_ff.tsv \
		|| (echo "VIEWS FAIL: no port slacks under constraints/ to compare with (make views-sdc-check)"; exit 1)
	mkdir -p $(VIEWS_FAULTS)/sdc
	cp $(VIEWS_BUILD)/sdc/*.sdc $(VIEWS_FAULTS)/sdc/
	sed -i 's/^set core_reference .*/set core_reference [list -clock clk_core]/' $(VIEWS_FAULTS)/sdc/common.sdc
	! cmp -s $(VIEWS_BUILD)/sdc/common.sdc $(VIEWS_FAULTS)/sdc/common.sdc
	$(VIEWS_ENV) $(VIEWS_SDC_NETLIST_view) VIEWS_PROCESS=FF VIEWS_SDC=$(CURDIR)/$(VIEWS_FAULTS)/sdc/func.sdc \
		VIEWS_TABLE=$(CURDIR)/$(VIEWS_FAULTS)/view_func_ff.tsv $(VIEWS_OPENROAD) flow/views_sdc_ports.tcl \
		> $(VIEWS_FAULTS)/view_func_ff.log 2>&1 || (tail -20 $(VIEWS_FAULTS)/view_func_ff.log; exit 1)
	! python3 scripts/check_view_sdc.py $(VIEWS_SDC_CHECK)/constraints_func_ff.tsv $(VIEWS_FAULTS)/view_func_ff.tsv \
		> $(VIEWS_FAULTS)/view_sdc.log 2>&1
	grep "^VIEW SDC FAIL" $(VIEWS_FAULTS)/view_sdc.log
	grep -q "^view_func_ff: link0_valid rise max: slack [-0-9.]* ps with constraints/" $(VIEWS_FAULTS)/view_sdc.log
	@echo "hand-off SDC check failed on the copy whose core budgets count from the clock port"
	cp $(VIEWS_PLACEMENT)/*.tcl $(VIEWS_FAULTS)/placement/
	awk '/^BLOCKAGES/ {inside = 1} /^END BLOCKAGES/ {inside = 0} inside && /RECT/ {for (i = 1; i < NF; i++) \
		if ($$i == "(") $$(i + 1) += 432} {print}' $(VIEWS_PLACEMENT)/floorplan.def > $(VIEWS_FAULTS)/placement/floorplan.def
	! cmp -s $(VIEWS_PLACEMENT)/floorplan.def $(VIEWS_FAULTS)/placement/floorplan.def
	$(call views_columns,$(VIEWS_FAULTS)/placement)
	! cmp $(VIEWS_FAULTS)/placement/run/columns.tsv $(FLOW_BUILD)/columns.tsv
	@echo "column sites differ on the floorplan with the keep-out moved"

# COMMITTED VIEWS
# The LEF, the timing models and the hand-off SDC are kept under views/, and sign-off compares them with the ones
# built from the database that it judges. Only views whose checks passed are copied there.
views-refresh:
	grep -q "^LEF PINS PASS" $(VIEWS_BUILD)/logs/lef_pins.log
	for model in ss ff ss_early ff_early; do grep -q "^LIBERTY PORTS PASS" $(VIEWS_BUILD)/logs/liberty_ports_$$model.log \
		|| exit 1; done
	! grep -q "^VIEW SDC FAIL" $(VIEWS_BUILD)/logs/view_sdc.log
	test $$(grep -c "^VIEW SDC PASS" $(VIEWS_BUILD)/logs/view_sdc.log) = 4
	mkdir -p $(VIEWS_FOLDER)/sdc
	cp $(VIEWS_BUILD)/lef/sawfly_met.lef $(VIEWS_FOLDER)/
	cp $(foreach model,ss ff ss_early ff_early,$(VIEWS_BUILD)/liberty/sawfly_met_$(model).lib) $(VIEWS_FOLDER)/
	cp $(VIEWS_BUILD)/sdc/func.sdc $(VIEWS_BUILD)/sdc/shift.sdc $(VIEWS_BUILD)/sdc/common.sdc $(VIEWS_FOLDER)/sdc/
