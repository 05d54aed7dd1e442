# make synth | floorplan | place [VARIANT=base|rev2] [LANES=N] [GRADE=1106|983] | equivalence | early

# the speed grade, read by the constraints (constraints/func.sdc): 1106 builds
# release 3.0 at 1105.92 MHz, 983 the standard grade at 983.04 MHz
GRADE ?= 1106
export GRADE
include tools/flow.mk
include tools/backend.mk

.PHONY: early
early: place
	signoff run signoff/qujing.toml -D variant=$(VARIANT) --early $(RESULTS)/3_place.def --out $(FLOW_DIR)/early/$(VARIANT)

include tools/sim.mk
include tools/ci.mk
include scripts/checks.mk
include scripts/gating.mk
include scripts/power.mk
include scripts/start.mk

# continuous integration: the test command of the README, at the grade
# (GRADE, release 3.0 unless told)
CI_DIR := build/ci
CI_STEPS := tools-present ci-model ci-design-grade ci-bench ci-gating ci-synth ci-place ci-checks ci-equivalence ci-early

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 model/qujing_model.py selftest
	python3 model/gen_vectors.py --out $(CI_DIR)/vectors
	for file in $(CI_DIR)/vectors/*.hex; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done

ci-design-grade: check-design-grade

ci-bench:
	signoff run $(SIGNOFF_CONFIG_base) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench

ci-gating:
	$(MAKE) --no-print-directory check-macro-gating

ci-synth: synth

ci-place:
	$(MAKE) --no-print-directory place VARIANT=base CPUS=0-6 THREADS=7 & base=$$!; \
	$(MAKE) --no-print-directory place VARIANT=rev2 CPUS=7-13 THREADS=7 & rev2=$$!; \
	wait $$base && wait $$rev2

ci-checks:
	$(MAKE) --no-print-directory check-floorplan check-utilization check-rev2 STAGE=3_place
	$(MAKE) --no-print-directory check-reset-tree check-reset-race check-vectors
	$(MAKE) --no-print-directory check-lanes LANES_JOBS=7 CPUS=0-13
	$(MAKE) --no-print-directory check-scripts-selftest check-coupling-selftest

ci-equivalence: equivalence
	$(MAKE) --no-print-directory equivalence-placed VARIANT=base
	$(MAKE) --no-print-directory equivalence-placed VARIANT=rev2

ci-early:
	signoff run $(SIGNOFF_CONFIG_base) -D variant=base --early $(FLOW_RESULTS)/base/3_place.def --out $(CI_DIR)/early_base
	signoff run $(SIGNOFF_CONFIG_base) -D variant=rev2 --early $(FLOW_RESULTS)/rev2/3_place.def --out $(CI_DIR)/early_rev2

# every level from a clean checkout to GDS, then the sign-off command and the own checks
SIGNOFF_DIR := build/signoff

.PHONY: signoff signoff-synth layout-base layout-rev2 signoff-base signoff-rev2 checks-base checks-rev2

signoff: checks-base checks-rev2

# Synthesis runs first, then each outline as one chain pinned to its own
# cores: its layout, its ECO, its sign-off and its own checks. The rev2
# configuration holds rev2's pins to the delivered base layout, so its
# sign-off also waits for base's layout. Every stage is a target of this one
# make, so under make -j2 no stage is built by two makes at once.
# Each sign-off timer holds about 3 GB, and a few hold 7 GB, so two chains
# of 7 jobs each overran 47 GB. Four jobs a chain fit.
# SIGNOFF_FLAGS can add --release, or --record in a run of its own.
# The grade (GRADE) picks the configurations and the bounds of the own checks.
SIGNOFF_FLAGS ?=
BASE_CPUS := 0-6
REV2_CPUS := 7-13
SIGNOFF_THREADS := 7
SIGNOFF_JOBS := 4

signoff-synth:
	$(MAKE) --no-print-directory synth CPUS=$(BASE_CPUS) THREADS=$(SIGNOFF_THREADS)

layout-base: signoff-synth
	$(MAKE) --no-print-directory eco VARIANT=base CPUS=$(BASE_CPUS) THREADS=$(SIGNOFF_THREADS)

layout-rev2: signoff-synth
	$(MAKE) --no-print-directory eco VARIANT=rev2 CPUS=$(REV2_CPUS) THREADS=$(SIGNOFF_THREADS)

signoff-base: layout-base start-def
	taskset -c $(BASE_CPUS) signoff run $(SIGNOFF_CONFIG_base) -D variant=base_eco -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_DIR)/base

signoff-rev2: layout-rev2 layout-base
	taskset -c $(REV2_CPUS) signoff run $(SIGNOFF_CONFIG_rev2) -D variant=rev2_eco -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_DIR)/rev2

# The own checks end each chain, one at a time, since several of them write
# the same netlist file; -k runs the rest after a failure. The checks that
# read both outlines or neither end rev2's chain, which already waits for both
# layouts. The cell models are built here, once for both chains. The own
# checks of one chain, under 2 GB, run beside the other chain's sign-off.
OWN_CHECKS := --no-print-directory -j1 -k STAGE=6_final RESULTS_SUFFIX=_eco

checks-base: signoff-base $(CELL_MODELS)
	taskset -c $(BASE_CPUS) $(MAKE) $(OWN_CHECKS) CPUS=$(BASE_CPUS) VARIANT=base SIGNOFF_RUN=$(SIGNOFF_DIR)/base \
	  GATING_VARIANT=base_eco checks-outline check-gated check-coupling check-macro-gating report-power-classes

checks-rev2: signoff-rev2 $(CELL_MODELS)
	status=0; \
	taskset -c $(REV2_CPUS) $(MAKE) $(OWN_CHECKS) CPUS=$(REV2_CPUS) VARIANT=rev2 SIGNOFF_RUN=$(SIGNOFF_DIR)/rev2 \
	  GATING_VARIANT=rev2_eco checks-outline check-coupling check-macro-gating report-power-classes \
	  checks-both check-reset-tree check-reset-race check-vectors check-lanes || status=1; \
	taskset -c $(REV2_CPUS) $(MAKE) $(OWN_CHECKS) CPUS=$(REV2_CPUS) check-macro-gating || status=1; \
	exit $$status

# setup and hold of the release 3.0 layouts at the standard grade, 983.04
# MHz, with its configurations: a figure (SIGNOFF PARTIAL), not a sign-off.
# Under GRADE=983 the layouts themselves would be rebuilt at 983.04 MHz.
SIGNOFF_983_DIR := build/signoff_983

.PHONY: signoff-983 signoff-983-base signoff-983-rev2

ifneq ($(filter signoff-983%,$(MAKECMDGOALS)),)
ifneq ($(GRADE),1106)
$(error signoff-983 times the release 3.0 layouts, which only GRADE=1106 builds)
endif
endif

signoff-983: signoff-983-base signoff-983-rev2

signoff-983-base: layout-base
	taskset -c $(BASE_CPUS) signoff run signoff/qujing.toml -D variant=base_eco -j $(SIGNOFF_JOBS) --only timing \
	  --out $(SIGNOFF_983_DIR)/base

signoff-983-rev2: layout-rev2 layout-base
	taskset -c $(REV2_CPUS) signoff run signoff/qujing_rev2.toml -D variant=rev2_eco -j $(SIGNOFF_JOBS) --only timing \
	  --out $(SIGNOFF_983_DIR)/rev2

# the README's picture: the delivered base layout, or any DEF given as
# LAYOUT_DEF, cut to 128 colours
.PHONY: layout-picture
layout-picture:
	@mkdir -p build/picture
	$(PYTHON_EXE) scripts/layout_picture.py $(or $(LAYOUT_DEF),$(FLOW_RESULTS)/base_eco/6_final.def) build/picture/layout.png
	convert build/picture/layout.png -colors 128 PNG8:runs/layout.png

# the integration notes' pin table and clock insertion delays, from the delivered layouts
.PHONY: pin-table clock-latency
pin-table:
	python3 scripts/pin_table.py $(FLOW_RESULTS)/base_eco/6_final.def $(FLOW_RESULTS)/rev2_eco/6_final.def --out doc/pins.rst

clock-latency:
	@mkdir -p $(CHECKS_DIR)/$(VARIANT)
	@for corner in SS TT FF; do \
	  log=$(CHECKS_DIR)/$(VARIANT)/latency_$$corner.log; \
	  CORNER=$$corner NETLIST=$(FLOW_RESULTS)/$(VARIANT)_eco/6_final.v SPEF=$(FLOW_RESULTS)/$(VARIANT)_eco/6_final.spef \
	    $(PIN) sta -no_init -no_splash -threads 1 -exit scripts/clock_latency.tcl > $$log 2>&1; \
	  grep '^latency' $$log || { tail -5 $$log; exit 1; }; \
	done
