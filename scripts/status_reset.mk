# STATUS HOLD THROUGH A CORE RESET
# The core alone is reset at every edge from a status request until after its acknowledge, three reset lengths each,
# at the 1.0 gating and at the LP_GATES gating. Every capture by the ring must equal the counts held at the request.
# Both settings run side by side, and one that does not compile is given a failing verdict.
VERIF ?= build/verif
STATUS_RESET = $(VERIF)/status_reset
STATUS_RESET_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
STATUS_RESET_SOURCES = tb/kit_cells.svh rtl/models/fakeregfile_64x64.sv $(STATUS_RESET_RTL) scripts/status_reset_tb.sv

.PHONY: status-reset-check status-reset-test
status-reset-check:
	@mkdir -p $(STATUS_RESET)
	@rm -f $(STATUS_RESET)/plain.vvp $(STATUS_RESET)/lp_gates.vvp $(STATUS_RESET)/plain.log $(STATUS_RESET)/lp_gates.log
	@iverilog -g2012 -o $(STATUS_RESET)/plain.vvp -s status_reset_tb $(STATUS_RESET_SOURCES) \
		> $(STATUS_RESET)/plain_compile.log 2>&1 || tail -5 $(STATUS_RESET)/plain_compile.log
	@iverilog -g2012 -DSAWFLY_LP_GATES -o $(STATUS_RESET)/lp_gates.vvp -s status_reset_tb $(STATUS_RESET_SOURCES) \
		> $(STATUS_RESET)/lp_gates_compile.log 2>&1 || tail -5 $(STATUS_RESET)/lp_gates_compile.log
	@for setting in plain lp_gates; do \
		if [ -f $(STATUS_RESET)/$$setting.vvp ]; then \
			vvp -n $(STATUS_RESET)/$$setting.vvp +seed=1 > $(STATUS_RESET)/$$setting.log 2>&1 & \
		else \
			echo "STATUS RESET FAIL: $$setting did not compile" > $(STATUS_RESET)/$$setting.log; \
		fi; \
	done; wait
	@for setting in plain lp_gates; do \
		echo "$$setting:"; \
		grep "^SUMMARY\|^STATUS RESET \(PASS\|FAIL\)" $(STATUS_RESET)/$$setting.log || tail -5 $(STATUS_RESET)/$$setting.log; \
	done
	@grep -q "^STATUS RESET PASS" $(STATUS_RESET)/plain.log && grep -q "^STATUS RESET PASS" $(STATUS_RESET)/lp_gates.log

# The faulty copy of the RTL loads status_hold_q in every cycle of a core reset, as a gate forced open in reset with
# the hold multiplexer removed would. The counts are zero from the first reset edge on, so a capture after the
# second edge stores zero.
STATUS_RESET_FAULT = $(STATUS_RESET)/fault
status-reset-test:
	@rm -rf $(STATUS_RESET_FAULT)
	@mkdir -p $(STATUS_RESET_FAULT)/rtl/models
	@cp rtl/*.sv $(STATUS_RESET_FAULT)/rtl/
	@cp rtl/models/*.sv $(STATUS_RESET_FAULT)/rtl/models/
	@sed -i "s/if (rst_n && status_start) begin/if (!rst_n || status_start) begin/" \
		$(STATUS_RESET_FAULT)/rtl/config_shadow.sv
	@! cmp -s rtl/config_shadow.sv $(STATUS_RESET_FAULT)/rtl/config_shadow.sv \
		|| (echo "STATUS RESET TEST FAIL: the load of status_hold_q was not found in rtl/config_shadow.sv"; exit 1)
	@iverilog -g2012 -o $(STATUS_RESET_FAULT)/status_reset.vvp -s status_reset_tb \
		$(patsubst rtl/%,$(STATUS_RESET_FAULT)/rtl/%,$(filter rtl/%,$(STATUS_RESET_SOURCES))) tb/kit_cells.svh \
		scripts/status_reset_tb.sv > $(STATUS_RESET)/fault_compile.log 2>&1 \
		|| (tail -5 $(STATUS_RESET)/fault_compile.log; exit 1)
	@vvp -n $(STATUS_RESET_FAULT)/status_reset.vvp +seed=1 > $(STATUS_RESET)/fault.log 2>&1 || true
	@grep -m 1 "^ERROR transfer .* ring captured" $(STATUS_RESET)/fault.log || true
	@grep "^STATUS RESET \(PASS\|FAIL\)" $(STATUS_RESET)/fault.log || true
	@grep -q "^STATUS RESET FAIL: [1-9][0-9]* wrong captured values" $(STATUS_RESET)/fault.log \
		|| (echo "STATUS RESET TEST FAIL: the check passed RTL whose status_hold_q loads during a core reset"; \
		tail -5 $(STATUS_RESET)/fault.log; exit 1)
	@echo "STATUS RESET TEST PASS: the check failed on RTL whose status_hold_q loads during a core reset"
