# Megaclite-FEC implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build
PNR ?= $(BUILD)/pnr
NETLIST ?= $(BUILD)/synth/megaclite_fec.v
SDC_FILE ?= constraints/func.sdc

# Tool commands and the synthesis rule
include tools/tools.mk

export THREADS PLATFORM_DIR NETLIST SDC_FILE
export RESULTS_DIR := $(PNR)
export REPORTS_DIR := $(PNR)/reports
LOGS := $(PNR)/logs
FINAL := $(PNR)/9_4_eco_func
GDS := $(PNR)/megaclite_fec.gds

FLOW_COMMON := flow/setup.tcl $(SDC_FILE)

# Layout stages
# Each stage reads the database of the one before and writes its own, so a
# change to one script reruns only that stage and those after it.
.PHONY: floorplan place cts route eco timing gds picture picture-routed check

floorplan: $(PNR)/1_floorplan.odb
place: $(PNR)/5_place.odb
cts: $(PNR)/7_3_bist.odb
route: $(PNR)/8_route.odb
eco: $(FINAL).odb
gds: $(GDS)

$(PNR)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(NETLIST)
	@mkdir -p $(LOGS)
	$(PNR_EXE) -exit $< 2>&1 | tee $(LOGS)/1_floorplan.log

$(PNR)/2_scan.odb: flow/scan_insert.tcl $(FLOW_COMMON) $(PNR)/1_floorplan.odb
	$(PNR_EXE) -exit $< 2>&1 | tee $(LOGS)/2_scan.log

$(PNR)/3_pdn.odb: flow/pdn.tcl $(FLOW_COMMON) $(PNR)/2_scan.odb
	$(PNR_EXE) -exit $< 2>&1 | tee $(LOGS)/3_pdn.log

$(PNR)/4_stitch.odb: flow/scan_stitch.tcl $(FLOW_COMMON) $(PNR)/3_pdn.odb
	$(PNR_EXE) -exit $< 2>&1 | tee $(LOGS)/4_stitch.log

$(PNR)/5_place.odb: flow/place.tcl $(FLOW_COMMON) $(PNR)/4_stitch.odb
	$(PNR_EXE) -exit $< 2>&1 | tee $(LOGS)/5_place.log

# Clock trees with functional repair, then a repair in each test mode
$(PNR)/6_cts.odb: flow/cts.tcl flow/stage.tcl $(FLOW_COMMON) $(PNR)/5_place.odb
	$(PNR_EXE) -exit $< 2>&1 | tee $(LOGS)/6_cts.log

$(PNR)/7_1_shift.odb: flow/mode_repair.tcl flow/stage.tcl $(FLOW_COMMON) constraints/shift.sdc $(PNR)/6_cts.odb
	MODE_INPUT=$(PNR)/6_cts.odb MODE_STAGE=7_1_shift SDC_FILE=constraints/shift.sdc \
	  $(PNR_EXE) -exit $< 2>&1 | tee $(LOGS)/7_1_shift.log

$(PNR)/7_2_capture.odb: flow/mode_repair.tcl flow/stage.tcl $(FLOW_COMMON) constraints/capture.sdc $(PNR)/7_1_shift.odb
	MODE_INPUT=$(PNR)/7_1_shift.odb MODE_STAGE=7_2_capture SDC_FILE=constraints/capture.sdc \
	  $(PNR_EXE) -exit $< 2>&1 | tee $(LOGS)/7_2_capture.log

$(PNR)/7_3_bist.odb: flow/mode_repair.tcl flow/stage.tcl $(FLOW_COMMON) constraints/bist.sdc $(PNR)/7_2_capture.odb
	MODE_INPUT=$(PNR)/7_2_capture.odb MODE_STAGE=7_3_bist SDC_FILE=constraints/bist.sdc \
	  $(PNR_EXE) -exit $< 2>&1 | tee $(LOGS)/7_3_bist.log

