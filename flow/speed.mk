# SPEED GRADE 1.1 GHZ
# The grade is the flow variant 1100 of the same scripts, with its own design file (defines and core clock), its
# own constraints under constraints/1100 and its own sign-off configuration. make grade-1100 TARGET=name runs any
# flow target for it, for example make grade-1100 TARGET=flow-timing-route.
GRADE_1100 = FLOW_VARIANT=1100 DESIGN_JSON=$(CURDIR)/design_1100.json SIGNOFF_CONFIG=signoff/sawfly_met_1100.toml \
	SIGNOFF_OUT=build/signoff/full_1100 VIEWS_FOLDER=views/1100 FLOW_PICTURE=doc/layout_1100.png

.PHONY: constraints-1100 constraints-1100-check grade-1100 flow-1100 signoff-1100

constraints-1100:
	python3 scripts/gen_sdc_1100.py

constraints-1100-check:
	python3 scripts/gen_sdc_1100.py --check

# The grade's bench, coverage and mutants run on its own setting of the RTL.
.PHONY: function-1100
function-1100:
	signoff run signoff/sawfly_met_1100.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_1100

grade-1100:
	$(MAKE) $(TARGET) $(GRADE_1100)

flow-1100:
	$(MAKE) flow-route $(GRADE_1100)

# Sign-off of the grade, then the drop-in check of its abstract against 1.0's.
signoff-1100:
	status=0; \
	$(MAKE) signoff $(GRADE_1100) || status=1; \
	$(MAKE) dropin-check || status=1; \
	exit $$status

# TESTBENCH AT 1.1 GHZ
# The bench runs through its own makefile, with the grade's defines added to its Verilator command.
GRADE_1100_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' design_1100.json)

.PHONY: tb-1100 xcheck-rtl-1100 xcheck-test-1100

tb-1100:
	$(MAKE) -f tb/tb.mk tb TB_BUILD=build/tb_1100 TB_PERIOD_NS=0.909 \
		TB_VERILATOR="$(TB_VERILATOR) $(addprefix -D,$(GRADE_1100_DEFINES))"

# FOUR-STATE RESET AT 1.1 GHZ
xcheck-rtl-1100:
	$(call verdict,python3 scripts/xcheck.py rtl --design-json design_1100.json,xcheck_rtl_1100,XCHECK)

