# scan shift, reset and workload runs in poppy

SIM_THREADS ?= 2
SIM_MACROS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv
SCAN_WIDTH ?= 22
SIM_BENCH ?= tb/qujing_tb.sv

.PHONY: sim-scan-shift sim-reset-x sim-reset-race sim-workload-windows sim-bench sim-vectors sim-gating sim-gating-compiled

sim-scan-shift:
	poppy sim tests/scan_shift_tb.sv $(SIM_SOURCES) $(SIM_CELLS) $(SIM_MACROS) --top scan_shift_tb \
	  -nospecify --threads $(SIM_THREADS) -G CHAINS=$$(grep -c . $(CHAIN_FILE)) +chains=$(CHAIN_FILE)

sim-reset-x:
	poppy sim tests/reset_x_tb.sv $(SIM_SOURCES) $(SIM_CELLS) $(SIM_MACROS) --top reset_x_tb \
	  -nospecify --threads $(SIM_THREADS) -G SCAN_WIDTH=$(SCAN_WIDTH) -G CORE_PERIOD=$(CORE_PERIOD_NS)

# The register reset at each copy edge, with a late acknowledge injected
# (tb/qujing_reset_race_tb.sv). Like sim-bench, the verdict is the bench's
# last line.
RACE_BENCH := tb/qujing_reset_race_tb.sv

sim-reset-race:
	@mkdir -p $(dir $(RACE_LOG))
	@$(PIN) poppy sim $(RACE_BENCH) $(SIM_SOURCES) $(SIM_CELLS) $(SIM_MACROS) --top qujing_reset_race_tb --timescale 1ns/1ps \
	  -nospecify --threads $(SIM_THREADS) $(RACE_ARGS) > $(RACE_LOG) 2>&1; \
	status=$$?; verdict=$$(tail -1 $(RACE_LOG)); \
	grep -h '^BENCH FAIL at\|^reset ' $(RACE_LOG); \
	case "$$status $$verdict" in \
	  "0 BENCH PASS") echo "PASS sim-reset-race $(RACE_ARGS)";; \
	  *"BENCH FAIL") echo "FAIL sim-reset-race $(RACE_ARGS), log in $(RACE_LOG)"; exit 1;; \
	  *) tail -5 $(RACE_LOG); echo "sim-reset-race cannot run: exit $$status, log in $(RACE_LOG)"; exit 2;; \
	esac

# One run of the design's bench (BENCH_ARGS) on RTL or a netlist. poppy
# exits 0 on a BENCH FAIL, so the verdict is the bench's own last line, and a
# run without one could not run. The bench sets no timescale of its own.
# SIM_LANES builds the RTL at another LANES setting, through
# tb/qujing_lanes_tb.sv, which holds the bench and sets the design's LANES.
SIM_LANES ?=
LANES_BENCH := tb/qujing_lanes_tb.sv
BENCH_TOP = $(if $(SIM_LANES),$(LANES_BENCH) --top qujing_lanes_tb -G LANES=$(SIM_LANES),--top qujing_tb)

sim-bench:
	@mkdir -p $(dir $(BENCH_LOG))
	@$(PIN) poppy sim $(SIM_BENCH) $(SIM_SOURCES) $(SIM_CELLS) $(SIM_MACROS) $(BENCH_TOP) --timescale 1ns/1ps \
	  -nospecify --threads $(SIM_THREADS) $(BENCH_ARGS) > $(BENCH_LOG) 2>&1; \
	status=$$?; verdict=$$(tail -1 $(BENCH_LOG)); \
	grep '^BENCH FAIL at' $(BENCH_LOG); \
	case "$$status $$verdict" in \
	  "0 BENCH PASS") echo "BENCH PASS: $(BENCH_ARGS)";; \
	  *"BENCH FAIL") echo "BENCH FAIL: $(BENCH_ARGS), log in $(BENCH_LOG)"; exit 1;; \
	  *) tail -5 $(BENCH_LOG); echo "sim-bench cannot run: exit $$status, log in $(BENCH_LOG)"; exit 2;; \
	esac

# One vector set of tests/cases through tb/qujing_vectors_tb.sv (VECTORS_ARGS
# with +set=NAME), at LANES SIM_LANES or the design's 2. The verdict is the
# bench's last line, as in sim-bench.
VECTORS_BENCH := tb/qujing_vectors_tb.sv

