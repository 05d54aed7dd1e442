# own checks, beside signoff

# speed grades: the core period in ns, the standard-cell power limits of base
# and rev2 on the workload in mW, the most hold buffers in base and rev2, and
# the sign-off configurations of base and rev2
PERIOD_NS_1106 := 0.90422
PERIOD_NS_983 := 1.01725
CELL_LIMITS_1106 := 23.0 23.7
CELL_LIMITS_983 := 18.8 19.2
HOLD_LIMITS_1106 := 2600 2650
HOLD_LIMITS_983 := 2789 3419
CONFIGS_1106 := signoff/qujing_1106.toml signoff/qujing_1106_rev2.toml
CONFIGS_983 := signoff/qujing.toml signoff/qujing_rev2.toml
ifeq ($(PERIOD_NS_$(GRADE)),)
$(error GRADE must be 1106 or 983, not '$(GRADE)')
endif
CORE_PERIOD_NS := $(PERIOD_NS_$(GRADE))
CORE_PERIOD_PS := $(shell awk 'BEGIN { printf "%.2f", 1000 * $(CORE_PERIOD_NS) }')
CELL_LIMIT_base := $(word 1,$(CELL_LIMITS_$(GRADE)))
CELL_LIMIT_rev2 := $(word 2,$(CELL_LIMITS_$(GRADE)))
SIGNOFF_CONFIG_base := $(word 1,$(CONFIGS_$(GRADE)))
SIGNOFF_CONFIG_rev2 := $(word 2,$(CONFIGS_$(GRADE)))

CHECKS_DIR ?= build/checks
FLOW_RESULTS ?= build/flow/orfs/results/asap7/qujing
# _eco picks the layouts that the ECO stage delivers
RESULTS_SUFFIX ?=
STAGE ?= 3_place
VARIANT ?= base
CHECK_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
EXPECT := scripts/expect.sh
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(foreach vt,R L SL,$(CHECKS_DIR)/cells/asap7_$(vt).v) tests/models/asap7_seq_cells.v
DESIGN_JSON ?= design.json
DESIGN_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

.PHONY: checks checks-outline check-floorplan check-utilization check-slvt check-gated check-rev2 check-clock-tree \
	check-scan check-reset-x check-reset-race check-idle-power check-cells check-scripts-selftest report-hold-buffers report-hold-margin \
	check-handoff check-handoff-selftest check-reset-tree check-macro-clocks check-design-grade checks-both \
	check-lanes check-vectors

checks: checks-outline check-gated checks-both

# the checks that read one outline at a time
checks-outline: check-clock-tree check-scan check-reset-x check-idle-power check-cells check-macro-clocks

# the checks that read both outlines
checks-both: check-floorplan check-utilization check-slvt check-rev2 report-hold-buffers