# The faulty copy of the RTL leaves the link receivers' own reset synchronizer without its reset input, which only
# the grade's defines bring into the design.
XCHECK_FAULT_1100 = $(VERIF)/xcheck_fault_port_reset
xcheck-test-1100:
	@rm -rf $(XCHECK_FAULT_1100)
	@mkdir -p $(XCHECK_FAULT_1100) $(VERIF)/logs
	@cp rtl/*.sv $(XCHECK_FAULT_1100)/
	@sed -i "s/\.rst_in_n(rst_async_n)/.rst_in_n()/" $(XCHECK_FAULT_1100)/link_rx.sv
	@! cmp -s rtl/link_rx.sv $(XCHECK_FAULT_1100)/link_rx.sv \
		|| (echo "XCHECK TEST FAIL: the reset input of u_port_reset was not found in rtl/link_rx.sv"; exit 1)
	@! python3 scripts/xcheck.py $(XCHECK_FAULT_1100) --design-json design_1100.json \
		> $(VERIF)/logs/xcheck_test_1100.log 2>&1 \
		|| (echo "XCHECK TEST FAIL: the check passed RTL whose link port reset is unconnected"; exit 1)
	@grep -q "^XCHECK FAIL: link3_ready to link0_ready are" $(VERIF)/logs/xcheck_test_1100.log \
		|| (echo "XCHECK TEST FAIL: the unknown ready outputs were not reported"; \
		tail -5 $(VERIF)/logs/xcheck_test_1100.log; exit 1)
	@echo "XCHECK TEST PASS: the check failed on RTL whose link port reset is unconnected"

# RESET COPIES
# The 1.0 gating and EDGE_RESETS side by side on the same traffic, with every pattern of copies releasing one edge
# late. A copy held in reset for 200 edges at the end must show, or the comparison is void.
EDGE_RESET_SOURCES = tb/kit_cells.svh rtl/models/fakeregfile_64x64.sv $(FLOW_SOURCES) scripts/edge_reset_tb.sv

.PHONY: edge-reset-check
edge-reset-check:
	@mkdir -p $(VERIF)/logs
	@iverilog -g2012 -o $(VERIF)/edge_reset.vvp -s edge_reset_tb $(EDGE_RESET_SOURCES) \
		> $(VERIF)/logs/edge_reset_compile.log 2>&1 || (tail -5 $(VERIF)/logs/edge_reset_compile.log; exit 1)
	$(call verdict,vvp -n $(VERIF)/edge_reset.vvp +seed=1,edge_reset,EDGE RESET)
	@grep "^SUMMARY" $(VERIF)/logs/edge_reset.log
	@grep -q "^EDGE RESET PASS" $(VERIF)/logs/edge_reset.log

# The faulty copy of the RTL leaves link_ready ungated by the link receivers' own reset copy. The outputs are compared
# once a cycle, so the fault shows only where a reset falls before the sample while a link is ready (twice in 64).
EDGE_RESET_FAULT = $(VERIF)/edge_reset_fault
.PHONY: edge-reset-test
edge-reset-test:
	@rm -rf $(EDGE_RESET_FAULT)
	@mkdir -p $(EDGE_RESET_FAULT)/rtl/models $(VERIF)/logs
	@cp rtl/*.sv $(EDGE_RESET_FAULT)/rtl/
	@cp rtl/models/*.sv $(EDGE_RESET_FAULT)/rtl/models/
	@sed -i "s/assign link_ready = ready_q & port_rst_n;/assign link_ready = ready_q;/" $(EDGE_RESET_FAULT)/rtl/link_rx.sv
	@! cmp -s rtl/link_rx.sv $(EDGE_RESET_FAULT)/rtl/link_rx.sv \
		|| (echo "EDGE RESET TEST FAIL: the gate of link_ready was not found in rtl/link_rx.sv"; exit 1)
	@iverilog -g2012 -o $(EDGE_RESET_FAULT)/edge_reset.vvp -s edge_reset_tb \
		$(patsubst rtl/%,$(EDGE_RESET_FAULT)/rtl/%,$(filter rtl/%,$(EDGE_RESET_SOURCES))) tb/kit_cells.svh \
		scripts/edge_reset_tb.sv > $(VERIF)/logs/edge_reset_test_compile.log 2>&1 \
		|| (tail -5 $(VERIF)/logs/edge_reset_test_compile.log; exit 1)
	@vvp -n $(EDGE_RESET_FAULT)/edge_reset.vvp +seed=1 > $(VERIF)/logs/edge_reset_test.log 2>&1 || true
	@grep -q "^EDGE RESET FAIL: [1-9][0-9]* mismatches before the control" $(VERIF)/logs/edge_reset_test.log \
		|| (echo "EDGE RESET TEST FAIL: the comparison passed RTL whose link_ready ignores its reset"; \
		tail -5 $(VERIF)/logs/edge_reset_test.log; exit 1)
	@echo "EDGE RESET TEST PASS: the comparison failed on RTL whose link_ready ignores its reset"

# DROP-IN
# The grade's abstract must have release 1.0's outline and every pin shape of it, the supply straps included.
DROPIN_LEF ?= build/views/1100/lef/sawfly_met.lef
.PHONY: dropin-check dropin-test
dropin-check:
	$(call verdict,openroad -python -exit scripts/check_lef_dropin.py views/sawfly_met.lef $(DROPIN_LEF),dropin,DROPIN)

# The faulty copy of the 1.0 abstract has met_valid moved up by 72 nm.
dropin-test:
	@mkdir -p $(VERIF)/logs
	@sed '/^  PIN met_valid$$/,/^  END met_valid$$/ s/RECT 174.876 60.528 174.960 60.552/RECT 174.876 60.600 174.960 60.624/' \
		views/sawfly_met.lef > $(VERIF)/dropin_fault.lef
	@! cmp -s views/sawfly_met.lef $(VERIF)/dropin_fault.lef \
		|| (echo "DROPIN TEST FAIL: the met_valid shape was not found in views/sawfly_met.lef"; exit 1)
	@! openroad -python -exit scripts/check_lef_dropin.py views/sawfly_met.lef $(VERIF)/dropin_fault.lef \
		> $(VERIF)/logs/dropin_test.log 2>&1 || (echo "DROPIN TEST FAIL: the check passed a moved pin"; exit 1)
	@grep -q "^met_valid: 2 of its shapes differ" $(VERIF)/logs/dropin_test.log \
		|| (echo "DROPIN TEST FAIL: the moved pin was not named"; tail -5 $(VERIF)/logs/dropin_test.log; exit 1)
	@echo "DROPIN TEST PASS: the check failed on an abstract with met_valid moved"