sim-vectors:
	@mkdir -p $(dir $(VECTORS_LOG))
	@$(PIN) poppy sim $(VECTORS_BENCH) $(SIM_SOURCES) $(SIM_CELLS) $(SIM_MACROS) --top qujing_vectors_tb --timescale 1ns/1ps \
	  -nospecify --threads $(SIM_THREADS) -G LANES=$(or $(SIM_LANES),2) $(VECTORS_ARGS) > $(VECTORS_LOG) 2>&1; \
	status=$$?; verdict=$$(tail -1 $(VECTORS_LOG)); \
	grep '^BENCH FAIL at' $(VECTORS_LOG); \
	case "$$status $$verdict" in \
	  "0 BENCH PASS") echo "BENCH PASS: vectors $(VECTORS_ARGS) LANES=$(or $(SIM_LANES),2)";; \
	  *"BENCH FAIL") echo "BENCH FAIL: vectors $(VECTORS_ARGS) LANES=$(or $(SIM_LANES),2), log in $(VECTORS_LOG)"; exit 1;; \
	  *) tail -5 $(VECTORS_LOG); echo "sim-vectors cannot run: exit $$status, log in $(VECTORS_LOG)"; exit 2;; \
	esac

# the netlist runs compiled: the event-driven run had not reached the first
# window after ten minutes. Cell names from synthesis begin with an
# underscore, and are traced only on request.
sim-workload-windows:
	rm -rf $(WINDOW_DIR) && mkdir -p $(WINDOW_DIR)
	poppy verilate --binary --timing --trace --trace-underscore -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --timescale 1ns/1ps --top-module power_windows_tb -Mdir $(WINDOW_DIR)/obj \
	  tests/power_windows_tb.sv $(SIM_BENCH) $(SIM_SOURCES) $(SIM_CELLS) $(SIM_MACROS) > $(WINDOW_DIR)/build.log 2>&1 \
	  || { tail -20 $(WINDOW_DIR)/build.log; exit 1; }
	for window in busy:$(BUSY_WINDOW_NS) idle:$(IDLE_WINDOW_NS); do \
	  $(WINDOW_DIR)/obj/Vpower_windows_tb +verilator+rand+reset+2 +test=workload +period_ns=$(CORE_PERIOD_NS) \
	    +window_from_ns=$${window#*:} +dump=$(WINDOW_DIR)/$${window%%:*}.vcd > $(WINDOW_DIR)/$${window%%:*}.log 2>&1 & \
	done; wait

# The workload under the macro edge probes, into GATING_LOG. The RTL runs
# event-driven in four states. A netlist runs compiled in two states from a
# random start (sim-gating-compiled), for the reason above.
GATING_BENCH := tb/qujing_gating_tb.sv

sim-gating:
	@mkdir -p $(dir $(GATING_LOG))
	$(PIN) poppy sim $(GATING_BENCH) $(SIM_BENCH) $(SIM_SOURCES) $(SIM_CELLS) $(SIM_MACROS) --top qujing_gating_tb \
	  --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) +test=workload +period_ns=$(CORE_PERIOD_NS) > $(GATING_LOG) 2>&1 \
	  || { tail -5 $(GATING_LOG); echo "sim-gating cannot run, log in $(GATING_LOG)"; exit 2; }

sim-gating-compiled:
	rm -rf $(dir $(GATING_LOG))obj && mkdir -p $(dir $(GATING_LOG))
	$(PIN) poppy verilate --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --timescale 1ns/1ps --top-module qujing_gating_tb -Mdir $(dir $(GATING_LOG))obj \
	  $(GATING_BENCH) $(SIM_BENCH) $(SIM_SOURCES) $(SIM_CELLS) $(SIM_MACROS) > $(dir $(GATING_LOG))build.log 2>&1 \
	  || { tail -20 $(dir $(GATING_LOG))build.log; echo "sim-gating-compiled cannot build"; exit 2; }
	$(PIN) $(dir $(GATING_LOG))obj/Vqujing_gating_tb +verilator+rand+reset+2 +test=workload +period_ns=$(CORE_PERIOD_NS) \
	  > $(GATING_LOG) 2>&1 || { tail -5 $(GATING_LOG); echo "sim-gating-compiled cannot run, log in $(GATING_LOG)"; exit 2; }
