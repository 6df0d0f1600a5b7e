# ECO 1: ALPHA WINDOW dR^2 < 0.09
# Built from the routed database of release 1.0 in build/flow/base, which make signoff leaves there or rebuilds. The
# patch goes into a copy of the tree under build/eco1, never into the checkout, and the ECO's database is the flow
# variant eco1, so that the view targets take FLOW_VARIANT=eco1.
ECO1_BASE = build/flow/base
ECO1_TREE = build/eco1/tree
ECO1_BUILD = build/flow/eco1
ECO1_SYNTH = $(ECO1_TREE)/build/flow/base/1_synth.v
ECO1_ENV = FLOW_DIR=$(CURDIR)/flow FLOW_BUILD=$(CURDIR)/$(ECO1_BUILD) FLOW_THREADS=$(FLOW_THREADS) \
	FLOW_HOME=$(FLOW_HOME) FLOW_SDC=$(CURDIR)/constraints/func.sdc
ECO1_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
ECO1_ROUNDS = 4
ECO1_SIGNOFF_OUT ?= build/signoff/eco1

.PHONY: eco1 eco1-tree eco1-synth eco1-route eco1-timing eco1-signoff eco1-checks eco1-views eco1-tree-test

# PATCHED COPY
# The copy is laid again from the checkout on every call. Its synthesis keeps a signature of its sources, as in the
# checkout, so it is redone only when the patch or the RTL changes.
eco1-tree:
	mkdir -p $(ECO1_TREE)
	rsync -a --delete --exclude /build --exclude /.git ./ $(ECO1_TREE)/
	patch -p1 -s -d $(ECO1_TREE) < eco/eco1.patch

# The patched model, its tests and the case files that it generates must agree.
eco1-tree-test: eco1-tree
	$(MAKE) -s -C $(ECO1_TREE) model-test tables-check

eco1-synth: eco1-tree
	$(MAKE) -C $(ECO1_TREE) flow-synth FLOW_THREADS=$(FLOW_THREADS)

# NEW WINDOW CONES
$(ECO1_BUILD)/cones.txt: eco1-synth eco/eco1_cone.py
	mkdir -p $(ECO1_BUILD)/logs
	python3 eco/eco1_cone.py $(ECO1_SYNTH) $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# EDIT, PLACEMENT AND GLOBAL ROUTE
$(ECO1_BUILD)/edit.sig: $(ECO1_BUILD)/cones.txt $(ECO1_BASE)/final.sig FORCE
	$(call signature,$(ECO1_BASE)/final.sig $(ECO1_BUILD)/cones.txt eco/eco1_edit.tcl flow/corners.tcl \
		$(FLOW_SDCS),$(FLOW_THREADS))

$(ECO1_BUILD)/edit.odb: $(ECO1_BUILD)/edit.sig | $(ECO1_BASE)/final.odb
	$(ECO1_ENV) ECO1_START=$(CURDIR)/$(ECO1_BASE)/final.odb ECO1_CONES=$(CURDIR)/$(ECO1_BUILD)/cones.txt \
		ECO1_OUTPUT=$(CURDIR)/$@ $(ECO1_OPENROAD) eco/eco1_edit.tcl > $(ECO1_BUILD)/logs/eco1_edit.log 2>&1 \
		|| (tail -20 $(ECO1_BUILD)/logs/eco1_edit.log; exit 1)
	grep "^ECO1 lane\|^ECO1 [0-9]" $(ECO1_BUILD)/logs/eco1_edit.log

# ROUTE
# The ECO is routed as the ECO stage of release 1.0 routes (flow/eco.tcl): every unchanged cell stays in place and
# every net is routed again on its guides, the touched ones on the new guides of the edit session. A route of the
# touched nets alone is make eco1-route-touched below, which still leaves markers (runs/15_eco1.rst).
$(ECO1_BUILD)/route.sig: $(ECO1_BUILD)/edit.sig FORCE
	$(call signature,$(ECO1_BUILD)/edit.sig flow/eco.tcl flow/load.tcl,$(FLOW_THREADS))

$(ECO1_BUILD)/route.odb: $(ECO1_BUILD)/route.sig $(ECO1_BUILD)/edit.odb
	$(ECO1_ENV) ECO_INPUT=$(CURDIR)/$(ECO1_BUILD)/edit.odb ECO_NETS=$(CURDIR)/$(ECO1_BUILD)/edit.odb.nets \
		ECO_OUTPUT=$(CURDIR)/$@ $(ECO1_OPENROAD) flow/eco.tcl \
		> $(ECO1_BUILD)/logs/eco1_route.log 2>&1 || (tail -20 $(ECO1_BUILD)/logs/eco1_route.log; rm -f $@; exit 1)
	grep "^ECO\|DRT-0199" $(ECO1_BUILD)/logs/eco1_route.log | tail -3

