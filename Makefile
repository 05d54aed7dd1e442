# make synth | floorplan | place [VARIANT=base|rev2] [LANES=N] | equivalence | early
include tools/flow.mk
include tools/backend.mk

.PHONY: early
early: place
	signoff run signoff/qujing.toml -D variant=$(VARIANT) --early $(RESULTS)/3_place.def --out $(FLOW_DIR)/early/$(VARIANT)

include tools/sim.mk
include tools/ci.mk
include scripts/checks.mk
include scripts/eco.mk

# continuous integration: the test command of the README
CI_DIR := build/ci
CI_STEPS := tools-present ci-model ci-bench ci-eco1-bench ci-synth ci-place ci-checks ci-equivalence ci-early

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

ci-bench:
	signoff run signoff/qujing.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench

# release 1.1: its bench on its patched sources, and the new cases failing on 1.0
ci-eco1-bench: eco1-sources
	signoff run signoff/qujing_eco1.toml --only lock,design,bench --out $(CI_DIR)/eco1_bench
	$(MAKE) --no-print-directory check-eco1-bench

ci-synth: synth

ci-place:
	$(MAKE) --no-print-directory place VARIANT=base CPUS=0-6 THREADS=7 & base=$$!; \
	$(MAKE) --no-print-directory place VARIANT=rev2 CPUS=7-13 THREADS=7 & rev2=$$!; \
	wait $$base && wait $$rev2

ci-checks:
	$(MAKE) --no-print-directory check-floorplan check-utilization check-rev2 STAGE=3_place
	$(MAKE) --no-print-directory check-scripts-selftest check-coupling-selftest

ci-equivalence: equivalence
	$(MAKE) --no-print-directory equivalence-placed VARIANT=base
	$(MAKE) --no-print-directory equivalence-placed VARIANT=rev2

ci-early:
	signoff run signoff/qujing.toml -D variant=base --early $(FLOW_RESULTS)/base/3_place.def --out $(CI_DIR)/early_base
	signoff run signoff/qujing.toml -D variant=rev2 --early $(FLOW_RESULTS)/rev2/3_place.def --out $(CI_DIR)/early_rev2

# every level from a clean checkout to GDS, then the sign-off command and the own checks
SIGNOFF_DIR := build/signoff

.PHONY: signoff signoff-synth layout-base layout-rev2 signoff-base signoff-rev2 \
	eco1-base eco1-rev2 signoff-eco1-sources signoff-base-eco1 signoff-rev2-eco1

signoff: signoff-base signoff-rev2 signoff-base-eco1 signoff-rev2-eco1
	$(MAKE) --no-print-directory checks STAGE=6_final RESULTS_SUFFIX=_eco VARIANT=base
	$(MAKE) --no-print-directory checks-outline STAGE=6_final RESULTS_SUFFIX=_eco VARIANT=rev2
	$(MAKE) --no-print-directory check-coupling VARIANT=base
	$(MAKE) --no-print-directory check-coupling VARIANT=rev2
	$(MAKE) --no-print-directory checks STAGE=6_final RESULTS_SUFFIX=_eco1 VARIANT=base $(ECO1_CHECKS)
	$(MAKE) --no-print-directory checks-outline STAGE=6_final RESULTS_SUFFIX=_eco1 VARIANT=rev2 $(ECO1_CHECKS)
	$(MAKE) --no-print-directory check-coupling VARIANT=base_eco1
	$(MAKE) --no-print-directory check-coupling VARIANT=rev2_eco1

# Each outline runs as one chain pinned to its own cores: its layout, its
# 1.0 sign-off, its release 1.1 ECO and the ECO's sign-off. The rev2
# configuration holds rev2's pins to the delivered base layout, so its
# sign-off also waits for base's layout. Every stage is a target of this one
# make, so under make -j2 no stage is built by two makes at once.
# SIGNOFF_FLAGS can add --release, or --record in a run of its own.
SIGNOFF_FLAGS ?=
BASE_CPUS := 0-6
REV2_CPUS := 7-13
SIGNOFF_THREADS := 7
ECO1_CHECKS := DESIGN_JSON=build/eco1/src/design.json SIM_BENCH=build/eco1/src/tb/qujing_tb.sv

signoff-synth:
	$(MAKE) --no-print-directory synth CPUS=$(BASE_CPUS) THREADS=$(SIGNOFF_THREADS)

layout-base: signoff-synth
	$(MAKE) --no-print-directory eco VARIANT=base CPUS=$(BASE_CPUS) THREADS=$(SIGNOFF_THREADS)

layout-rev2: signoff-synth
	$(MAKE) --no-print-directory eco VARIANT=rev2 CPUS=$(REV2_CPUS) THREADS=$(SIGNOFF_THREADS)

signoff-base: layout-base
	taskset -c $(BASE_CPUS) signoff run signoff/qujing.toml -D variant=base_eco -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_DIR)/base

signoff-rev2: layout-rev2 layout-base
	taskset -c $(REV2_CPUS) signoff run signoff/qujing_rev2.toml -D variant=rev2_eco -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_DIR)/rev2

# release 1.1 on the delivered 1.0 layouts
eco1-base: signoff-base
	$(MAKE) --no-print-directory eco1 VARIANT=base CPUS=$(BASE_CPUS) THREADS=$(SIGNOFF_THREADS)

eco1-rev2: signoff-rev2
	$(MAKE) --no-print-directory eco1 VARIANT=rev2 CPUS=$(REV2_CPUS) THREADS=$(SIGNOFF_THREADS)

# the patched sources and their synthesis, the reference of the ECO's equivalence
signoff-eco1-sources: signoff-synth
	$(MAKE) --no-print-directory eco1-sources
	$(MAKE) --no-print-directory synth-eco1 CPUS=$(BASE_CPUS) THREADS=$(SIGNOFF_THREADS)

signoff-base-eco1: eco1-base signoff-eco1-sources
	taskset -c $(BASE_CPUS) signoff run signoff/qujing_eco1.toml -D variant=base_eco1 -D delivered=base_eco \
	  -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/base_eco1

signoff-rev2-eco1: eco1-rev2 signoff-eco1-sources
	taskset -c $(REV2_CPUS) signoff run signoff/qujing_eco1.toml -D variant=rev2_eco1 -D delivered=rev2_eco \
	  -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/rev2_eco1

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
