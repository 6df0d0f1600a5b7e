# SPEED GRADE 1.1 GHZ
# The grade is the flow variant 1100 of the same scripts, with its own design file (defines and core clock), its
# own constraints under constraints/1100 and its own sign-off configuration. make grade-1100 TARGET=name runs any
# flow target for it, for example make grade-1100 TARGET=flow-timing-route.
GRADE_1100 = FLOW_VARIANT=1100 DESIGN_JSON=$(CURDIR)/design_1100.json SIGNOFF_CONFIG=signoff/sawfly_met_1100.toml \
	SIGNOFF_OUT=build/signoff/full_1100

.PHONY: constraints-1100 constraints-1100-check grade-1100 flow-1100 signoff-1100

constraints-1100:
	python3 scripts/gen_sdc_1100.py

constraints-1100-check:
	python3 scripts/gen_sdc_1100.py --check

grade-1100:
	$(MAKE) $(TARGET) $(GRADE_1100)

flow-1100:
	$(MAKE) flow-route $(GRADE_1100)

signoff-1100:
	$(MAKE) signoff $(GRADE_1100)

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
