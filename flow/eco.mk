# ECO ON THE ROUTED DATABASE
# Hold, slew and capacitance are repaired at FF, one mode a session, on the extraction of the database that the
# session reads. Each mode's repair is routed before the next mode is extracted, and only the nets that changed
# lose their wires. A mode with nothing to repair leaves its database as it was.
define eco_session
	mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_STAGE_ENV) $(2) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/$(1).tcl \
		> $(FLOW_BUILD)/logs/$(3).log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/$(3).log; exit 1)
	grep -h "^ECO\|^worst slack\|^tns\|DRT-0199" $(FLOW_BUILD)/logs/$(3).log || true
endef

# FUNCTIONAL MODE
$(FLOW_BUILD)/eco_func.spef: $(FLOW_BUILD)/eco.sig | $(FLOW_BUILD)/detail_route.odb
	$(call eco_session,eco_extract,ECO_INPUT=$(CURDIR)/$(FLOW_BUILD)/detail_route.odb ECO_SPEF=$(CURDIR)/$@,eco_extract_func)

$(FLOW_BUILD)/eco_func_placed.odb: $(FLOW_BUILD)/eco_func.spef
	$(call eco_session,eco_hold,ECO_MODE=func ECO_INPUT=$(CURDIR)/$(FLOW_BUILD)/detail_route.odb ECO_SPEF=$(CURDIR)/$(FLOW_BUILD)/eco_func.spef \
		ECO_NETS=$(CURDIR)/$(FLOW_BUILD)/eco_func_nets.txt ECO_OUTPUT=$(CURDIR)/$@,eco_hold_func)

$(FLOW_BUILD)/eco_func.odb: $(FLOW_BUILD)/eco_func_placed.odb
	$(call eco_session,eco,ECO_INPUT=$(CURDIR)/$< ECO_NETS=$(CURDIR)/$(FLOW_BUILD)/eco_func_nets.txt \
		ECO_OUTPUT=$(CURDIR)/$@,eco_route_func)

# SHIFT MODE
$(FLOW_BUILD)/eco_shift.spef: $(FLOW_BUILD)/eco_func.odb
	$(call eco_session,eco_extract,ECO_INPUT=$(CURDIR)/$< ECO_SPEF=$(CURDIR)/$@,eco_extract_shift)

$(FLOW_BUILD)/eco_shift_placed.odb: $(FLOW_BUILD)/eco_shift.spef
	$(call eco_session,eco_hold,ECO_MODE=shift ECO_INPUT=$(CURDIR)/$(FLOW_BUILD)/eco_func.odb ECO_SPEF=$(CURDIR)/$(FLOW_BUILD)/eco_shift.spef \
		ECO_NETS=$(CURDIR)/$(FLOW_BUILD)/eco_shift_nets.txt ECO_OUTPUT=$(CURDIR)/$@,eco_hold_shift)

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco_shift_placed.odb
	$(call eco_session,eco,ECO_INPUT=$(CURDIR)/$< ECO_NETS=$(CURDIR)/$(FLOW_BUILD)/eco_shift_nets.txt \
		ECO_OUTPUT=$(CURDIR)/$@,eco_route_shift)
	$(FLOW_STAGE_ENV) CHECK_DB=$(CURDIR)/$@ openroad -no_init -no_splash -exit flow/check_columns.tcl \
		> $(FLOW_BUILD)/logs/check_columns_eco.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/check_columns_eco.log; exit 1)
	grep "^COLUMNS" $(FLOW_BUILD)/logs/check_columns_eco.log | tail -1

.PHONY: flow-eco-route
flow-eco-route: $(FLOW_BUILD)/eco.odb

# Setup at SS and hold, slew and capacitance at FF on the ECO's own database, as the routed stages are timed.
.PHONY: flow-timing-eco
flow-timing-eco: $(FLOW_BUILD)/eco.odb
	$(call flow_timing,eco,extract)
