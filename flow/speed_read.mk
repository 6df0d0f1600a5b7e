# SPEED GRADE READING
# A database of the flow timed with the 1.1 GHz grade's constraints, func mode at SS. The database is read as it
# stands, built here or copied in, so this target never starts the flow.
READ_STAGE ?= final
READ_CONSTRAINTS ?= constraints/1100/func.sdc
READ_PARASITICS ?= $(if $(filter detail_route eco final,$(READ_STAGE)),extract,$(if $(filter global_route route_repair,$(READ_STAGE)),global_routing,placement))
READ_LOG = $(FLOW_BUILD)/logs/speed_$(READ_STAGE).log

.PHONY: speed-read
speed-read:
	test -f $(FLOW_BUILD)/$(READ_STAGE).odb || { echo "speed-read: $(FLOW_BUILD)/$(READ_STAGE).odb is missing"; exit 1; }
	mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_STAGE_ENV) READ_DB=$(CURDIR)/$(FLOW_BUILD)/$(READ_STAGE).odb READ_SDC=$(CURDIR)/$(READ_CONSTRAINTS) \
		READ_PARASITICS=$(READ_PARASITICS) READ_OUT=$(CURDIR)/$(FLOW_BUILD)/reports/speed_$(READ_STAGE) \
		openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/report_speed.tcl > $(READ_LOG) 2>&1 \
		|| { tail -20 $(READ_LOG); exit 1; }
	grep "^SPEED" $(READ_LOG)
	grep -q "^SPEED summary" $(READ_LOG)
