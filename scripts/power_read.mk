# POWER READING
# Power by group, unit and clock driver at the typical corner, on any routed database with its activity. The
# defaults are release 1.0's build and its sign-off run (make signoff). POWER_SPEF may also be placement
# or global_routing for an estimate of the wires.
POWER_RELEASE ?= build
POWER_DB ?= $(POWER_RELEASE)/flow/base/final.odb
POWER_SPEF ?= $(POWER_RELEASE)/signoff/full/parasitics/TT.spef
POWER_ACTIVITY ?= $(POWER_RELEASE)/signoff/full/activity/activity.tcl
POWER_SIGNOFF ?= $(POWER_RELEASE)/signoff/full/report.json
POWER_SDC ?= constraints/func.sdc
POWER_BUILD ?= build/power
POWER_THREADS ?= 4
POWER_READ = $(POWER_BUILD)/read

POWER_OPENROAD = FLOW_HOME=$(FLOW_HOME) POWER_THREADS=$(POWER_THREADS) POWER_SDC=$(CURDIR)/$(POWER_SDC) \
	openroad -no_init -no_splash -threads $(POWER_THREADS) -exit scripts/power_read.tcl

.PHONY: power-read
power-read:
	@rm -rf $(POWER_READ)
	@mkdir -p $(POWER_READ)
	@POWER_DB=$(POWER_DB) POWER_PARASITICS=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_OUT=$(POWER_READ) \
		$(POWER_OPENROAD) > $(POWER_READ)/openroad.log 2>&1 \
		|| { tail -20 $(POWER_READ)/openroad.log; echo "POWER READ FAIL: openroad stopped"; exit 1; }
	@grep -q "^POWER done" $(POWER_READ)/openroad.log || { echo "POWER READ FAIL: no end line"; exit 1; }
	python3 scripts/power_read.py $(POWER_READ) $(if $(POWER_SIGNOFF),--signoff $(POWER_SIGNOFF))

# POWER ESTIMATE
# Any database from the clock tree on, simulated on the bench's workload run. Parasitics follow the stage
# (global routes for global_route and route_repair, placement before) unless ESTIMATE_PARASITICS names a SPEF.
ESTIMATE_DB ?= $(POWER_DB)
ESTIMATE_PARASITICS ?=
ESTIMATE_OUT = $(POWER_BUILD)/estimate_$(basename $(notdir $(ESTIMATE_DB)))

.PHONY: power-estimate power-estimate-test
power-estimate:
	python3 scripts/power_estimate.py $(ESTIMATE_DB) --out $(ESTIMATE_OUT) \
		$(if $(ESTIMATE_PARASITICS),--parasitics $(ESTIMATE_PARASITICS)) $(if $(POWER_SIGNOFF),--signoff $(POWER_SIGNOFF))

# Two bad inputs: an activity file that does not exist, and the workload SAIF of the last estimate with the core
# clock port's toggles removed. Each must stop the estimate with its own message before any power is reported.
ESTIMATE_FAULT = $(POWER_BUILD)/estimate_fault
power-estimate-test:
	@test -f $(ESTIMATE_OUT)/workload.saif || { echo "POWER ESTIMATE TEST FAIL: run make power-estimate first"; exit 1; }
	@rm -rf $(ESTIMATE_FAULT)
	@mkdir -p $(ESTIMATE_FAULT)
	@! python3 scripts/power_estimate.py $(ESTIMATE_DB) --out $(ESTIMATE_FAULT)/missing \
		--activity $(ESTIMATE_FAULT)/missing.saif > $(ESTIMATE_FAULT)/missing.log 2>&1 \
		|| { echo "POWER ESTIMATE TEST FAIL: the estimate ran without an activity file"; exit 1; }
	@grep -q "^POWER ESTIMATE FAIL: the activity file .* does not exist" $(ESTIMATE_FAULT)/missing.log \
		|| { echo "POWER ESTIMATE TEST FAIL: the missing activity file was not reported"; tail -3 $(ESTIMATE_FAULT)/missing.log; exit 1; }
	@sed 's/^\( *(clk_core (T0 [0-9]*) (T1 [0-9]*) (TZ [0-9]*) (TX [0-9]*) (TB [0-9]*) \)(TC [0-9]*)/\1(TC 0)/' \
		$(ESTIMATE_OUT)/workload.saif > $(ESTIMATE_FAULT)/stopped.saif
	@! cmp -s $(ESTIMATE_OUT)/workload.saif $(ESTIMATE_FAULT)/stopped.saif \
		|| { echo "POWER ESTIMATE TEST FAIL: no clk_core entry was found in the SAIF"; exit 1; }
	@! python3 scripts/power_estimate.py $(ESTIMATE_DB) --out $(ESTIMATE_FAULT)/stopped \
		--activity $(ESTIMATE_FAULT)/stopped.saif > $(ESTIMATE_FAULT)/stopped.log 2>&1 \
		|| { echo "POWER ESTIMATE TEST FAIL: the estimate ran on a stopped clock"; exit 1; }
	@grep -q "^POWER ESTIMATE FAIL: clk_core toggles" $(ESTIMATE_FAULT)/stopped.log \
		|| { echo "POWER ESTIMATE TEST FAIL: the stopped clock was not reported"; tail -3 $(ESTIMATE_FAULT)/stopped.log; exit 1; }
	@echo "POWER ESTIMATE TEST PASS: the estimate failed on a missing activity file and on a stopped core clock"
