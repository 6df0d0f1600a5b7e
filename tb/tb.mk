# TESTBENCH
# Runs from the project root: make -f tb/tb.mk tb, or include it from the top Makefile.

TB_BUILD ?= build/tb
TB_JOBS ?= 8
TB_PERIOD_NS ?= 1
TB_RTL = $(wildcard rtl/*.sv) $(wildcard rtl/models/*.sv)
TB_SOURCES = tb/sawfly_met_tb.sv tb/kit_cells.svh
TB_CASES = $(wildcard tests/cases/*.hex)
TB_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j $(TB_JOBS) \
	--top-module sawfly_met_tb

# One line per run, with the plusargs that the sign-off bench uses
define TB_RUNS
+test=workload
+test=system_rate +seed=1
+test=system_rate +seed=2
+test=core_reset
+test=ring_reset
+test=config_traffic
+test=edges
+test=saturation
+test=framing
+test=stalls
+test=slots
+test=ring_protocol
endef
export TB_RUNS

.PHONY: tb tb-build tb-cases latency-lanes

tb-cases:
	python3 model/gen_cases.py --check

$(TB_BUILD)/obj/tb: $(TB_RTL) $(TB_SOURCES)
	mkdir -p $(TB_BUILD)/obj
	$(TB_VERILATOR) -Mdir $(TB_BUILD)/obj -o tb $(TB_SOURCES) $(TB_RTL) > $(TB_BUILD)/build.log 2>&1 \
		|| (tail -20 $(TB_BUILD)/build.log; exit 1)

tb-build: $(TB_BUILD)/obj/tb

# Every run, each with its own log; a run passes only when its last bench line is BENCH PASS.
tb: tb-cases $(TB_BUILD)/obj/tb
	@mkdir -p $(TB_BUILD)/logs
	@printf '%s\n' "$$TB_RUNS" > $(TB_BUILD)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
		[ -n "$$plusargs" ] || continue; \
		name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
		log=$(TB_BUILD)/logs/$$name.log; \
		timeout 60 $(TB_BUILD)/obj/tb $$plusargs +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
		if [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			result=PASS; else result=FAIL; failed=1; fi; \
		printf '%-28s %s %s\n' "$$name" "$$result" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	done < $(TB_BUILD)/runs.txt; \
	exit $$failed

# Latency at 8 and 16 lanes: the bench against copies of rtl/ whose default LANES is changed by sed.
latency-lanes: $(TB_SOURCES) $(TB_RTL)
	@set -e; for lanes in 8 16; do \
		dir=$(TB_BUILD)/lanes$$lanes; \
		rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
		sed -i 's/\(parameter int *LANES *= *\)[0-9][0-9]*/\1'$$lanes'/' $$dir/rtl/sawfly_met.sv; \
		grep -q "parameter int *LANES *= *$$lanes\b" $$dir/rtl/sawfly_met.sv || { echo "LANES default not found"; exit 1; }; \
		$(TB_VERILATOR) -Mdir $$dir/obj -o tb $(TB_SOURCES) $$dir/rtl/*.sv $$dir/rtl/models/*.sv > $$dir/build.log 2>&1 \
			|| { tail -20 $$dir/build.log; exit 1; }; \
		timeout 60 $$dir/obj/tb +test=system_rate +seed=1 +period_ns=$(TB_PERIOD_NS) > $$dir/system_rate.log 2>&1 || true; \
		result=$$(grep -E '^BENCH (PASS|FAIL)' $$dir/system_rate.log | tail -1); \
		echo "LANES=$$lanes $$(grep '^FIGURE latency_cycles' $$dir/system_rate.log) ($$result)"; \
		[ "$$result" = "BENCH PASS" ] || exit 1; \
	done
