GATE_DUTY_BUILD ?= build/gate_duty
GATE_DUTY_JOBS ?= 4
GATE_DUTY_BINDS ?= scripts/gate_duty.sv
GATE_DUTY_SOURCES = tb/sawfly_met_tb.sv tb/kit_cells.svh $(GATE_DUTY_BINDS) $(wildcard rtl/*.sv) \
	$(wildcard rtl/models/*.sv)

.PHONY: gate-duty

$(GATE_DUTY_BUILD)/obj/tb: $(GATE_DUTY_SOURCES)
	mkdir -p $(GATE_DUTY_BUILD)/obj
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j $(GATE_DUTY_JOBS) \
		--top-module sawfly_met_tb -DSAWFLY_LP_GATES -Mdir $(GATE_DUTY_BUILD)/obj -o tb $(GATE_DUTY_SOURCES) \
		> $(GATE_DUTY_BUILD)/build.log 2>&1 || (tail -20 $(GATE_DUTY_BUILD)/build.log; exit 1)

# The workload run with a counter bound to every new gate. A failed run or a missing gate line fails the target.
gate-duty: $(GATE_DUTY_BUILD)/obj/tb
	@log=$(GATE_DUTY_BUILD)/workload.log; \
	timeout 60 $(GATE_DUTY_BUILD)/obj/tb +test=workload +period_ns=1 > $$log 2>&1; \
	if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
		echo "gate-duty: workload run did not pass, see $$log"; exit 1; fi; \
	expected=$$(grep -c '^bind .* gate_duty_counter' $(GATE_DUTY_BINDS)); \
	found=$$(grep -c '^GATE ' $$log); \
	if [ "$$found" -ne "$$expected" ] || [ "$$expected" -eq 0 ]; then \
		echo "gate-duty: $$found gate lines for $$expected counters"; exit 1; fi; \
	grep '^GATE ' $$log | awk '{ flops += $$4; saved += $$10; print } \
		END { printf "TOTAL %d gates, %d flops, %.1f flop-cycles saved per cycle\n", NR, flops, saved }'; \
	grep '^LANE ' $$log || { echo "gate-duty: no lane line"; exit 1; }
