# power on the workload by class and by memory from a sign-off run folder,
# failing where the standard cells draw more than CELL_LIMIT mW, by default
# the grade's limit for the outline (VARIANT); CELL_LIMIT= gives no limit
SIGNOFF_RUN ?=
CELL_LIMIT ?= $(CELL_LIMIT_$(VARIANT))
limits_of = $(shell sed -n 's/^include = "\(.*\)"$$/\1/p' $(1))
POWER_LIMITS ?= $(call limits_of,$(SIGNOFF_CONFIG_$(VARIANT)))

.PHONY: report-power-classes report-power-classes-selftest
report-power-classes:
	python3 scripts/power_classes.py $(SIGNOFF_RUN) --limits $(POWER_LIMITS) $(if $(CELL_LIMIT),--limit-cells $(CELL_LIMIT))

# on a sign-off run of the outline at the grade: a cell limit below the figure,
# and the macro power of the other grade
OTHER_GRADE := $(if $(filter 983,$(GRADE)),1106,983)
OTHER_LIMITS = $(call limits_of,$(word $(if $(filter rev2,$(VARIANT)),2,1),$(CONFIGS_$(OTHER_GRADE))))
report-power-classes-selftest:
	$(EXPECT) pass python3 scripts/power_classes.py $(SIGNOFF_RUN) --limits $(POWER_LIMITS) --limit-cells 1000
	$(EXPECT) fail python3 scripts/power_classes.py $(SIGNOFF_RUN) --limits $(POWER_LIMITS) --limit-cells 1
	$(EXPECT) error python3 scripts/power_classes.py $(SIGNOFF_RUN) --limits $(OTHER_LIMITS) --limit-cells 1000
	$(EXPECT) error python3 scripts/power_classes.py $(SIGNOFF_RUN)/missing --limits $(POWER_LIMITS)
