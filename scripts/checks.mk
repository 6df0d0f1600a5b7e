VERIF_DB ?= build/flow/base/stitch.odb
VERIF_SYNTH ?= build/flow/base/1_synth.v
VERIF = build/verif

.PHONY: scan-flush scan-flush-test xcheck xcheck-rtl xcheck-synth xcheck-place xcheck-test slvt-share slvt-share-test

# Each check keeps its whole output in a log and prints its verdict line. A crash leaves no verdict, so the log's
# tail is printed instead and the status of the script is kept.
define verdict
	@mkdir -p $(VERIF)/logs
	@$(1) > $(VERIF)/logs/$(2).log 2>&1; status=$$?; \
		grep "^$(3) \(PASS\|FAIL\)" $(VERIF)/logs/$(2).log || tail -5 $(VERIF)/logs/$(2).log; exit $$status
endef

# SCAN SHIFT
scan-flush:
	$(call verdict,python3 scripts/scan_flush.py $(VERIF_DB),scan_flush,SCAN FLUSH)

# The faulty copy has one chain flop cut off scan_en and two flops of chains 5 and 6 with their scan inputs swapped.
scan-flush-test:
	@mkdir -p $(VERIF)/logs
	@python3 scripts/scan_fault.py $(VERIF_DB) $(VERIF)/scan_fault/scan_fault.v > $(VERIF)/logs/scan_fault.log 2>&1 \
		|| (cat $(VERIF)/logs/scan_fault.log; exit 1)
	@! python3 scripts/scan_flush.py $(VERIF)/scan_fault/scan_fault.v > $(VERIF)/logs/scan_flush_test.log 2>&1 \
		|| (echo "SCAN FLUSH TEST FAIL: the flush passed a netlist with planted faults"; exit 1)
	@grep -q "^SCAN FLUSH FAIL" $(VERIF)/logs/scan_flush_test.log \
		&& grep -q "^chain 3: .* [1-9][0-9]* of [0-9]* cycles wrong" $(VERIF)/logs/scan_flush_test.log \
		&& grep -q "^chain 5: ends on scan_out\[6\]" $(VERIF)/logs/scan_flush_test.log \
		&& grep -q "^chain 6: ends on scan_out\[5\]" $(VERIF)/logs/scan_flush_test.log \
		|| (echo "SCAN FLUSH TEST FAIL: a planted fault was not reported"; tail -5 $(VERIF)/logs/scan_flush_test.log; \
		exit 1)
	@echo "SCAN FLUSH TEST PASS: the flush failed on the cut scan enable and on the swapped scan inputs"

# FOUR-STATE RESET
xcheck: xcheck-rtl xcheck-synth xcheck-place

xcheck-rtl:
	$(call verdict,python3 scripts/xcheck.py rtl --design-json $(notdir $(DESIGN_JSON)),xcheck_rtl,XCHECK)

xcheck-synth:
	$(call verdict,python3 scripts/xcheck.py $(VERIF_SYNTH),xcheck_synth,XCHECK)

xcheck-place:
	$(call verdict,python3 scripts/xcheck.py $(VERIF_DB),xcheck_place,XCHECK)

# The faulty copy of the RTL has no reset on the MET valid register.
XCHECK_FAULT = $(VERIF)/xcheck_fault_rtl
xcheck-test:
	@rm -rf $(XCHECK_FAULT)
	@mkdir -p $(XCHECK_FAULT) $(VERIF)/logs
	@cp rtl/*.sv $(XCHECK_FAULT)/
	@sed -i "/met_valid_q <= 1'b0;/d" $(XCHECK_FAULT)/met_sum.sv
	@! cmp -s rtl/met_sum.sv $(XCHECK_FAULT)/met_sum.sv \
		|| (echo "XCHECK TEST FAIL: the reset of met_valid_q was not found in rtl/met_sum.sv"; exit 1)
	@! python3 scripts/xcheck.py $(XCHECK_FAULT) > $(VERIF)/logs/xcheck_test.log 2>&1 \
		|| (echo "XCHECK TEST FAIL: the check passed RTL without the reset of met_valid_q"; exit 1)
	@grep -q "^XCHECK FAIL: met_valid is x" $(VERIF)/logs/xcheck_test.log \
		|| (echo "XCHECK TEST FAIL: the unknown met_valid was not reported"; tail -5 $(VERIF)/logs/xcheck_test.log; exit 1)
	@echo "XCHECK TEST PASS: the check failed on RTL without the reset of met_valid_q"

# SLVT SHARE
slvt-share:
	$(call verdict,python3 scripts/slvt_share.py $(VERIF_DB),slvt_share,SLVT SHARE)

# A limit below the placed share must fail.
slvt-share-test:
	@mkdir -p $(VERIF)/logs
	@! python3 scripts/slvt_share.py $(VERIF_DB) --limit 1 > $(VERIF)/logs/slvt_share_test.log 2>&1 \
		|| (echo "SLVT SHARE TEST FAIL: the check passed with a limit of 1%"; exit 1)
	@grep -q "^SLVT SHARE FAIL" $(VERIF)/logs/slvt_share_test.log \
		|| (echo "SLVT SHARE TEST FAIL: no verdict"; tail -5 $(VERIF)/logs/slvt_share_test.log; exit 1)
	@echo "SLVT SHARE TEST PASS: the check failed with a limit of 1%"
