# SPEED GRADE 1.1 GHZ
# The grade is the flow variant 1100 of the same scripts, with its own design file (defines and core clock), its
# own constraints under constraints/1100 and its own sign-off configuration. make grade-1100 TARGET=name runs any
# flow target for it, for example make grade-1100 TARGET=flow-timing-route.
GRADE_1100 = FLOW_VARIANT=1100 DESIGN_JSON=$(CURDIR)/design_1100.json SIGNOFF_CONFIG=signoff/sawfly_met_1100.toml \
	SIGNOFF_OUT=build/signoff/full_1100

.PHONY: constraints-1100 constraints-1100-check grade-1100 flow-1100 signoff-1100

constraints-1100:
	python3 scripts/gen_sdc_1100.py

constraints-1100-check:
	python3 scripts/gen_sdc_1100.py --check

grade-1100:
	$(MAKE) $(TARGET) $(GRADE_1100)

flow-1100:
	$(MAKE) flow-route $(GRADE_1100)

signoff-1100:
	$(MAKE) signoff $(GRADE_1100)