# ROUTE OF THE TOUCHED NETS ALONE
# Each round routes the touched nets, and the kept nets that earlier rounds named, around the kept wires. A round
# without router markers is spliced into the edited database's DEF and checked in each lane's window against the
# start database. A marker of either kind names kept nets for the next round. The result is not used by make eco1.
ECO1_TOUCHED = $(ECO1_BUILD)/touched
.PHONY: eco1-route-touched
eco1-route-touched: $(ECO1_BUILD)/edit.odb
	rm -rf $(ECO1_TOUCHED)
	mkdir -p $(ECO1_TOUCHED)/logs
	$(ECO1_ENV) ECO1_ODB=$(CURDIR)/$(ECO1_BASE)/final.odb ECO1_BOXES=$(CURDIR)/$(ECO1_BUILD)/edit.odb.boxes \
		ECO1_OUTPUT=$(CURDIR)/$(ECO1_TOUCHED)/baseline $(ECO1_OPENROAD) eco/eco1_check.tcl \
		> $(ECO1_TOUCHED)/logs/check_start.log 2>&1 || (tail -20 $(ECO1_TOUCHED)/logs/check_start.log; exit 1)
	grep "^ECO1" $(ECO1_TOUCHED)/logs/check_start.log
	cp $(ECO1_BUILD)/edit.odb.nets $(ECO1_TOUCHED)/nets_1.txt
	for round in $$(seq 1 $(ECO1_ROUNDS)); do \
		next=$$((round + 1)); \
		$(ECO1_ENV) ECO1_DEF=$(CURDIR)/$(ECO1_BUILD)/edit.def ECO1_NETS=$(CURDIR)/$(ECO1_TOUCHED)/nets_$$round.txt \
			ECO1_REPORT=$(CURDIR)/$(ECO1_TOUCHED)/drc_$$round.rpt ECO1_ROUTED=$(CURDIR)/$(ECO1_TOUCHED)/route_$$round.def \
			ECO1_NEXT=$(CURDIR)/$(ECO1_TOUCHED)/nets_$$next.txt \
			$(ECO1_OPENROAD) eco/eco1_route.tcl > $(ECO1_TOUCHED)/logs/route_$$round.log 2>&1; \
		status=$$?; \
		grep "^ECO1" $(ECO1_TOUCHED)/logs/route_$$round.log; \
		if [ $$status -ne 0 ] && [ $$status -ne 3 ]; then tail -20 $(ECO1_TOUCHED)/logs/route_$$round.log; exit 1; fi; \
		if [ $$status -eq 0 ] && grep -q "^ECO1 route: 0 markers" $(ECO1_TOUCHED)/logs/route_$$round.log; then \
			python3 eco/eco1_splice.py $(ECO1_BUILD)/edit.def $(ECO1_TOUCHED)/route_$$round.def \
				$(ECO1_TOUCHED)/nets_$$round.txt --output $(ECO1_TOUCHED)/spliced_$$round.def || exit 1; \
			$(ECO1_ENV) ECO1_DEF=$(CURDIR)/$(ECO1_TOUCHED)/spliced_$$round.def \
				ECO1_BOXES=$(CURDIR)/$(ECO1_BUILD)/edit.odb.boxes ECO1_OUTPUT=$(CURDIR)/$(ECO1_TOUCHED)/check_$$round \
				ECO1_BASELINE=$(CURDIR)/$(ECO1_TOUCHED)/baseline.txt ECO1_NETS=$(CURDIR)/$(ECO1_TOUCHED)/nets_$$round.txt \
				ECO1_NEXT=$(CURDIR)/$(ECO1_TOUCHED)/nets_$$next.txt \
				$(ECO1_OPENROAD) eco/eco1_check.tcl > $(ECO1_TOUCHED)/logs/check_$$round.log 2>&1; \
			status=$$?; \
			grep "^ECO1 check:" $(ECO1_TOUCHED)/logs/check_$$round.log; \
			if [ $$status -eq 0 ]; then echo "ECO1 touched nets routed alone in round $$round"; exit 0; fi; \
			if [ $$status -ne 3 ]; then tail -20 $(ECO1_TOUCHED)/logs/check_$$round.log; exit 1; fi; \
		fi; \
		if cmp -s $(ECO1_TOUCHED)/nets_$$round.txt $(ECO1_TOUCHED)/nets_$$next.txt; then break; fi; \
	done; \
	echo "ECO1 markers remain after the route of the touched nets alone"; exit 1

