FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
DESIGN_JSON ?= $(CURDIR)/design.json
FLOW_BUILD = build/flow/$(FLOW_VARIANT)
FLOW_RESULTS = $(CURDIR)/build/flow/orfs/results/asap7/sawfly_met/$(FLOW_VARIANT)
FLOW_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# The platform overwrites DONT_USE_CELLS, so the full list goes on make's command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_ORFS = TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(DESIGN_JSON) \
	WORK_HOME=$(CURDIR)/build/flow/orfs \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# SYNTHESIS
$(FLOW_BUILD)/1_synth.v: $(FLOW_SOURCES) $(DESIGN_JSON) flow/config.mk flow/synth.tcl
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) $(FLOW_RESULTS)/1_2_yosys.v
	mkdir -p $(FLOW_BUILD)
	cp $(CURDIR)/build/flow/orfs/reports/asap7/sawfly_met/$(FLOW_VARIANT)/synth_counts.txt $(FLOW_BUILD)/
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

.PHONY: flow-synth
flow-synth: $(FLOW_BUILD)/1_synth.v
