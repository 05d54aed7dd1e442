# Release 1.1 is the 1.0 source tree with eco/release_1.1.patch applied, in a
# copy under build/, so that the committed sources still rebuild release 1.0.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH := eco/release_1.1.patch
ECO1_COPIED := $(sort $(shell find rtl tb model tests/cases -type f ! -path '*/__pycache__/*'))
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL))

.PHONY: eco1-sources check-eco1-bench check-eco1-bench-netlist

# The bench reads its vectors from tests/cases of the working folder, so a
# patch that changes them is refused until the bench is pointed at the copy.
eco1-sources:
	@tools/stage.sh $(ECO1_DIR)/stamps/sources $(ECO1_SRC)/design.json \
	  design.json $(ECO1_PATCH) scripts/eco_design.py $(ECO1_COPIED) -- "\
	  rm -rf $(ECO1_SRC).new && mkdir -p $(ECO1_SRC).new && \
	  cp --parents $(ECO1_COPIED) $(ECO1_SRC).new/ && \
	  { patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC).new < $(ECO1_PATCH) \
	    || { echo 'eco1-sources: $(ECO1_PATCH) does not apply, rejects in $(ECO1_SRC).new'; exit 1; }; } && \
	  { diff -r tests/cases $(ECO1_SRC).new/tests/cases > /dev/null \
	    || { echo 'eco1-sources: $(ECO1_PATCH) changes tests/cases, which the bench reads from the checkout'; exit 1; }; } && \
	  rm -rf $(ECO1_SRC) && mv $(ECO1_SRC).new $(ECO1_SRC) && \
	  python3 scripts/eco_design.py design.json $(ECO1_SRC) && \
	  echo 'eco1-sources: $(ECO1_PATCH) applied in $(ECO1_SRC)'"

# The 1.1 bench on the 1.0 and the 1.1 sources. On 1.0 the framing run must
# first fail on the report cut inside its dropped 21st matrix (STATUS reads
# FRAMING with OVERFLOW), and the random run on the ID read (version 1).
ECO1_CHECK_DIR := $(ECO1_DIR)/check
ECO1_FRAMING := +test=framing +seed=9
ECO1_ID_READ := +test=random +seed=1
ECO1_FRAMING_FAIL := register 08 reads 0000000c, expected 00000008
ECO1_ID_FAIL := ID reads 00000102

# $(call eco1_bench,LOG,SOURCES,PLUSARGS)
eco1_bench = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-bench \
	SIM_BENCH=$(ECO1_SRC)/tb/qujing_tb.sv SIM_SOURCES="$(2)" SIM_CELLS="$(CELL_MODELS)" \
	BENCH_ARGS="$(3)" BENCH_LOG=$(ECO1_CHECK_DIR)/$(1).log

# $(call first_failure,LOG,LINE)
first_failure = grep -m1 '^BENCH FAIL at' $(ECO1_CHECK_DIR)/$(1).log | grep -q '$(2)' \
	|| { echo "check-eco1-bench: the first failure in $(ECO1_CHECK_DIR)/$(1).log is not '$(2)'"; exit 1; }

check-eco1-bench: eco1-sources $(CELL_MODELS)
	$(EXPECT) pass $(call eco1_bench,rtl_1.1_framing,$(ECO1_RTL),$(ECO1_FRAMING))
	$(EXPECT) pass $(call eco1_bench,rtl_1.1_random,$(ECO1_RTL),$(ECO1_ID_READ))
	$(EXPECT) fail $(call eco1_bench,rtl_1.0_framing,$(RTL),$(ECO1_FRAMING))
	$(call first_failure,rtl_1.0_framing,$(ECO1_FRAMING_FAIL))
	$(EXPECT) fail $(call eco1_bench,rtl_1.0_random,$(RTL),$(ECO1_ID_READ))
	$(call first_failure,rtl_1.0_random,$(ECO1_ID_FAIL))

# the same on the synthesized netlists of 1.0 (synth) and 1.1 (synth-eco1),
# about 40 s a netlist on one core
ECO1_NETLIST := $(SYNTH_ECO1_DIR)/qujing.v
check-eco1-bench-netlist: eco1-sources $(CELL_MODELS)
	@for netlist in $(SYNTH_DIR)/qujing.v $(ECO1_NETLIST); do \
	  test -s $$netlist || { echo "check-eco1-bench-netlist: cannot run: no $$netlist"; exit 2; }; done
	$(EXPECT) pass $(call eco1_bench,netlist_1.1_framing,$(ECO1_NETLIST),$(ECO1_FRAMING))
	$(EXPECT) pass $(call eco1_bench,netlist_1.1_random,$(ECO1_NETLIST),$(ECO1_ID_READ))
	$(EXPECT) fail $(call eco1_bench,netlist_1.0_framing,$(SYNTH_DIR)/qujing.v,$(ECO1_FRAMING))
	$(call first_failure,netlist_1.0_framing,$(ECO1_FRAMING_FAIL))
	$(EXPECT) fail $(call eco1_bench,netlist_1.0_random,$(SYNTH_DIR)/qujing.v,$(ECO1_ID_READ))
	$(call first_failure,netlist_1.0_random,$(ECO1_ID_FAIL))