# A failed finish leaves no database behind, so that make does not take it for a finished one.
$(ECO1_BUILD)/final.sig: $(ECO1_BUILD)/route.sig FORCE
	$(call signature,$(ECO1_BUILD)/route.sig eco/eco1_finish.tcl,$(FLOW_THREADS))

$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/final.sig $(ECO1_BUILD)/route.odb
	$(ECO1_ENV) ECO1_ODB=$(CURDIR)/$(ECO1_BUILD)/route.odb ECO1_OUTPUT=$(CURDIR)/$(ECO1_BUILD)/final \
		$(ECO1_OPENROAD) eco/eco1_finish.tcl > $(ECO1_BUILD)/logs/eco1_finish.log 2>&1 \
		|| (tail -20 $(ECO1_BUILD)/logs/eco1_finish.log; rm -f $(ECO1_BUILD)/final.odb; exit 1)
	cp $(ECO1_BASE)/columns.tsv $(ECO1_BUILD)/columns.tsv
	$(call column_check_eco1)

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.odb
	$(call flow_gds,$(ECO1_BUILD))

define column_check_eco1
	$(ECO1_ENV) CHECK_DB=$(CURDIR)/$(ECO1_BUILD)/final.odb openroad -no_init -no_splash -exit flow/check_columns.tcl \
		> $(ECO1_BUILD)/logs/check_columns_final.log 2>&1; \
		status=$$?; grep "^COLUMNS" $(ECO1_BUILD)/logs/check_columns_final.log | tail -1; exit $$status
endef

# TIMING OF THE TOUCHED LOGIC
# Every path through a net that the ECO changed, on the extracted ECO database, one session for each mode and
# corner, against the margins of the ECO stage.
eco1-timing: $(ECO1_BUILD)/final.odb
	mkdir -p $(ECO1_BUILD)/reports
	for mode in func shift; do \
		for process in SS FF; do \
			$(ECO1_ENV) FLOW_THREADS=2 ECO1_DB=$(CURDIR)/$(ECO1_BUILD)/final.odb ECO1_MODE=$$mode ECO1_PROCESS=$$process \
				ECO1_NETS=$(CURDIR)/$(ECO1_BUILD)/edit.odb.nets \
				ECO1_SPEF=$(CURDIR)/$(ECO1_BUILD)/reports/eco1_$${mode}_$$process.spef \
				ECO1_REPORT=$(CURDIR)/$(ECO1_BUILD)/reports/eco1_timing_$${mode}_$$process.rpt \
				openroad -no_init -no_splash -threads 2 -exit eco/eco1_timing.tcl \
				> $(ECO1_BUILD)/logs/eco1_timing_$${mode}_$$process.log 2>&1 & \
		done; \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^ECO1 TIMING" $(ECO1_BUILD)/logs/eco1_timing_*.log; \
	test $$status -eq 0 && test $$(cat $(ECO1_BUILD)/logs/eco1_timing_*.log | grep -c "^ECO1 TIMING") -eq 4

# The check must fail with a hold margin above the touched logic's slack.
.PHONY: eco1-timing-test
eco1-timing-test: $(ECO1_BUILD)/final.odb
	mkdir -p $(ECO1_BUILD)/reports
	! $(ECO1_ENV) FLOW_THREADS=2 ECO1_DB=$(CURDIR)/$(ECO1_BUILD)/final.odb ECO1_MODE=func ECO1_PROCESS=FF \
		ECO1_HOLD_MARGIN=100 ECO1_NETS=$(CURDIR)/$(ECO1_BUILD)/edit.odb.nets \
		ECO1_SPEF=$(CURDIR)/$(ECO1_BUILD)/reports/eco1_test.spef ECO1_REPORT=$(CURDIR)/$(ECO1_BUILD)/reports/eco1_test.rpt \
		openroad -no_init -no_splash -threads 2 -exit eco/eco1_timing.tcl > $(ECO1_BUILD)/logs/eco1_timing_test.log 2>&1
	grep "^ECO1 TIMING func FF hold: .* (margin 100.0)" $(ECO1_BUILD)/logs/eco1_timing_test.log
	@echo "ECO1 TIMING TEST PASS: the check failed with a hold margin of 100 ps"

eco1-route: $(ECO1_BUILD)/final.odb
eco1: $(ECO1_BUILD)/final.gds
	$(MAKE) eco1-timing

