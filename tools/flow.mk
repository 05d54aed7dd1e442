FLOW_DIR ?= build/flow
VARIANT ?= base
LANES ?= 2
THREADS ?= 8
CPUS ?= 0-7
SYNTH_DIR ?= $(FLOW_DIR)/synth
STAMPS := $(FLOW_DIR)/stamps
# one synthesis serves both outlines, so its stamp and lock are shared
SYNTH_STAMPS := $(FLOW_DIR)/stamps
# the speed grade is an input of every stage, through the constraints it selects
GRADE_SETTING := $(FLOW_DIR)/grade.settings
$(shell mkdir -p $(FLOW_DIR) && { echo 'GRADE=$(GRADE)' | cmp -s - $(GRADE_SETTING) || echo 'GRADE=$(GRADE)' > $(GRADE_SETTING); })

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LAYPNR := $(shell command -v laypnr)
PIN := taskset -c $(CPUS)

ORFS_WORK := $(CURDIR)/$(FLOW_DIR)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/qujing/$(VARIANT)
# the flow's own make runs its steps one at a time: under make -j2 it stopped
# after its first step without a message
ORFS := $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_VARIANT=$(VARIANT) \
	WORK_HOME=$(ORFS_WORK) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/qujing.v \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

FLOORPLAN_INPUTS := $(GRADE_SETTING) constraints/func.sdc flow/config.mk flow/backend.mk flow/wire_rc.tcl flow/pins.tcl \
	flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl flow/floorplan_done.tcl flow/utilization.tcl
PLACE_INPUTS := constraints/shift.sdc flow/global_placed.tcl flow/reset_placement.tcl flow/spares.tcl \
	flow/scan_stitch.tcl flow/scan_links.tcl flow/placed.tcl

.PHONY: synth floorplan place equivalence equivalence-placed picture

# Each stage runs again only when the content of its inputs changes. The
# sources are copied beside the netlist, so that the equivalence check reads
# exactly what was synthesized while the RTL moves on.
# $(call synthesize,STAMP,FOLDER,RTL)
define synthesize
	@mkdir -p $(SYNTH_STAMPS)
	@echo "LANES=$(LANES) SYNTH_DIR=$(2) GRADE=$(GRADE)" > $(1).settings.$$$$ && \
	  { cmp -s $(1).settings.$$$$ $(1).settings && rm $(1).settings.$$$$ || \
	    mv $(1).settings.$$$$ $(1).settings; }
	@tools/stage.sh $(1) $(2)/qujing.v \
	  $(1).settings $(3) tools/synth.tcl constraints/func.sdc -- "\
	  rm -rf $(2).new && mkdir -p $(2).new/rtl && cp $(3) $(2).new/rtl/ && \
	  echo 'synth: log in $(2)/synth.log' && \
	  { PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) $(PIN) gatesyn tools/synth.tcl $(2).new $(LANES) \
	    $(addprefix $(2).new/rtl/,$(notdir $(3))) > $(2).new/synth.log 2>&1 \
	    || { tail -20 $(2).new/synth.log; exit 1; }; } && \
	  echo $(LANES) > $(2).new/lanes && \
	  rm -rf $(2) && mv $(2).new $(2) && \
	  grep -h FLOW-040 $(2)/synth.log"
endef

synth:
	$(call synthesize,$(SYNTH_STAMPS)/synth,$(SYNTH_DIR),$(RTL))

# The netlist and constraints stand in for the flow's own synthesis step. The
# flow is told to take both as made, so each stage here clears the later ones.
floorplan: synth
	@tools/stage.sh $(STAMPS)/$(VARIANT)/floorplan $(RESULTS)/2_floorplan.odb \
	  $(SYNTH_DIR)/qujing.v $(FLOORPLAN_INPUTS) -- "\
	  mkdir -p $(RESULTS) && rm -f $(RESULTS)/[1-6]_* && \
	  cp $(SYNTH_DIR)/qujing.v $(RESULTS)/1_2_yosys.v && cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc && \
	  mkdir -p $(FLOW_DIR)/logs/$(VARIANT) && echo 'floorplan $(VARIANT): log in $(FLOW_DIR)/logs/$(VARIANT)/floorplan.log' && \
	  { $(PIN) $(ORFS) floorplan > $(FLOW_DIR)/logs/$(VARIANT)/floorplan.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/logs/$(VARIANT)/floorplan.log; exit 1; }; } && \
	  grep -h 'utilization in the' $(FLOW_DIR)/logs/$(VARIANT)/floorplan.log"

place: floorplan
	@tools/stage.sh $(STAMPS)/$(VARIANT)/place $(RESULTS)/3_place.odb \
	  $(STAMPS)/$(VARIANT)/floorplan $(PLACE_INPUTS) -- "\
	  rm -f $(RESULTS)/[3-6]_* && echo 'place $(VARIANT): log in $(FLOW_DIR)/logs/$(VARIANT)/place.log' && \
	  { $(PIN) $(ORFS) place > $(FLOW_DIR)/logs/$(VARIANT)/place.log 2>&1 \
	    || { grep -h '^FAULT' $(FLOW_DIR)/logs/$(VARIANT)/place.log; tail -30 $(FLOW_DIR)/logs/$(VARIANT)/place.log; exit 1; }; } && \
	  grep -h '^placed \|^scan chain 0\|placed design' $(FLOW_DIR)/logs/$(VARIANT)/place.log"

$(RESULTS)/3_place.odb: place
	@:

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down. The reference
# holds x where a read can pass the end of an array (ref.findings), and the
# netlist may give any value there, so an x of the reference is a don't-care.
EQ_DIR := $(shell readlink -f $(FLOW_DIR))/eqcheck
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach group,AO_RVT INVBUF_RVT OA_RVT SEQ_RVT SIMPLE_RVT AO_LVT INVBUF_LVT OA_LVT SEQ_LVT SIMPLE_LVT, \
	$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_SS_nldm_2*.lib*)) \
	$(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_128x64.lib
comma := ,
space := $(subst ,, )

# $(call prove,FOLDER,NETLIST,EXTRA JOB LINES)
define prove
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2) $(1)/in/qujing.v
	cp -r $(SYNTH_DIR)/hints $(1)/in/hints
	gatesyn ref --top qujing $(addprefix --lib ,$(SLOW_LIBS)) -G LANES=$$(cat $(SYNTH_DIR)/lanes) \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings \
	  $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL))) > $(1)/ref.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/qujing.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'qujing'"; \
	  echo "verilog_design2_top: 'qujing'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_reg]"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  echo "reset: {rst_core_n: 0, rst_reg_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  $(3) } > $(1)/job.yaml
	cd $(1) && $(PIN) eqcheck --config job.yaml > run.log 2>&1 || { tail -5 $(1)/run.log; exit 1; }
	grep -o "Verdict: [A-Z]* (exit [0-9])" $(1)/eqcheck.log
endef

equivalence: synth
	$(call prove,$(EQ_DIR),$(SYNTH_DIR)/qujing.v)

# The placed netlist also holds the scan chains, which are still while scan_en is low.
equivalence-placed: place
	$(call prove,$(EQ_DIR)-$(VARIANT),$(RESULTS)/3_place.v,echo "constants: {scan_en: 0}";)

picture:
	LAYOUT_DEF=$(RESULTS)/3_place.def LAYOUT_PNG=$(FLOW_DIR)/$(VARIANT)_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(FLOW_DIR)/$(VARIANT)_picture.log 2>&1