# Routing, fill and the routed netlist
$(PNR)/8_route.odb: flow/route.tcl flow/stage.tcl $(FLOW_COMMON) $(PNR)/7_3_bist.odb
	$(PNR_EXE) -exit $< 2>&1 | tee $(LOGS)/8_route.log

# Last repairs on the routed block, one pass for each test mode and the
# functional mode last, whose database is the final one
$(PNR)/9_1_eco_shift.odb: flow/eco.tcl flow/stage.tcl $(FLOW_COMMON) constraints/shift.sdc $(PNR)/8_route.odb
	ECO_INPUT=$(PNR)/8_route.odb ECO_STAGE=9_1_eco_shift SDC_FILE=constraints/shift.sdc \
	  $(PNR_EXE) -exit $< 2>&1 | tee $(LOGS)/9_1_eco_shift.log

$(PNR)/9_2_eco_capture.odb: flow/eco.tcl flow/stage.tcl $(FLOW_COMMON) constraints/capture.sdc $(PNR)/9_1_eco_shift.odb
	ECO_INPUT=$(PNR)/9_1_eco_shift.odb ECO_STAGE=9_2_eco_capture SDC_FILE=constraints/capture.sdc \
	  $(PNR_EXE) -exit $< 2>&1 | tee $(LOGS)/9_2_eco_capture.log

$(PNR)/9_3_eco_bist.odb: flow/eco.tcl flow/stage.tcl $(FLOW_COMMON) constraints/bist.sdc $(PNR)/9_2_eco_capture.odb
	ECO_INPUT=$(PNR)/9_2_eco_capture.odb ECO_STAGE=9_3_eco_bist SDC_FILE=constraints/bist.sdc \
	  $(PNR_EXE) -exit $< 2>&1 | tee $(LOGS)/9_3_eco_bist.log

$(FINAL).odb: flow/eco.tcl flow/stage.tcl $(FLOW_COMMON) $(PNR)/9_3_eco_bist.odb
	ECO_INPUT=$(PNR)/9_3_eco_bist.odb ECO_STAGE=$(notdir $(FINAL)) \
	  $(PNR_EXE) -exit $< 2>&1 | tee $(LOGS)/$(notdir $(FINAL)).log

# Timing of the final database in every mode, with extracted wires
MODES := func shift capture bist

timing: $(FINAL).odb flow/final_timing.tcl
	for mode in $(MODES); do \
	  SDC_FILE=constraints/$$mode.sdc TIMING_MODE=$$mode TIMING_INPUT=$(FINAL).odb \
	    $(PNR_EXE) -exit flow/final_timing.tcl 2>&1 | tee $(LOGS)/timing_$$mode.log || exit 1; \
	done

# GDS, merged with the cells' layouts
# The SRAM macros have no layout in the kit and stay empty cells.
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(GDS): flow/stream.py $(FINAL).odb
	klayout -zz -r $< \
	  -rd def_file=$(FINAL).def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(LEF_FILES)" \
	  -rd gds_files="$(CELL_GDS)" \
	  -rd empty_cells='fakeram_* fakeregfile_*' \
	  -rd out_file=$@ 2>&1 | tee $(LOGS)/gds.log

# Layout picture of the routed block
picture-routed: $(PNR)/megaclite_fec_routed.png

$(PNR)/megaclite_fec_routed.png: flow/picture.tcl $(FINAL).odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL).def IMAGE_FILE=$@ \
	  openroad -no_init -exit $< 2>&1 | tee $(LOGS)/picture_routed.log

# Layout picture, drawn from the placed DEF
picture: $(PNR)/megaclite_fec_place.png

$(PNR)/megaclite_fec_place.png: flow/picture.tcl $(PNR)/5_place.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PNR)/5_place.def IMAGE_FILE=$@ \
	  openroad -no_init -exit $< 2>&1 | tee $(LOGS)/picture.log

# Floorplan and scan targets on the placed design
check: $(PNR)/5_place.odb
	python3 scripts/check_floorplan.py --flow flow \
	  --stitched $(PNR)/4_stitch.def --placed $(PNR)/5_place.def --reports $(REPORTS_DIR)