# the kit models only its RVT cells, so the LVT and SLVT names are copied from
# them; its sequential cells give way to tests/models/asap7_seq_cells.v
$(CHECKS_DIR)/cells/asap7_%.v:
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(foreach group,AO INVBUF OA SIMPLE,$(KIT_CELLS)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
	  $(KIT_CELLS)/empty.v > $@

# placed layouts, for CI after placement
check-floorplan:
	DEF=$(FLOW_RESULTS)/base$(RESULTS_SUFFIX)/$(STAGE).def OUTLINE=base $(CHECK_OPENROAD) scripts/floorplan_check.tcl
	DEF=$(FLOW_RESULTS)/rev2$(RESULTS_SUFFIX)/$(STAGE).def OUTLINE=rev2 $(CHECK_OPENROAD) scripts/floorplan_check.tcl

check-utilization:
	BASE_DEF=$(FLOW_RESULTS)/base$(RESULTS_SUFFIX)/$(STAGE).def REV2_DEF=$(FLOW_RESULTS)/rev2$(RESULTS_SUFFIX)/$(STAGE).def \
	  $(CHECK_OPENROAD) scripts/utilization.tcl

# the core reset's tree rebuilt from its synchronizer's place: placed setup
# within 5% of the grade's period, and every path behind the synchronizer at +50 ps
RESET_TREE_MIN_WNS := $(shell awk 'BEGIN { printf "%.1f", -0.05 * $(CORE_PERIOD_PS) }')
check-reset-tree:
	@mkdir -p $(CHECKS_DIR)
	@for variant in base rev2; do \
	  DEF=$(FLOW_RESULTS)/$$variant/3_place.def SDC=$(FLOW_RESULTS)/$$variant/3_place.sdc \
	    CORE_PERIOD_PS=$(CORE_PERIOD_PS) MIN_SLACK=50 MIN_WNS=$(RESET_TREE_MIN_WNS) PATHS=1 \
	    FLOW_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(CHECK_OPENROAD) scripts/reset_tree.tcl \
	    > $(CHECKS_DIR)/reset_tree_$$variant.log 2>&1; status=$$?; \
	  grep -h '^PASS\|^FAIL\|^  setup wns\|^  worst path' $(CHECKS_DIR)/reset_tree_$$variant.log | sed "s/^/$$variant: /"; \
	  test $$status -eq 0 || exit 1; done

# each macro clocked through its own wrapper's gate, enabled by its access
check-macro-clocks:
	DEF=$(FLOW_RESULTS)/$(VARIANT)$(RESULTS_SUFFIX)/$(STAGE).def $(CHECK_OPENROAD) scripts/macro_clocks.tcl

check-slvt:
	DEF=$(FLOW_RESULTS)/base$(RESULTS_SUFFIX)/$(STAGE).def $(CHECK_OPENROAD) scripts/slvt_share.tcl
	DEF=$(FLOW_RESULTS)/rev2$(RESULTS_SUFFIX)/$(STAGE).def $(CHECK_OPENROAD) scripts/slvt_share.tcl

check-gated:
	DEF=$(FLOW_RESULTS)/base$(RESULTS_SUFFIX)/$(STAGE).def $(CHECK_OPENROAD) scripts/gated_flops.tcl

# hold buffers of both outlines by the load that their chain ends on
report-hold-buffers:
	python3 scripts/hold_buffers.py $(FLOW_RESULTS)/base$(RESULTS_SUFFIX)/$(STAGE).def $(FLOW_RESULTS)/rev2$(RESULTS_SUFFIX)/$(STAGE).def \
	  --limits $(HOLD_LIMITS_$(GRADE))

# fast-corner hold slack near the limit on the placement estimate and on the
# flow's extraction against a sign-off run's parasitics (SIGNOFF_SPEF), in
# MODE func or shift
MODE ?= func
report-hold-margin:
	DEF=$(FLOW_RESULTS)/$(VARIANT)$(RESULTS_SUFFIX)/$(STAGE).def FLOW_SPEF=$(FLOW_RESULTS)/$(VARIANT)$(RESULTS_SUFFIX)/$(STAGE).spef \
	  SIGNOFF_SPEF=$(SIGNOFF_SPEF) SDC=constraints/$(MODE).sdc FLOW_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(CHECK_OPENROAD) scripts/hold_margin.tcl

# The netlists match only up to repair and stitching, so after the floorplan
# the pins alone are compared (an ECO layout keeps its outline's floorplan).
# The delivered layouts' pins are held by the [frozen] table of the rev2
# sign-off configuration instead.
check-rev2:
	python3 scripts/rev2_pins.py $(FLOW_RESULTS)/base/2_floorplan.def $(FLOW_RESULTS)/rev2/2_floorplan.def
	$(if $(filter 6_final,$(STAGE)),,python3 scripts/rev2_pins.py --pins-only \
	  $(FLOW_RESULTS)/base$(RESULTS_SUFFIX)/$(STAGE).def $(FLOW_RESULTS)/rev2$(RESULTS_SUFFIX)/$(STAGE).def)

# with the layout's own extraction where the stage has one
check-clock-tree:
	DEF=$(FLOW_RESULTS)/$(VARIANT)$(RESULTS_SUFFIX)/$(STAGE).def SDC=constraints/func.sdc \
	  SPEF=$(wildcard $(FLOW_RESULTS)/$(VARIANT)$(RESULTS_SUFFIX)/$(STAGE).spef) $(CHECK_OPENROAD) scripts/clock_tree.tcl

# the shift runs even where the chain rules fail, since it shows what they cost
check-scan: $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/$(VARIANT)
	DEF=$(FLOW_RESULTS)/$(VARIANT)$(RESULTS_SUFFIX)/$(STAGE).def OUT=$(CHECKS_DIR)/$(VARIANT)/$(STAGE).v \
	  $(CHECK_OPENROAD) scripts/write_design.tcl > $(CHECKS_DIR)/$(VARIANT)/write_netlist.log
	status=0; \
	NETLIST=$(CHECKS_DIR)/$(VARIANT)/$(STAGE).v CHAIN_FILE=$(CHECKS_DIR)/$(VARIANT)/chains.txt \
	  $(CHECK_OPENROAD) scripts/scan_chains.tcl || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-scan-shift SIM_SOURCES=$(CHECKS_DIR)/$(VARIANT)/$(STAGE).v \
	  SIM_CELLS="$(CELL_MODELS)" CHAIN_FILE=$(CHECKS_DIR)/$(VARIANT)/chains.txt || status=1; \
	exit $$status

# register reset at the snapshot and status copies, on the RTL, at two phases
# of the register clock
check-reset-race: $(CELL_MODELS)
	@for seed in 1 2; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-reset-race SIM_SOURCES="$(DESIGN_RTL)" \
	    SIM_CELLS="$(CELL_MODELS)" RACE_ARGS=+seed=$$seed RACE_LOG=$(CHECKS_DIR)/reset_race/seed$$seed.log || exit 1; \
	done

# The design's bench on the RTL built at LANES 3 to 6 (the design is built at
# 2), every run of design.json at each. A run that fails must be listed in
# tb/pending, and a listed run must fail (scripts/lanes_check.py).
LANES_SET ?= 3 4 5 6
LANES_JOBS ?= 4
check-lanes: $(CELL_MODELS)
	python3 scripts/lanes_check.py --lanes $(LANES_SET) --jobs $(LANES_JOBS) --out $(CHECKS_DIR)/lanes \
	  SIM_SOURCES="$(DESIGN_RTL)" SIM_CELLS="$(CELL_MODELS)" CPUS=$(CPUS)

# The vector sets that the design's bench does not read, through the vector
# bench on the RTL, at two phases of reg_clk
VECTOR_SETS := pivots
check-vectors: $(CELL_MODELS)
	@for set in $(VECTOR_SETS); do for seed in 1 2; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-vectors SIM_SOURCES="$(DESIGN_RTL)" \
	    SIM_CELLS="$(CELL_MODELS)" VECTORS_ARGS="+set=$$set +seed=$$seed" \
	    VECTORS_LOG=$(CHECKS_DIR)/vectors/$$set.seed$$seed.log || exit $$?; \
	done; done

# on the RTL, and on the layout's netlist with the kit's cell models
check-reset-x: $(CELL_MODELS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-reset-x SIM_SOURCES="$(DESIGN_RTL)" SIM_CELLS="$(CELL_MODELS)"
	mkdir -p $(CHECKS_DIR)/$(VARIANT)
	DEF=$(FLOW_RESULTS)/$(VARIANT)$(RESULTS_SUFFIX)/$(STAGE).def OUT=$(CHECKS_DIR)/$(VARIANT)/reset_$(STAGE).v \
	  $(CHECK_OPENROAD) scripts/write_design.tcl > $(CHECKS_DIR)/$(VARIANT)/write_reset_netlist.log
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-reset-x \
	  SIM_SOURCES=$(CHECKS_DIR)/$(VARIANT)/reset_$(STAGE).v SIM_CELLS="$(CELL_MODELS)"

# The workload runs on the layout's netlist, once for each window, since a
# dump of the whole run would not fit. Each window opens a fixed number of core
# cycles into the run, inside the bench's own full-load and idle phases:
#
#   period        full load               idle                    windows
#   1.01725 ns    822 to 197,950 ns       198,380 to 202,380 ns   100,000 and 199,000 ns
#   0.90422 ns    822 to 175,880 ns       176,310 to 180,310 ns   88,888 and 176,888 ns
#
# The idle phase lasts 4,000 ns at both grades, and each window 2,000 ns.
# scripts/idle_power.py refuses a window that leaves its phase.
BUSY_WINDOW_NS ?= $(shell awk 'BEGIN { printf "%.0f", 98304 * $(CORE_PERIOD_NS) }')
IDLE_WINDOW_NS ?= $(shell awk 'BEGIN { printf "%.0f", 195625 * $(CORE_PERIOD_NS) }')
check-idle-power: $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/$(VARIANT)
	DEF=$(FLOW_RESULTS)/$(VARIANT)$(RESULTS_SUFFIX)/$(STAGE).def OUT=$(CHECKS_DIR)/$(VARIANT)/$(STAGE).v \
	  $(CHECK_OPENROAD) scripts/write_design.tcl > $(CHECKS_DIR)/$(VARIANT)/write_netlist.log
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-workload-windows SIM_SOURCES=$(CHECKS_DIR)/$(VARIANT)/$(STAGE).v \
	  SIM_CELLS="$(CELL_MODELS)" WINDOW_DIR=$(CHECKS_DIR)/$(VARIANT)/windows
	python3 scripts/idle_power.py --scope power_windows_tb/bench/dut --design $(FLOW_RESULTS)/$(VARIANT)$(RESULTS_SUFFIX)/$(STAGE).def \
	  --windows $(CHECKS_DIR)/$(VARIANT)/windows/busy.log $(CHECKS_DIR)/$(VARIANT)/windows/busy.vcd \
	  $(CHECKS_DIR)/$(VARIANT)/windows/idle.log $(CHECKS_DIR)/$(VARIANT)/windows/idle.vcd \
	  $(addprefix --spef ,$(or $(SPEF),$(wildcard $(FLOW_RESULTS)/$(VARIANT)$(RESULTS_SUFFIX)/$(STAGE).spef)))

# the benches of release 3.0 take design_1106.json, which must be design.json
# with only the core clock at the 3.0 period
check-design-grade:
	python3 scripts/design_grade.py design.json design_1106.json --period $(PERIOD_NS_1106)

# placed cells by kind, of the layout that VARIANT, RESULTS_SUFFIX and STAGE
# pick, or of any DEF given as LAYOUT_DEF
check-cells:
	python3 scripts/cell_count.py $(or $(LAYOUT_DEF),$(FLOW_RESULTS)/$(VARIANT)$(RESULTS_SUFFIX)/$(STAGE).def)

# every check on its own good and bad cases
CASES := tests/cases
SELFTEST := $(CHECKS_DIR)/selftest
check-scripts-selftest: $(CELL_MODELS)
	mkdir -p $(SELFTEST)
	$(EXPECT) pass env DEF=$(CASES)/floorplan_base.def FLOW_CONFIG=$(CASES)/flow_config.mk $(CHECK_OPENROAD) scripts/floorplan_check.tcl
	$(EXPECT) pass env DEF=$(CASES)/floorplan_rev2.def OUTLINE=rev2 BASE_DIE_WIDTH=60 FLOW_CONFIG=$(CASES)/flow_config.mk $(CHECK_OPENROAD) scripts/floorplan_check.tcl
	$(EXPECT) fail env DEF=$(CASES)/floorplan_bad_pins.def FLOW_CONFIG=$(CASES)/flow_config.mk $(CHECK_OPENROAD) scripts/floorplan_check.tcl
	$(EXPECT) fail env DEF=$(CASES)/floorplan_bad_macros.def FLOW_CONFIG=$(CASES)/flow_config.mk $(CHECK_OPENROAD) scripts/floorplan_check.tcl
	$(EXPECT) fail env DEF=$(CASES)/floorplan_bad_scan.def FLOW_CONFIG=$(CASES)/flow_config.mk $(CHECK_OPENROAD) scripts/floorplan_check.tcl
	$(EXPECT) fail env DEF=$(CASES)/floorplan_bad_sync_end.def FLOW_CONFIG=$(CASES)/flow_config.mk $(CHECK_OPENROAD) scripts/floorplan_check.tcl
	$(EXPECT) fail env DEF=$(CASES)/floorplan_base.def FLOW_CONFIG=$(CASES)/flow_config_bad.mk $(CHECK_OPENROAD) scripts/floorplan_check.tcl
	$(EXPECT) fail env DEF=$(CASES)/floorplan_rev2_full.def OUTLINE=rev2 BASE_DIE_WIDTH=60 FLOW_CONFIG=$(CASES)/flow_config.mk $(CHECK_OPENROAD) scripts/floorplan_check.tcl
	$(EXPECT) error env DEF=$(CASES)/missing.def FLOW_CONFIG=$(CASES)/flow_config.mk $(CHECK_OPENROAD) scripts/floorplan_check.tcl
	$(EXPECT) pass python3 scripts/cell_count.py $(CASES)/cells_good.def
	$(EXPECT) fail python3 scripts/cell_count.py $(CASES)/cells_bad_kind.def
	$(EXPECT) pass python3 scripts/hold_buffers.py $(CASES)/hold_buffers_good.def
	$(EXPECT) fail python3 scripts/hold_buffers.py $(CASES)/hold_buffers_good.def --limits 0
	$(EXPECT) error python3 scripts/hold_buffers.py $(CASES)/hold_buffers_bad.def
	$(EXPECT) error python3 scripts/cell_count.py $(CASES)/missing.def
	$(EXPECT) pass env BASE_DEF=$(CASES)/floorplan_base.def REV2_DEF=$(CASES)/floorplan_rev2.def $(CHECK_OPENROAD) scripts/utilization.tcl
	$(EXPECT) fail env BASE_DEF=$(CASES)/floorplan_base.def REV2_DEF=$(CASES)/floorplan_rev2_full.def $(CHECK_OPENROAD) scripts/utilization.tcl
	$(EXPECT) pass env NETLIST=$(CASES)/scan_good.v $(CHECK_OPENROAD) scripts/slvt_share.tcl
	$(EXPECT) fail env NETLIST=$(CASES)/slvt_bad.v $(CHECK_OPENROAD) scripts/slvt_share.tcl
	$(EXPECT) pass env NETLIST=$(CASES)/gated_good.v $(CHECK_OPENROAD) scripts/gated_flops.tcl
	$(EXPECT) fail env NETLIST=$(CASES)/gated_bad.v $(CHECK_OPENROAD) scripts/gated_flops.tcl
	$(EXPECT) pass python3 scripts/rev2_pins.py $(CASES)/floorplan_base.def $(CASES)/floorplan_rev2.def
	$(EXPECT) fail python3 scripts/rev2_pins.py $(CASES)/floorplan_base.def $(CASES)/rev2_moved.def
	$(EXPECT) fail python3 scripts/rev2_pins.py $(CASES)/scan_good.v $(CASES)/scan_bad.v
	$(EXPECT) pass env DEF=$(CASES)/clock_tree.def SDC=$(CASES)/clocks.sdc PROPAGATED=1 MAX_SKEW_PS=30 $(CHECK_OPENROAD) scripts/clock_tree.tcl
	$(EXPECT) fail env DEF=$(CASES)/clock_tree_skewed.def SDC=$(CASES)/clocks.sdc PROPAGATED=1 MAX_SKEW_PS=30 $(CHECK_OPENROAD) scripts/clock_tree.tcl
	$(EXPECT) fail env DEF=$(CASES)/clock_tree.def SDC=$(CASES)/clocks_core_only.sdc $(CHECK_OPENROAD) scripts/clock_tree.tcl
	$(EXPECT) pass python3 scripts/idle_power.py --busy $(CASES)/power_busy.rpt --idle $(CASES)/power_idle_gated.rpt
	$(EXPECT) fail python3 scripts/idle_power.py --busy $(CASES)/power_busy.rpt --idle $(CASES)/power_idle_open.rpt
	$(EXPECT) pass python3 scripts/idle_power.py --log $(CASES)/workload_gated.txt --vcd $(CASES)/workload_trace.vcd \
	  --design $(CASES)/floorplan_base.def --sdc $(CASES)/clocks.sdc --limit 45 --min-annotated 0
	$(EXPECT) fail python3 scripts/idle_power.py --log $(CASES)/workload_open.txt --vcd $(CASES)/workload_trace.vcd \
	  --design $(CASES)/floorplan_base.def --sdc $(CASES)/clocks.sdc --limit 45 --min-annotated 0
	$(EXPECT) pass python3 scripts/idle_power.py --windows $(CASES)/window_busy.txt $(CASES)/workload_trace.vcd \
	  $(CASES)/window_idle_gated.txt $(CASES)/workload_trace.vcd --design $(CASES)/floorplan_base.def --sdc $(CASES)/clocks.sdc --limit 45 --min-annotated 0
	$(EXPECT) pass python3 scripts/idle_power.py --windows $(CASES)/window_busy.txt $(CASES)/workload_trace_real.vcd \
	  $(CASES)/window_idle_gated.txt $(CASES)/workload_trace_real.vcd --design $(CASES)/floorplan_base.def --sdc $(CASES)/clocks.sdc --limit 45 --min-annotated 0
	$(EXPECT) fail python3 scripts/idle_power.py --windows $(CASES)/window_busy.txt $(CASES)/workload_trace.vcd \
	  $(CASES)/window_idle_open.txt $(CASES)/workload_trace.vcd --design $(CASES)/floorplan_base.def --sdc $(CASES)/clocks.sdc --limit 45 --min-annotated 0
	$(EXPECT) error python3 scripts/idle_power.py --windows $(CASES)/window_busy.txt $(CASES)/workload_trace.vcd \
	  $(CASES)/workload_gated.txt $(CASES)/workload_trace.vcd --design $(CASES)/floorplan_base.def --sdc $(CASES)/clocks.sdc --limit 45 --min-annotated 0
	$(EXPECT) error python3 scripts/idle_power.py --windows $(CASES)/window_busy.txt $(CASES)/workload_trace.vcd \
	  $(CASES)/window_idle_gated.txt $(CASES)/workload_trace.vcd --design $(CASES)/floorplan_base.def --sdc $(CASES)/clocks.sdc --limit 45
	$(EXPECT) error python3 scripts/idle_power.py --windows $(CASES)/window_busy.txt $(CASES)/workload_trace.vcd \
	  $(CASES)/window_idle_early.txt $(CASES)/workload_trace.vcd --design $(CASES)/floorplan_base.def --sdc $(CASES)/clocks.sdc --limit 45 --min-annotated 0
	$(EXPECT) error python3 scripts/idle_power.py --windows $(CASES)/window_busy_late.txt $(CASES)/workload_trace.vcd \
	  $(CASES)/window_idle_gated.txt $(CASES)/workload_trace.vcd --design $(CASES)/floorplan_base.def --sdc $(CASES)/clocks.sdc --limit 45 --min-annotated 0
	$(EXPECT) pass env NETLIST=$(CASES)/scan_good.v CHAIN_FILE=$(SELFTEST)/chains_good.txt $(CHECK_OPENROAD) scripts/scan_chains.tcl
	$(EXPECT) pass $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-scan-shift SIM_SOURCES=$(CASES)/scan_good.v \
	  SIM_CELLS="$(CELL_MODELS)" CHAIN_FILE=$(SELFTEST)/chains_good.txt
	$(EXPECT) fail env DEF=$(CASES)/floorplan_bad_scan.def $(CHECK_OPENROAD) scripts/scan_chains.tcl
	$(EXPECT) pass env NETLIST=$(CASES)/scan_bad.v CHAIN_FILE=$(SELFTEST)/chains_bad.txt $(CHECK_OPENROAD) scripts/scan_chains.tcl
	$(EXPECT) fail $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-scan-shift SIM_SOURCES=$(CASES)/scan_bad.v \
	  SIM_CELLS="$(CELL_MODELS)" CHAIN_FILE=$(SELFTEST)/chains_bad.txt
	$(EXPECT) pass python3 scripts/design_grade.py design.json design_1106.json --period $(PERIOD_NS_1106)
	sed 's/16\.276/16.000/' design_1106.json > $(SELFTEST)/design_1106_reg_clock.json
	$(EXPECT) fail python3 scripts/design_grade.py design.json $(SELFTEST)/design_1106_reg_clock.json --period $(PERIOD_NS_1106)
	$(EXPECT) fail python3 scripts/design_grade.py design.json design.json --period $(PERIOD_NS_1106)
	$(EXPECT) pass $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-reset-x SIM_SOURCES=$(CASES)/reset_good.sv SIM_CELLS= SCAN_WIDTH=8
	$(EXPECT) fail $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-reset-x SIM_SOURCES=$(CASES)/reset_bad.sv SIM_CELLS= SCAN_WIDTH=8
	patch -s -o - rtl/register_port.sv $(CASES)/register_port_race.patch > $(SELFTEST)/register_port_race.sv
	$(EXPECT) fail $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-reset-race \
	  SIM_SOURCES="$(subst rtl/register_port.sv,$(SELFTEST)/register_port_race.sv,$(DESIGN_RTL))" SIM_CELLS="$(CELL_MODELS)" \
	  RACE_LOG=$(SELFTEST)/reset_race.log
	$(EXPECT) pass python3 scripts/lanes_check.py --lanes 6 --first 1 --out $(SELFTEST)/lanes \
	  SIM_SOURCES="$(DESIGN_RTL)" SIM_CELLS="$(CELL_MODELS)" CPUS=$(CPUS)
	patch -s -o - rtl/projection_array.sv $(CASES)/projection_array_high_index.patch > $(SELFTEST)/projection_array_high_index.sv
	$(EXPECT) fail python3 scripts/lanes_check.py --lanes 6 --first 1 --out $(SELFTEST)/lanes \
	  SIM_SOURCES="$(subst rtl/projection_array.sv,$(SELFTEST)/projection_array_high_index.sv,$(DESIGN_RTL))" \
	  SIM_CELLS="$(CELL_MODELS)" CPUS=$(CPUS)
	$(EXPECT) fail python3 scripts/lanes_check.py --lanes 6 --first 1 --pending $(CASES)/lanes_pending_stale.txt \
	  --out $(SELFTEST)/lanes SIM_SOURCES="$(DESIGN_RTL)" SIM_CELLS="$(CELL_MODELS)" CPUS=$(CPUS)
	$(EXPECT) error python3 scripts/lanes_check.py --lanes 6 --first 1 --pending $(SELFTEST)/no_pending \
	  --out $(SELFTEST)/lanes SIM_SOURCES="$(DESIGN_RTL)" SIM_CELLS="$(CELL_MODELS)" CPUS=$(CPUS)
	patch -s -o - rtl/cholesky_update.sv $(CASES)/cholesky_update_reciprocal_bit.patch > $(SELFTEST)/cholesky_update_reciprocal_bit.sv
	$(EXPECT) fail $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-vectors \
	  SIM_SOURCES="$(subst rtl/cholesky_update.sv,$(SELFTEST)/cholesky_update_reciprocal_bit.sv,$(DESIGN_RTL))" \
	  SIM_CELLS="$(CELL_MODELS)" VECTORS_ARGS="+set=pivots +seed=1" VECTORS_LOG=$(SELFTEST)/vectors.log

# Hand-off views as a top level reads them. rev2's pins are held to the base
# views, so base is checked first.
HANDOFF_DIR ?= build/handoff
HANDOFF_DEF ?= $(FLOW_RESULTS)/$(VARIANT)_eco/6_final.def
# the abstract of an earlier release of the outline, which the views must equal
EARLIER_LEF ?=
HANDOFF_LIBS = $(foreach mode,_ _shift_,$(foreach corner,ss tt ff,qujing$(mode)$(corner).lib))
HANDOFF_FAULTS := python3 scripts/handoff_faults.py
check-handoff:
	status=0; views=$(HANDOFF_DIR)/$(VARIANT); \
	python3 scripts/handoff_abstract.py $$views/qujing.lef $(HANDOFF_DEF) || status=1; \
	if [ $(VARIANT) = rev2 ]; then \
	  python3 scripts/handoff_abstract.py $$views/qujing.lef --base $(HANDOFF_DIR)/base/qujing.lef || status=1; fi; \
	$(if $(EARLIER_LEF),python3 scripts/handoff_abstract.py $$views/qujing.lef --same-as $(EARLIER_LEF) || status=1;) \
	python3 scripts/handoff_reads.py --out $$views/check/reads --liberty $(addprefix $$views/,$(HANDOFF_LIBS)) || status=1; \
	taskset -c $(CPUS) python3 scripts/handoff_reads.py --out $$views/check/reads \
	  --sdc $$views/qujing_func.sdc $$views/qujing_shift.sdc --netlist $$views/qujing.v || status=1; \
	python3 scripts/handoff_ports.py $$views --out $$views/check --cpus $(CPUS) --jobs $(THREADS) || status=1; \
	exit $$status

# Bad copies of the built views, one fault each. The top's timing reuses the
# block's flat timing of the last check-handoff on base.
HANDOFF_SELFTEST := $(HANDOFF_DIR)/selftest
HANDOFF_BASE := $(HANDOFF_DIR)/base
HANDOFF_REUSE := --flat $(HANDOFF_BASE)/check --modes func --cpus $(CPUS) --jobs 2
define handoff_views_copy
	mkdir -p $(1) && for file in qujing.lef qujing.v qujing.spef $(HANDOFF_LIBS); do \
	  ln -sf $(abspath $(HANDOFF_BASE))/$$file $(1)/$$file; done
endef
check-handoff-selftest:
	@for file in base/qujing.lef rev2/qujing.lef base/check/flat_func_ss.slack base/check/flat_func_ff.slack; do \
	  test -s $(HANDOFF_DIR)/$$file || { echo "FAIL check-handoff-selftest: cannot run: no $(HANDOFF_DIR)/$$file"; exit 2; }; done
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	$(EXPECT) pass python3 scripts/handoff_abstract.py $(HANDOFF_BASE)/qujing.lef $(FLOW_RESULTS)/base_eco/6_final.def
	$(HANDOFF_FAULTS) move-pin $(HANDOFF_BASE)/qujing.lef $(HANDOFF_SELFTEST)/moved.lef rpt_valid 0.216 0
	$(EXPECT) fail python3 scripts/handoff_abstract.py $(HANDOFF_SELFTEST)/moved.lef $(FLOW_RESULTS)/base_eco/6_final.def
	$(EXPECT) error python3 scripts/handoff_abstract.py $(HANDOFF_SELFTEST)/missing.lef $(FLOW_RESULTS)/base_eco/6_final.def
	$(EXPECT) pass python3 scripts/handoff_abstract.py $(HANDOFF_BASE)/qujing.lef --same-as $(CASES)/handoff_1.1_base.lef
	$(EXPECT) fail python3 scripts/handoff_abstract.py $(HANDOFF_SELFTEST)/moved.lef --same-as $(CASES)/handoff_1.1_base.lef
	$(EXPECT) pass python3 scripts/handoff_abstract.py $(HANDOFF_DIR)/rev2/qujing.lef --base $(HANDOFF_BASE)/qujing.lef
	$(HANDOFF_FAULTS) move-pin $(HANDOFF_DIR)/rev2/qujing.lef $(HANDOFF_SELFTEST)/rev2_moved.lef gram_data[0] 0 0.864
	$(EXPECT) fail python3 scripts/handoff_abstract.py $(HANDOFF_SELFTEST)/rev2_moved.lef --base $(HANDOFF_BASE)/qujing.lef
	$(EXPECT) pass python3 scripts/handoff_reads.py --out $(HANDOFF_SELFTEST)/reads --liberty $(HANDOFF_BASE)/qujing_tt.lib
	$(HANDOFF_FAULTS) misname-related $(HANDOFF_BASE)/qujing_tt.lib $(HANDOFF_SELFTEST)/misnamed_tt.lib rpt_start
	$(EXPECT) fail python3 scripts/handoff_reads.py --out $(HANDOFF_SELFTEST)/reads --liberty $(HANDOFF_SELFTEST)/misnamed_tt.lib
	$(EXPECT) pass taskset -c $(CPUS) python3 scripts/handoff_reads.py --out $(HANDOFF_SELFTEST)/reads \
	  --sdc $(HANDOFF_BASE)/qujing_func.sdc --netlist $(HANDOFF_BASE)/qujing.v
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_BASE)/qujing_func.sdc; } > $(HANDOFF_SELFTEST)/sourcing.sdc
	$(EXPECT) fail taskset -c $(CPUS) python3 scripts/handoff_reads.py --out $(HANDOFF_SELFTEST)/reads \
	  --sdc $(HANDOFF_SELFTEST)/sourcing.sdc --netlist $(HANDOFF_BASE)/qujing.v
	$(call handoff_views_copy,$(HANDOFF_SELFTEST)/good)
	$(EXPECT) pass python3 scripts/handoff_ports.py $(HANDOFF_SELFTEST)/good --out $(HANDOFF_SELFTEST)/good/check \
	  --corners SS FF $(HANDOFF_REUSE)
	$(call handoff_views_copy,$(HANDOFF_SELFTEST)/dropped)
	rm $(HANDOFF_SELFTEST)/dropped/qujing_ss.lib
	$(HANDOFF_FAULTS) drop-arc $(HANDOFF_BASE)/qujing_ss.lib $(HANDOFF_SELFTEST)/dropped/qujing_ss.lib rpt_ready setup_rising
	$(EXPECT) fail python3 scripts/handoff_ports.py $(HANDOFF_SELFTEST)/dropped --out $(HANDOFF_SELFTEST)/dropped/check \
	  --corners SS $(HANDOFF_REUSE)
	$(call handoff_views_copy,$(HANDOFF_SELFTEST)/slow)
	rm $(HANDOFF_SELFTEST)/slow/qujing_ff.lib
	sed 's/^library (qujing_ss)/library (qujing_ff)/' $(HANDOFF_BASE)/qujing_ss.lib > $(HANDOFF_SELFTEST)/slow/qujing_ff.lib
	$(EXPECT) fail python3 scripts/handoff_ports.py $(HANDOFF_SELFTEST)/slow --out $(HANDOFF_SELFTEST)/slow/check \
	  --corners FF $(HANDOFF_REUSE)
