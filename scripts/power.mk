# power on the workload by class and by memory from a sign-off run folder,
# failing where the standard cells draw more than CELL_LIMIT mW
SIGNOFF_RUN ?=
CELL_LIMIT ?=

.PHONY: report-power-classes
report-power-classes:
	python3 scripts/power_classes.py $(SIGNOFF_RUN) $(if $(CELL_LIMIT),--limit-cells $(CELL_LIMIT))
