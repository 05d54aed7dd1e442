# Clock tree, routing, finish and ECO on the placement of flow.mk, run by
# laypnr in the OpenROAD flow scripts. Each stage runs again only when the
# content of its inputs changes (tools/stage.sh).

BACKEND_DIR ?= build/backend
BACKEND_STAMPS = $(BACKEND_DIR)/stamps/$(VARIANT)
STAGE_LOGS = $(BACKEND_DIR)/logs/$(VARIANT)
STAGE_SETTINGS := $(GRADE_SETTING) flow/config.mk flow/backend.mk flow/wire_rc.tcl flow/stage_report.tcl \
	flow/utilization.tcl constraints/func.sdc

# The tree builder spends skew on data paths unless -max_skew bounds it, and
# CTS_ARGS replaces all the flow's tree options, so they are repeated here.
TREE_OPTIONS = CTS_ARGS='-repair_clock_nets -buf_list {\$$(CTS_BUF_LIST)} \
	-sink_clustering_size \$$(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter \$$(CTS_CLUSTER_DIAMETER) \
	-max_skew \$$(CTS_MAX_SKEW) -max_slew \$$(CTS_MAX_SLEW)'

# $(call stage,NAME,INPUTS,OUTPUT,FLOW TARGETS[,COMMAND BEFORE])
define stage
	@mkdir -p $(STAGE_LOGS)
	@tools/stage.sh $(BACKEND_STAMPS)/$(1) $(3) $(2) -- \
	  "echo '$(1) $(VARIANT): log in $(STAGE_LOGS)/$(1).log' && $(if $(5),$(5) &&) \
	  { $(PIN) $(ORFS) $(TREE_OPTIONS) $(4) > $(STAGE_LOGS)/$(1).log 2>&1 || { tail -30 $(STAGE_LOGS)/$(1).log; exit 1; }; } && \
	  cat $(ORFS_WORK)/reports/asap7/qujing/$(VARIANT)/$(1)*_figures.txt \
	    $(ORFS_WORK)/reports/asap7/qujing/$(VARIANT)_eco/$(1)*_figures.txt 2>/dev/null; true"
endef

.PHONY: cts grt route finish eco

cts: $(RESULTS)/3_place.odb
	$(call stage,cts,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(STAGE_SETTINGS) \
	  flow/cts_prepare.tcl flow/cts_done.tcl flow/modes.tcl flow/hold_classes.tcl flow/scan_restitch.tcl flow/scan_links.tcl \
	  constraints/shift.sdc,$(RESULTS)/4_cts.odb,do-cts)

grt: cts
	$(call stage,grt,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(STAGE_SETTINGS) \
	  flow/global_route_prepare.tcl flow/global_routed.tcl flow/modes.tcl constraints/shift.sdc,$(RESULTS)/5_1_grt.odb,do-5_1_grt)

route: grt
	$(call stage,route,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(STAGE_SETTINGS) \
	  flow/routed.tcl,$(RESULTS)/5_2_route.odb,do-5_2_route)

finish: route
	$(call stage,finish,$(RESULTS)/5_2_route.odb $(STAGE_SETTINGS) flow/final_done.tcl flow/modes.tcl constraints/shift.sdc,$(RESULTS)/6_final.gds, \
	  do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)

# The ECO works on a copy of the finished layout in a variant of its own
# (base_eco, rev2_eco), so the signed-off layout stays as it is. ECO_SPEF_DIR
# can name the parasitics folder of a sign-off run of that layout.
ECO_RESULTS = $(ORFS_WORK)/results/asap7/qujing/$(VARIANT)_eco
ECO_SPEF_DIR ?=

