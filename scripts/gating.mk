# macro clock edges on the workload against the accesses of each memory, on
# the RTL, or with GATING_VARIANT on that layout's final netlist

GATING_DIR ?= $(CHECKS_DIR)/gating
GATING_RTL ?= $(DESIGN_RTL)
GATING_VARIANT ?=
GATING_NETLIST ?= $(FLOW_RESULTS)/$(GATING_VARIANT)/6_final.v
GATING_RUN_LOG = $(GATING_DIR)/$(or $(GATING_VARIANT),rtl)/workload.log

.PHONY: check-macro-gating

check-macro-gating: $(CELL_MODELS)
ifeq ($(GATING_VARIANT),)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-gating SIM_SOURCES="$(GATING_RTL)" \
	  SIM_CELLS="$(CELL_MODELS)" GATING_LOG=$(GATING_RUN_LOG)
else
	@test -s $(GATING_NETLIST) || { echo "FAIL macro_gating: cannot run: no netlist $(GATING_NETLIST)"; exit 2; }
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-gating-compiled SIM_SOURCES=$(GATING_NETLIST) \
	  SIM_CELLS="$(CELL_MODELS)" GATING_LOG=$(GATING_RUN_LOG)
endif
	python3 scripts/macro_gating.py $(GATING_RUN_LOG)