# SIGN-OFF OF THE ECO
# The views come first, because sign-off compares the committed ones with those just built. Every part runs even
# when an earlier one fails, so that one pass lists every miss.
eco1-views: $(ECO1_BUILD)/final.gds
	$(MAKE) views FLOW_VARIANT=eco1

ECO1_VERIF = build/verif/eco1

define eco1_verdict
	$(1) > $(ECO1_VERIF)/$(2).log 2>&1; status=$$?; \
		grep "^$(3) \(PASS\|FAIL\)" $(ECO1_VERIF)/$(2).log || tail -5 $(ECO1_VERIF)/$(2).log; exit $$status
endef

# The views kept under views/eco1 are taken from the build only when every view check passed on them.
ECO1_VIEWS = build/views/eco1
.PHONY: eco1-views-refresh
eco1-views-refresh:
	grep -q "^LEF PINS PASS" $(ECO1_VIEWS)/logs/lef_pins.log
	for model in ss ff ss_early ff_early; do grep -q "^LIBERTY PORTS PASS" $(ECO1_VIEWS)/logs/liberty_ports_$$model.log \
		|| exit 1; done
	! grep -q "^VIEW SDC FAIL" $(ECO1_VIEWS)/logs/view_sdc.log
	test $$(grep -c "^VIEW SDC PASS" $(ECO1_VIEWS)/logs/view_sdc.log) = 4
	mkdir -p views/eco1/sdc
	cp $(ECO1_VIEWS)/lef/sawfly_met.lef views/eco1/
	cp $(foreach model,ss ff ss_early ff_early,$(ECO1_VIEWS)/liberty/sawfly_met_$(model).lib) views/eco1/
	cp $(ECO1_VIEWS)/sdc/func.sdc $(ECO1_VIEWS)/sdc/shift.sdc $(ECO1_VIEWS)/sdc/common.sdc views/eco1/sdc/

eco1-checks: $(ECO1_BUILD)/final.gds
	mkdir -p $(ECO1_VERIF)
	status=0; \
	$(MAKE) eco1-timing eco1-timing-test || status=1; \
	openroad -python -exit scripts/check_floorplan.py $(ECO1_BUILD)/final.odb > $(ECO1_VERIF)/check_floorplan.log 2>&1 \
		|| status=1; \
	grep "^FLOORPLAN" $(ECO1_VERIF)/check_floorplan.log || status=1; \
	for mode in func shift; do \
		for process in SS FF; do \
			$(ECO1_ENV) REPORT_STAGE=final REPORT_MODE=$$mode REPORT_PROCESS=$$process REPORT_PARASITICS=extract \
				openroad -no_init -no_splash -threads 2 -exit flow/report_timing.tcl \
				> $(ECO1_VERIF)/timing_$${mode}_$$process.log 2>&1 & \
		done; \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h "^TIMING" $(ECO1_VERIF)/timing_*.log; \
	test $$(cat $(ECO1_VERIF)/timing_*.log | grep -c "^TIMING") -eq 4 || status=1; \
	($(call column_check_eco1)) || status=1; \
	($(call eco1_verdict,python3 scripts/scan_flush.py $(ECO1_BUILD)/final.odb,scan_flush,SCAN FLUSH)) || status=1; \
	($(call eco1_verdict,python3 scripts/xcheck.py $(ECO1_TREE)/rtl,xcheck_rtl,XCHECK)) || status=1; \
	($(call eco1_verdict,python3 scripts/xcheck.py $(ECO1_SYNTH),xcheck_synth,XCHECK)) || status=1; \
	($(call eco1_verdict,python3 scripts/xcheck.py $(ECO1_BUILD)/final.odb,xcheck_final,XCHECK)) || status=1; \
	($(call eco1_verdict,python3 scripts/slvt_share.py $(ECO1_BUILD)/final.odb,slvt_share,SLVT SHARE)) || status=1; \
	exit $$status

eco1-signoff: $(ECO1_BUILD)/final.gds eco1-tree-test
	status=0; \
	$(MAKE) eco1-views || status=1; \
	signoff run signoff/sawfly_met_eco1.toml --out $(ECO1_SIGNOFF_OUT) || status=1; \
	$(MAKE) eco1-checks || status=1; \
	exit $$status

# SOURCE CHECK
# The patched copy's model, generated files and bench, judged by the ECO's own configuration. Not part of CI, since
# the current layout does not carry ECO 1.
.PHONY: eco1-function
eco1-function: eco1-tree-test
	signoff run signoff/sawfly_met_eco1.toml --only lock,design,bench --out build/signoff/eco1_function