eco: finish
	$(call stage,eco,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(STAGE_SETTINGS) flow/eco.tcl flow/modes.tcl constraints/shift.sdc \
	  $(wildcard $(ECO_SPEF_DIR)/*.spef),$(ECO_RESULTS)/6_final.gds, \
	  FLOW_VARIANT=$(VARIANT)_eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) run do-6_report do-gds, \
	  mkdir -p $(ECO_RESULTS) && for ext in odb sdc spef; do cp $(RESULTS)/6_final.\$$ext $(ECO_RESULTS)/6_0_eco_in.\$$ext; done)

# Hand-off views of the delivered layout (the ECO variant): GDS, netlist and
# SPEF as routed, LEF abstract, Liberty for each mode and corner, SDC for each
# mode. check-handoff then reads them as a top level would.
HANDOFF_DIR ?= build/handoff
HANDOFF = $(HANDOFF_DIR)/$(VARIANT)
HANDOFF_RUN = FLOW_ROOT=$(CURDIR) HANDOFF_DIR=$(HANDOFF) HANDOFF_ODB=$(ECO_RESULTS)/6_final.odb \
	$(PIN) $(LAYPNR) -threads $(THREADS) -exit flow/handoff.tcl

# The abstract must equal the one of release 1.1 in the same outline, whose
# LEF is kept in tests/cases.
.PHONY: handoff handoff-views
handoff: eco
	$(MAKE) --no-print-directory handoff-views VARIANT=$(VARIANT) EARLIER_LEF=$(CASES)/handoff_1.1_$(VARIANT).lef

# no layout prerequisite, so the views of a delivered layout can be rebuilt
# alone (ECO_RESULTS on the command line)
handoff-views:
	@test -s $(ECO_RESULTS)/6_final.odb || { echo "handoff: no layout in $(ECO_RESULTS)"; exit 1; }
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF)/qujing.gds
	cp $(ECO_RESULTS)/6_final.v $(HANDOFF)/qujing.v
	cp $(ECO_RESULTS)/6_final.spef $(HANDOFF)/qujing.spef
	for mode in func shift; do sed '/set_driving_cell/d' constraints/$$mode.sdc > $(HANDOFF)/views_$$mode.sdc; done
	for mode in func shift; do CORNER=TT MODE=$$mode WRITE_SDC=1 $(HANDOFF_RUN) > $(HANDOFF)/sdc_$$mode.log 2>&1 || exit 1; done
	for mode in func shift; do for corner in SS TT FF; do \
	  CORNER=$$corner MODE=$$mode $(HANDOFF_RUN) > $(HANDOFF)/view_$${mode}_$$corner.log 2>&1 || exit 1; done; done
	@for file in qujing.gds qujing.v qujing.spef qujing.lef qujing_func.sdc qujing_shift.sdc \
	  qujing_ss.lib qujing_tt.lib qujing_ff.lib qujing_shift_ss.lib qujing_shift_tt.lib qujing_shift_ff.lib; do \
	  test -s $(HANDOFF)/$$file || { echo "handoff: no $$file"; exit 1; }; done
	@echo "handoff $(VARIANT): views in $(HANDOFF)"
	$(MAKE) --no-print-directory check-handoff VARIANT=$(VARIANT) HANDOFF_DEF=$(ECO_RESULTS)/6_final.def EARLIER_LEF=$(EARLIER_LEF)

# no set or reset net that the router warns could be flipped by its neighbours,
# in any stage of the layout or of its ECO
.PHONY: check-coupling check-coupling-selftest
check-coupling:
	tools/coupling.sh $(ORFS_WORK)/logs/asap7/qujing/$(VARIANT) $(ORFS_WORK)/logs/asap7/qujing/$(VARIANT)_eco

check-coupling-selftest:
	@mkdir -p build/selftest/coupling/clean build/selftest/coupling/warned
	@echo '[INFO GRT-0001] routed' > build/selftest/coupling/clean/5_1_grt.log
	@printf '%s\n' '[WARNING RSZ-9971] Switching neighbours could flip 1 net(s) ahead of set or reset pins: net42 may move by 0.70 of the supply.' \
	  > build/selftest/coupling/warned/5_1_grt.log
	scripts/expect.sh pass tools/coupling.sh build/selftest/coupling/clean
	scripts/expect.sh fail tools/coupling.sh build/selftest/coupling/warned
	scripts/expect.sh error tools/coupling.sh build/selftest/coupling/none
