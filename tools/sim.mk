# Simulator command lines for the scan shift and four-state runs (included by the Makefile)

SIM_EXE ?= poppy
SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 1800

# The kit's cell models run without their specify blocks, so every cell is
# a zero-delay function and a netlist starts from unknown state.
SIM_OPTIONS = --timescale 1ns/1ps -nospecify --seed $(SIM_SEED) \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

SCAN_NETLIST ?= $(PNR)/9_4_eco_func.v
SCAN_CHAINS ?= $(PNR)/reports/scan_chains.rpt
SCAN_OUT ?= $(BUILD)/scan

.PHONY: scan-sim four-state

# Chain shift through all 32 chains of the routed netlist
scan-sim: $(PNR)/9_4_eco_func.odb
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(SCAN_OUT) --timeout $(SIM_TIMEOUT) \
	  --simulator '$(SIM_EXE) sim --top scan_shift_tb $(SIM_OPTIONS) -f'

# Resets from unknown state, of the RTL or of the netlist that
# FOUR_STATE_NETLIST names
FOUR_STATE_NETLIST ?=
FOUR_STATE_OUT ?= $(BUILD)/four_state$(if $(FOUR_STATE_NETLIST),_netlist)

four-state:
	python3 scripts/four_state_check.py --out $(FOUR_STATE_OUT) \
	  $(if $(FOUR_STATE_NETLIST),--netlist $(FOUR_STATE_NETLIST)) --timeout $(SIM_TIMEOUT) \
	  --simulator '$(SIM_EXE) sim --top four_state_tb $(SIM_OPTIONS) -f'

# Decode core unit testbench; the file list and the plusargs are appended
UNIT_ENGINES ?= $(ENGINES)
UNIT_SIMULATOR = $(SIM_EXE) sim --top fec_decode_core_tb -G ENGINES=$(UNIT_ENGINES) $(SIM_OPTIONS) -f

# Periphery and data path unit testbenches; the file list and any plusargs are appended
UNIT_PERIPHERY_SIMULATOR = $(SIM_EXE) sim --top fec_periphery_tb $(SIM_OPTIONS) -f
UNIT_DATA_PATH_SIMULATOR = $(SIM_EXE) sim --top fec_data_path_tb $(SIM_OPTIONS) -f
