# ECO ON THE ROUTED DATABASE
# Hold, slew and capacitance are repaired at FF, one mode a session, on the extraction of the routed database.
# Only new and resized cells move. One detailed route follows both repairs; with nothing to repair in either mode
# the database stays as it was.
define eco_session
	mkdir -p $(FLOW_BUILD)/logs
	$(FLOW_STAGE_ENV) $(2) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/$(1).tcl \
		> $(FLOW_BUILD)/logs/$(3).log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/$(3).log; exit 1)
	grep -h "^ECO\|^worst slack\|^tns\|DRT-0199" $(FLOW_BUILD)/logs/$(3).log || true
endef

# One extraction of the routed database serves both modes. Nets that the func repair adds or changes have no
# parasitics in the shift session, which then reads them as pins only.
$(FLOW_BUILD)/eco.spef: $(FLOW_BUILD)/eco.sig | $(FLOW_BUILD)/detail_route.odb
	$(call eco_session,eco_extract,ECO_INPUT=$(CURDIR)/$(FLOW_BUILD)/detail_route.odb ECO_SPEF=$(CURDIR)/$@,eco_extract)

# CLOCK SLEW
# A variant that sets ECO_CLOCK_SLEW (ps at TT) moves the buffer of each leaf over it to the centre of its loads
# before the hold repair, which times the moved buffers on an estimate of their new wires (below). Without it the
# database passes through unchanged.
ECO_CLOCK_SLEW ?=
$(FLOW_BUILD)/eco_clock.odb: $(FLOW_BUILD)/eco.spef
	$(call eco_session,eco_clock,ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_INPUT=$(CURDIR)/$(FLOW_BUILD)/detail_route.odb \
		ECO_SPEF=$(CURDIR)/$< ECO_NETS=$(CURDIR)/$(FLOW_BUILD)/eco_clock_nets.txt ECO_OUTPUT=$(CURDIR)/$@,eco_clock)

# OUTPUT PORT BUFFERS
# A variant that sets ECO_PORT_BUFFER_UM moves each output port buffer farther than that from its pin to a site
# beside the pin, before the hold repair, which times it on an estimate of its new wires (below). Without it the
# database passes through unchanged.
ECO_PORT_BUFFER_UM ?=
$(FLOW_BUILD)/eco_ports.odb: $(FLOW_BUILD)/eco_clock.odb
	$(call eco_session,eco_ports,ECO_PORT_BUFFER_UM=$(ECO_PORT_BUFFER_UM) ECO_INPUT=$(CURDIR)/$< \
		ECO_NETS=$(CURDIR)/$(FLOW_BUILD)/eco_ports_nets.txt ECO_OUTPUT=$(CURDIR)/$@,eco_ports)

# MOVED CELLS
# The nets of the cells that the clock and port steps moved are estimated on the new placement, and the hold
# sessions read that estimate in place of those nets' extraction. With no move the file is empty.
ECO_MOVED = $(foreach list,clock ports,$(CURDIR)/$(FLOW_BUILD)/eco_$(list)_nets.txt)
$(FLOW_BUILD)/eco_moved.spef: $(FLOW_BUILD)/eco_ports.odb
	$(call eco_session,eco_estimate,ECO_INPUT=$(CURDIR)/$< ECO_MOVED_NETS="$(ECO_MOVED)" ECO_MOVED_SPEF=$(CURDIR)/$@,eco_estimate)

# FUNCTIONAL MODE
$(FLOW_BUILD)/eco_func_placed.odb: $(FLOW_BUILD)/eco_ports.odb $(FLOW_BUILD)/eco_moved.spef
	$(call eco_session,eco_hold,ECO_MODE=func ECO_INPUT=$(CURDIR)/$< ECO_SPEF=$(CURDIR)/$(FLOW_BUILD)/eco.spef \
		ECO_MOVED_SPEF=$(CURDIR)/$(FLOW_BUILD)/eco_moved.spef \
		ECO_NETS=$(CURDIR)/$(FLOW_BUILD)/eco_func_nets.txt ECO_OUTPUT=$(CURDIR)/$@,eco_hold_func)

# SHIFT MODE
$(FLOW_BUILD)/eco_shift_placed.odb: $(FLOW_BUILD)/eco_func_placed.odb
	$(call eco_session,eco_hold,ECO_MODE=shift ECO_INPUT=$(CURDIR)/$< ECO_SPEF=$(CURDIR)/$(FLOW_BUILD)/eco.spef \
		ECO_MOVED_SPEF=$(CURDIR)/$(FLOW_BUILD)/eco_moved.spef \
		ECO_NETS=$(CURDIR)/$(FLOW_BUILD)/eco_shift_nets.txt ECO_OUTPUT=$(CURDIR)/$@,eco_hold_shift)

# ROUTE
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco_shift_placed.odb
	$(call eco_session,eco,ECO_INPUT=$(CURDIR)/$< \
		ECO_NETS="$(foreach list,clock ports func shift,$(CURDIR)/$(FLOW_BUILD)/eco_$(list)_nets.txt)" \
		ECO_OUTPUT=$(CURDIR)/$@,eco_route)
	$(FLOW_STAGE_ENV) CHECK_DB=$(CURDIR)/$@ openroad -no_init -no_splash -exit flow/check_columns.tcl \
		> $(FLOW_BUILD)/logs/check_columns_eco.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/check_columns_eco.log; exit 1)
	grep "^COLUMNS" $(FLOW_BUILD)/logs/check_columns_eco.log | tail -1

.PHONY: flow-eco-route
flow-eco-route: $(FLOW_BUILD)/eco.odb

# Setup at SS and hold, slew and capacitance at FF on the ECO's own database, as the routed stages are timed.
.PHONY: flow-timing-eco
flow-timing-eco: $(FLOW_BUILD)/eco.odb
	$(call flow_timing,eco,extract)
