# POWER REVISION 1.3
# The revision is the flow variant lp of the same scripts, with its own design file (the LP_GATES define), the
# constraints of 1.0 and its own sign-off configuration. make lp TARGET=name runs any flow target for it.
LP = FLOW_VARIANT=lp DESIGN_JSON=$(CURDIR)/design_lp.json SIGNOFF_CONFIG=signoff/sawfly_met_lp.toml \
	SIGNOFF_OUT=build/signoff/full_lp VIEWS_FOLDER=views/lp FLOW_PICTURE=doc/layout_lp.png ECO_CLOCK_SLEW=55 \
	ECO_PORT_BUFFER_UM=15 FLOW_PORT_BUFFER_UM=15

.PHONY: lp flow-lp signoff-lp function-lp

lp:
	$(MAKE) $(TARGET) $(LP)

flow-lp:
	$(MAKE) flow-route $(LP)

# The revision's bench, coverage and mutants run on its own setting of the RTL.
function-lp:
	signoff run signoff/sawfly_met_lp.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_lp

# TESTBENCH WITH THE REVISION'S GATES
LP_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' design_lp.json)

.PHONY: tb-lp
tb-lp:
	$(MAKE) -f tb/tb.mk tb TB_BUILD=build/tb_lp TB_VERILATOR="$(TB_VERILATOR) $(addprefix -D,$(LP_DEFINES))"

# Sign-off of the revision, then the drop-in check of its abstract against 1.0's.
signoff-lp:
	status=0; \
	$(MAKE) signoff $(LP) || status=1; \
	$(MAKE) dropin-check DROPIN_LEF=build/views/lp/lef/sawfly_met.lef || status=1; \
	exit $$status
