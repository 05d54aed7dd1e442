# scan shift, reset and workload runs in poppy

SIM_THREADS ?= 2
SIM_MACROS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv
SCAN_WIDTH ?= 22

.PHONY: sim-scan-shift sim-reset-x sim-workload-vcd

sim-scan-shift:
	poppy sim tests/scan_shift_tb.sv $(SIM_SOURCES) $(SIM_CELLS) $(SIM_MACROS) --top scan_shift_tb \
	  -nospecify --threads $(SIM_THREADS) -G CHAINS=$$(grep -c . $(CHAIN_FILE)) +chains=$(CHAIN_FILE)

sim-reset-x:
	poppy sim tests/reset_x_tb.sv $(SIM_SOURCES) $(SIM_CELLS) $(SIM_MACROS) --top reset_x_tb \
	  -nospecify --threads $(SIM_THREADS) -G SCAN_WIDTH=$(SCAN_WIDTH)

sim-workload-vcd:
	poppy sim tb/qujing_tb.sv $(SIM_SOURCES) $(SIM_CELLS) $(SIM_MACROS) --top qujing_tb \
	  -nospecify --threads $(SIM_THREADS) -vcd $(WORKLOAD_VCD) +test=workload +period_ns=1.01725 > $(WORKLOAD_LOG)
