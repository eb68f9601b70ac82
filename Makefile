# Megaclite-FEC implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Speed grades
# The 830.08 MHz grade builds in build/. GRADE=1ghz lays out the 1 GHz grade
# in build/1ghz from the same synthesized netlist and scripts, with its own
# functional constraints, sign-off configuration and bounds of the checks
# below. The test modes' constraints are shared. Synthesis at 1.000 ns gave
# 1,400 more cells and a placement that failed the per-bump group check, so
# the grade takes the 830.08 MHz netlist, which its make has no rule to
# rebuild, and closes at 1 GHz in layout.
GRADE ?=
ifeq ($(GRADE),1ghz)
BUILD := build/1ghz
# The router's results depend on its thread count, and the grade's layout was
# signed off at 6 threads
THREADS := 6
FUNC_SDC := constraints/func_1ghz.sdc
SIGNOFF_CONFIG := signoff/megaclite_fec_1ghz.toml
SIGNOFF_NAME := megaclite_fec_1ghz
IMPLEMENTATION_OPTIONS := --slvt-max 10
EVENT_PATHS_MIN_PS := 75
else ifeq ($(GRADE),)
BUILD := build
FUNC_SDC := constraints/func.sdc
SIGNOFF_CONFIG := signoff/megaclite_fec.toml
SIGNOFF_NAME := megaclite_fec
IMPLEMENTATION_OPTIONS :=
EVENT_PATHS_MIN_PS := 0
else
$(error GRADE=$(GRADE) is not a grade; leave it empty or give 1ghz)
endif
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),constraints/$(1).sdc)

PNR ?= $(BUILD)/pnr
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_SDC ?= $(FUNC_SDC)
NETLIST ?= build/synth/megaclite_fec.v

# SDC_FILE is exported to the layout tool, so a sub-make of the other grade
# would find the caller's value in its environment; it is set here, not
# defaulted.
SDC_FILE := $(FUNC_SDC)

# Content stamps
# A stage depends on a stamp of its scripts and constraints, which is rewritten
# only when their content changes, so a fresh checkout or a touched file does
# not redo a stage whose inputs are the same. Databases pass from stage to
# stage by date, since a stage writes its database only when it runs.
content = $(shell mkdir -p $(BUILD)/stamps; f=$(BUILD)/stamps/$(1).sha; \
	sha256sum $(2) 2>&1 | cmp -s - $$f || sha256sum $(2) > $$f 2>&1; echo $$f)

# Tool commands and the synthesis rule
include tools/tools.mk
include tools/sim.mk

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
.PHONY: floorplan place cts route eco timing gds picture check

floorplan: $(PNR)/1_floorplan.odb
place: $(PNR)/5_place.odb
cts: $(PNR)/7_3_bist.odb
route: $(PNR)/8_route.odb
eco: $(FINAL).odb
gds: $(GDS)

# The four shift groups are balanced on the synthesized netlist before any
# layout, since the arrays behind leaf gates cannot be trimmed later.
$(PNR)/1_floorplan.odb: $(call content,1_floorplan,flow/floorplan.tcl scripts/check_synth_groups.py $(FLOW_COMMON)) $(NETLIST)
	@mkdir -p $(LOGS)
	python3 scripts/check_synth_groups.py $(NETLIST) 2>&1 | tee $(LOGS)/synth_groups.log
	$(PNR_EXE) -exit flow/floorplan.tcl 2>&1 | tee $(LOGS)/1_floorplan.log

$(PNR)/2_scan.odb: $(call content,2_scan,flow/scan_insert.tcl $(FLOW_COMMON)) $(PNR)/1_floorplan.odb
	$(PNR_EXE) -exit flow/scan_insert.tcl 2>&1 | tee $(LOGS)/2_scan.log

$(PNR)/3_pdn.odb: $(call content,3_pdn,flow/pdn.tcl $(FLOW_COMMON)) $(PNR)/2_scan.odb
	$(PNR_EXE) -exit flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(PNR)/4_stitch.odb: $(call content,4_stitch,flow/scan_stitch.tcl $(FLOW_COMMON)) $(PNR)/3_pdn.odb
	$(PNR_EXE) -exit flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/4_stitch.log

$(PNR)/5_place.odb: $(call content,5_place,flow/place.tcl flow/spare_cells.tcl flow/stage.tcl flow/spare_report.tcl $(FLOW_COMMON)) $(PNR)/4_stitch.odb
	$(PNR_EXE) -exit flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log

# Clock trees with functional repair, then a repair in each test mode
$(PNR)/6_cts.odb: $(call content,6_cts,flow/cts.tcl flow/stage.tcl flow/spare_report.tcl $(FLOW_COMMON)) $(PNR)/5_place.odb
	$(PNR_EXE) -exit flow/cts.tcl 2>&1 | tee $(LOGS)/6_cts.log

# Lockup latches only on chain crossings that fail shift hold on the tree
$(PNR)/6_lockup.odb: $(call content,6_lockup,flow/scan_lockup.tcl flow/stage.tcl flow/spare_report.tcl $(FLOW_COMMON) constraints/shift.sdc) $(PNR)/6_cts.odb
	SDC_FILE=constraints/shift.sdc $(PNR_EXE) -exit flow/scan_lockup.tcl 2>&1 | tee $(LOGS)/6_lockup.log

$(PNR)/7_1_shift.odb: $(call content,7_1_shift,flow/mode_repair.tcl flow/stage.tcl flow/spare_report.tcl $(FLOW_COMMON) constraints/shift.sdc) $(PNR)/6_lockup.odb
	MODE_INPUT=$(PNR)/6_lockup.odb MODE_STAGE=7_1_shift SDC_FILE=constraints/shift.sdc \
	  $(PNR_EXE) -exit flow/mode_repair.tcl 2>&1 | tee $(LOGS)/7_1_shift.log

$(PNR)/7_2_capture.odb: $(call content,7_2_capture,flow/mode_repair.tcl flow/stage.tcl flow/spare_report.tcl $(FLOW_COMMON) constraints/capture.sdc) $(PNR)/7_1_shift.odb
	MODE_INPUT=$(PNR)/7_1_shift.odb MODE_STAGE=7_2_capture SDC_FILE=constraints/capture.sdc \
	  $(PNR_EXE) -exit flow/mode_repair.tcl 2>&1 | tee $(LOGS)/7_2_capture.log

$(PNR)/7_3_bist.odb: $(call content,7_3_bist,flow/mode_repair.tcl flow/stage.tcl flow/spare_report.tcl $(FLOW_COMMON) constraints/bist.sdc) $(PNR)/7_2_capture.odb
	MODE_INPUT=$(PNR)/7_2_capture.odb MODE_STAGE=7_3_bist SDC_FILE=constraints/bist.sdc \
	  $(PNR_EXE) -exit flow/mode_repair.tcl 2>&1 | tee $(LOGS)/7_3_bist.log

# Routing, fill and the routed netlist
$(PNR)/8_route.odb: $(call content,8_route,flow/route.tcl flow/stage.tcl flow/spare_report.tcl $(FLOW_COMMON)) $(PNR)/7_3_bist.odb
	$(PNR_EXE) -exit flow/route.tcl 2>&1 | tee $(LOGS)/8_route.log

# Last repairs on the routed block, one pass for each test mode and the
# functional mode last, whose database is the final one
$(PNR)/9_1_eco_shift.odb: $(call content,9_1_eco_shift,flow/eco.tcl flow/stage.tcl flow/spare_report.tcl $(FLOW_COMMON) constraints/shift.sdc) $(PNR)/8_route.odb
	ECO_INPUT=$(PNR)/8_route.odb ECO_STAGE=9_1_eco_shift SDC_FILE=constraints/shift.sdc \
	  $(PNR_EXE) -exit flow/eco.tcl 2>&1 | tee $(LOGS)/9_1_eco_shift.log

$(PNR)/9_2_eco_capture.odb: $(call content,9_2_eco_capture,flow/eco.tcl flow/stage.tcl flow/spare_report.tcl $(FLOW_COMMON) constraints/capture.sdc) $(PNR)/9_1_eco_shift.odb
	ECO_INPUT=$(PNR)/9_1_eco_shift.odb ECO_STAGE=9_2_eco_capture SDC_FILE=constraints/capture.sdc \
	  $(PNR_EXE) -exit flow/eco.tcl 2>&1 | tee $(LOGS)/9_2_eco_capture.log

$(PNR)/9_3_eco_bist.odb: $(call content,9_3_eco_bist,flow/eco.tcl flow/stage.tcl flow/spare_report.tcl $(FLOW_COMMON) constraints/bist.sdc) $(PNR)/9_2_eco_capture.odb
	ECO_INPUT=$(PNR)/9_2_eco_capture.odb ECO_STAGE=9_3_eco_bist SDC_FILE=constraints/bist.sdc \
	  $(PNR_EXE) -exit flow/eco.tcl 2>&1 | tee $(LOGS)/9_3_eco_bist.log

$(FINAL).odb: $(call content,final,flow/eco.tcl flow/stage.tcl flow/spare_report.tcl $(FLOW_COMMON)) $(PNR)/9_3_eco_bist.odb
	ECO_INPUT=$(PNR)/9_3_eco_bist.odb ECO_STAGE=$(notdir $(FINAL)) \
	  $(PNR_EXE) -exit flow/eco.tcl 2>&1 | tee $(LOGS)/$(notdir $(FINAL)).log

# Timing of the final database in every mode, with extracted wires
MODES := func shift capture bist

timing: $(PNR)/timing.done

$(PNR)/timing.done: $(call content,timing,flow/final_timing.tcl flow/stage.tcl flow/spare_report.tcl $(foreach mode,$(MODES),$(call mode_sdc,$(mode)))) $(FINAL).odb
	for mode in $(MODES); do \
	  sdc=$(FUNC_SDC); [ $$mode = func ] || sdc=constraints/$$mode.sdc; \
	  SDC_FILE=$$sdc TIMING_MODE=$$mode TIMING_INPUT=$(FINAL).odb \
	    $(PNR_EXE) -exit flow/final_timing.tcl 2>&1 | tee $(LOGS)/timing_$$mode.log || exit 1; \
	done
	touch $@

# GDS, merged with the cells' layouts
# The SRAM macros have no layout in the kit and stay empty cells.
LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(GDS): $(call content,gds,flow/stream.py) $(FINAL).odb
	klayout -zz -r flow/stream.py \
	  -rd def_file=$(FINAL).def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(LEF_FILES)" \
	  -rd gds_files="$(CELL_GDS)" \
	  -rd empty_cells='fakeram_* fakeregfile_*' \
	  -rd out_file=$@ 2>&1 | tee $(LOGS)/gds.log

# Layout pictures
# Cells by unit and scan flops by shift group are drawn from the final DEF,
# with the wires of the routed block beside them.
.PHONY: pictures
PICTURE_STEM := doc/layout$(if $(GRADE),_$(GRADE))
PICTURES := $(PICTURE_STEM).png $(PICTURE_STEM)_groups.png $(PICTURE_STEM)_routed.png
PICTURE_WIDTH := 720

pictures: $(PICTURES)

$(PICTURE_STEM).png: $(call content,layout_units,scripts/draw_layout.py scripts/check_floorplan.py) $(FINAL).odb
	python3 scripts/draw_layout.py $(FINAL).def $@ --colour-by unit --width $(PICTURE_WIDTH) \
	  2>&1 | tee $(LOGS)/picture_units.log

$(PICTURE_STEM)_groups.png: $(call content,layout_groups,scripts/draw_layout.py scripts/check_floorplan.py) $(FINAL).odb
	python3 scripts/draw_layout.py $(FINAL).def $@ --colour-by group --width $(PICTURE_WIDTH) \
	  2>&1 | tee $(LOGS)/picture_groups.log

$(PICTURE_STEM)_routed.png: $(call content,layout_routed,flow/picture.tcl) $(FINAL).odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL).def IMAGE_FILE=$@ IMAGE_WIDTH=1200 \
	  openroad -no_init -exit flow/picture.tcl 2>&1 | tee $(LOGS)/picture_routed.log

# The placed design by unit, while working on the floorplan
picture: $(PNR)/megaclite_fec_place.png

$(PNR)/megaclite_fec_place.png: $(call content,megaclite_fec_place,scripts/draw_layout.py scripts/check_floorplan.py) $(PNR)/5_place.odb
	python3 scripts/draw_layout.py $(PNR)/5_place.def $@ --colour-by unit 2>&1 | tee $(LOGS)/picture.log

# IR maps of both power variants, from the voltage reports of their sign-off runs.
# The final DEF must be the one that sign-off analysed, and the script stops if
# the report names instances that it does not have. The rules are static, so a
# missing report stops make instead of leaving an older map in place.
.PHONY: ir-maps
SIGNOFF_RUNS ?= build/signoff
IR_STEM := doc/ir/$(if $(GRADE),$(GRADE)_)
IR_MAPS := $(foreach variant,func shift,$(IR_STEM)$(variant)_vdd.png $(IR_STEM)$(variant)_vss.png)
IR_MAP = python3 scripts/ir_map.py --limits signoff/$(SIGNOFF_NAME).limits.toml --sources $(SIGNOFF_CONFIG) \
	--def $(FINAL).def
IR_TITLE_func := decoding at 4e-3 (func)
IR_TITLE_shift := scan shift (shift)
IR_GRADE := $(if $(GRADE),1 GHz grade$(comma),)

ir-maps: $(IR_MAPS)

$(filter %_vdd.png,$(IR_MAPS)): $(IR_STEM)%_vdd.png: $(SIGNOFF_RUNS)/$(SIGNOFF_NAME)-%/ir/VDD.voltage.csv $(call content,ir_map,scripts/ir_map.py scripts/draw_layout.py scripts/check_floorplan.py)
	$(IR_MAP) $< $@ --title "VDD drop,$(if $(GRADE), $(IR_GRADE),) $(IR_TITLE_$*)"

$(filter %_vss.png,$(IR_MAPS)): $(IR_STEM)%_vss.png: $(SIGNOFF_RUNS)/$(SIGNOFF_NAME)-%/ir/VSS.voltage.csv $(call content,ir_map,scripts/ir_map.py scripts/draw_layout.py scripts/check_floorplan.py)
	$(IR_MAP) $< $@ --title "VSS drop,$(if $(GRADE), $(IR_GRADE),) $(IR_TITLE_$*)"

# Shift group flop counts on the synthesized netlist
.PHONY: check-synth-groups
check-synth-groups: $(NETLIST)
	python3 scripts/check_synth_groups.py $(NETLIST)

# Tie-cell pairs of the metal revision field and their way into the ID read
# data, on NETLIST. REV_FIELD_ROUTED=1 also checks the routed netlist of the
# final database, and REV_FIELD_EXPECT=0x01 is the value after the metal ECO.
.PHONY: check-rev-field
REV_FIELD_EXPECT ?= 0x00
REV_FIELD_ROUTED ?=

check-rev-field: $(NETLIST) $(if $(REV_FIELD_ROUTED),$(FINAL).odb)
	python3 scripts/check_rev_field.py --expect $(REV_FIELD_EXPECT) $(NETLIST)
	$(if $(REV_FIELD_ROUTED),python3 scripts/check_rev_field.py --expect $(REV_FIELD_EXPECT) $(FINAL).v)

# Floorplan and scan targets on the placed design
check: $(PNR)/5_place.odb
	python3 scripts/check_floorplan.py --flow flow \
	  --stitched $(PNR)/4_stitch.def --placed $(PNR)/5_place.def --reports $(REPORTS_DIR)

# Shift groups under each supply bump, on the placed layout and on the final one
.PHONY: check-bumps check-bumps-routed
check-bumps: $(PNR)/5_place.odb
	python3 scripts/check_bump_groups.py $(PNR)/5_place.def

check-bumps-routed: $(PNR)/5_place.odb $(FINAL).odb
	python3 scripts/check_bump_groups.py $(PNR)/5_place.def $(FINAL).def

# Hand-off views of the final database, in the folder that chip integration receives
HANDOFF ?= $(PNR)/handoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/megaclite_fec,.lef .v .pins)
HANDOFF_SPEF := $(HANDOFF)/megaclite_fec_ss.spef $(HANDOFF)/megaclite_fec_ff.spef
HANDOFF_SDC := $(foreach mode,$(MODES),$(HANDOFF)/megaclite_fec_$(mode).sdc)

.PHONY: handoff handoff-views check-handoff
handoff: handoff-views
handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF)/megaclite_fec.gds

# Abstract, netlist and pin order, from one session
$(HANDOFF_VIEWS) &: $(call content,handoff,flow/handoff.tcl flow/setup.tcl) $(FINAL).odb
	@mkdir -p $(HANDOFF) $(LOGS)
	HANDOFF_DIR=$(HANDOFF) $(PNR_EXE) -exit flow/handoff.tcl 2>&1 | tee $(LOGS)/handoff.log

# Parasitics of both corners, by sign-off's extraction of the final DEF
$(HANDOFF_SPEF) &: $(call content,handoff_spef,flow/handoff_spef.tcl) $(FINAL).odb
	@mkdir -p $(HANDOFF) $(LOGS)
	HANDOFF_DIR=$(HANDOFF) DEF_FILE=$(FINAL).def \
	  openroad -no_init -exit flow/handoff_spef.tcl 2>&1 | tee $(LOGS)/handoff_spef.log

# Constraints of each mode, written behind the built tree
$(HANDOFF)/megaclite_fec_%.sdc: $(call content,handoff_sdc,flow/handoff_sdc.tcl flow/setup.tcl \
		$(foreach mode,$(MODES),$(call mode_sdc,$(mode)))) $(FINAL).odb $(HANDOFF)/megaclite_fec_ss.spef
	HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$* SDC_FILE=$(call mode_sdc,$*) \
	  $(PNR_EXE) -exit flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/handoff_$*.log

$(HANDOFF)/megaclite_fec.gds: $(GDS)
	@mkdir -p $(HANDOFF)
	cp $< $@

# The abstract against the routed layout and the pin order
check-handoff: $(HANDOFF)/megaclite_fec.lef
	python3 scripts/check_abstract.py --lef $(HANDOFF)/megaclite_fec.lef --def $(FINAL).def \
	  --pin-order $(HANDOFF)/megaclite_fec.pins

# Liberty timing models, one session for each mode and corner
# Each mode has models of its own, since each times a different set of ports.
MODEL_MODES := func shift capture bist
MODEL_CORNERS := ss ff
MODEL_LIBS := $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(HANDOFF)/megaclite_fec_$(mode)_$(corner).lib))
MODEL_WORK := $(PNR)/timing_model

$(HANDOFF)/megaclite_fec_%.lib: $(call content,timing_model,flow/timing_model.tcl \
		$(foreach mode,$(MODEL_MODES),$(call mode_sdc,$(mode)))) $(FINAL).odb $(HANDOFF_SPEF)
	@mkdir -p $(HANDOFF) $(LOGS)
	MODEL_MODE=$(word 1,$(subst _, ,$*)) MODEL_CORNER=$(word 2,$(subst _, ,$*)) MODEL_INPUT=$(FINAL).odb \
	  MODEL_SDC=$(call mode_sdc,$(word 1,$(subst _, ,$*))) \
	  MODEL_SPEF=$(HANDOFF)/megaclite_fec_$(word 2,$(subst _, ,$*)).spef MODEL_FILE=$@ MODEL_WORK=$(MODEL_WORK) $(PNR_EXE) -exit flow/timing_model.tcl 2>&1 | tee $(LOGS)/timing_model_$*.log

handoff-views: $(MODEL_LIBS)

# The models against the routed block's own port timing
.PHONY: check-timing-model
check-timing-model: $(MODEL_LIBS)
	python3 scripts/check_timing_model.py --models $(HANDOFF) --odb $(FINAL).odb --spef $(HANDOFF) --work $(MODEL_WORK)/check \
	  --sdc func=$(FUNC_SDC) \
	  --modes $(MODEL_MODES) --corners $(MODEL_CORNERS) --pnr-exe $(PNR_EXE) --threads $(THREADS)

# Targets that the sign-off command does not measure, on the routed design
.PHONY: check-implementation
check-implementation: $(PNR)/timing.done
	python3 scripts/check_implementation.py --routed $(FINAL).def --stitched $(PNR)/4_stitch.def \
	  --clock-report $(LOGS)/timing_shift.log $(IMPLEMENTATION_OPTIONS)

# Setup of the paths from event_block into the counter and status banks,
# which a metal ECO lengthens without a way to resize their cells
.PHONY: event-paths
event-paths: $(PNR)/event_paths.txt
	python3 scripts/check_event_paths.py $< --min-ps $(EVENT_PATHS_MIN_PS)

$(PNR)/event_paths.txt: $(call content,event_paths,flow/event_paths.tcl $(FUNC_SDC)) $(FINAL).odb
	RESULTS_DIR=$(PNR)/event_paths REPORTS_DIR=$(PNR)/event_paths PATHS_INPUT=$(FINAL).odb PATHS_FILE=$@ \
	  $(PNR_EXE) -exit flow/event_paths.tcl 2>&1 | tee $(LOGS)/event_paths.log

# Setup endpoints under a slack threshold with their kind, start and logic
# depth, on the placed or the routed database as it stands. The database is
# not a prerequisite, so that a list never rebuilds the layout, and
# PATHS_SDC=constraints/func_1ghz.sdc times the 830.08 MHz grade's layout at
# the 1 GHz grade's clock.
.PHONY: path-list
PATHS_STAGE ?= routed
PATHS_DB ?= $(if $(filter placed,$(PATHS_STAGE)),$(PNR)/5_place.odb,$(FINAL).odb)
PATHS_SDC ?= $(FUNC_SDC)
PATHS_SLACK ?= 50
PATHS_OUT ?= $(PNR)/paths_$(PATHS_STAGE)
PATHS_TITLE ?= Setup endpoints under $(PATHS_SLACK) ps, $(PATHS_STAGE), $(notdir $(PATHS_SDC))

path-list:
	@test -f $(PATHS_DB) || { echo "FAIL path list: no database $(PATHS_DB)"; exit 1; }
	@mkdir -p $(PATHS_OUT)
	RESULTS_DIR=$(PATHS_OUT) REPORTS_DIR=$(PATHS_OUT) SDC_FILE=$(PATHS_SDC) PATHS_INPUT=$(PATHS_DB) \
	  PATHS_STAGE=$(PATHS_STAGE) PATHS_SLACK=$(PATHS_SLACK) PATHS_FILE=$(PATHS_OUT)/paths.tsv \
	  $(PNR_EXE) -exit flow/path_list.tcl > $(PATHS_OUT)/path_list.log 2>&1 || { tail -5 $(PATHS_OUT)/path_list.log; exit 1; }
	python3 scripts/path_list.py $(PATHS_OUT)/paths.tsv --kinds $(PATHS_OUT)/paths_kinds.tsv \
	  --title '$(PATHS_TITLE)' --output $(PATHS_OUT)/summary.rst

# Equivalence of a layout stage's netlist with the RTL, in functional mode
# EQUIV_STAGE names the database (4_stitch, 5_place, 8_route and so on), and
# its netlist is written without the cells that have no signal pin. The
# router may put a comment line ahead of the module header, from which the
# equivalence rule takes the scan outputs, so that line is dropped.
.PHONY: equiv-stage equiv-placed
EQUIV_STAGE ?= 5_place
STAGE_EQUIV := $(PNR)/equiv_$(EQUIV_STAGE)

equiv-placed:
	+$(MAKE) --no-print-directory equiv-stage EQUIV_STAGE=5_place

equiv-stage: $(STAGE_EQUIV)/netlist/$(EQUIV_STAGE).v
	+$(MAKE) --no-print-directory equiv $(EQUIV_LAYOUT) EQUIV_NETLIST=$< EQUIV_DIR=$(STAGE_EQUIV)

$(STAGE_EQUIV)/netlist/$(EQUIV_STAGE).v: $(call content,stage_netlist,flow/stage_netlist.tcl $(FLOW_COMMON)) \
		$(PNR)/$(EQUIV_STAGE).odb
	@mkdir -p $(@D) $(LOGS)
	NETLIST_INPUT=$(PNR)/$(EQUIV_STAGE).odb NETLIST_FILE=$(STAGE_EQUIV)/written.v \
	  $(PNR_EXE) -exit flow/stage_netlist.tcl 2>&1 | tee $(LOGS)/netlist_$(EQUIV_STAGE).log
	sed '1{/^\/\//d}' $(STAGE_EQUIV)/written.v > $@

# Spare cells of the final layout: counts, and none joined to the function
.PHONY: check-spares
check-spares: $(FINAL).odb
	python3 scripts/check_spares.py --def $(FINAL).def --netlist $(FINAL).v

# The spare count of a stage, seen to fail on a placed database with one spare moved
.PHONY: check-spare-count-fault
check-spare-count-fault: $(PNR)/5_place.odb
	if $(PNR_EXE) -exit tests/faults/spare_moved.tcl > $(LOGS)/spare_moved.log 2>&1; then \
	  echo "FAIL spare count: a moved spare cell passed"; exit 1; fi
	grep -h 'changed spare cells' $(LOGS)/spare_moved.log

# Run-time copies of the SRAM views without the kit's placeholder power groups
KIT_LIBS := $(BUILD)/kit/fakeram_256x128.lib $(BUILD)/kit/fakeregfile_64x64.lib

.PHONY: macro-views
macro-views: $(KIT_LIBS)

$(BUILD)/kit/%.lib: $(call content,kit_libs,scripts/strip_macro_power.py)
	@mkdir -p $(@D)
	python3 scripts/strip_macro_power.py $(PLATFORM_DIR)/lib/NLDM/$*.lib $@

# Sign-off of both power variants, then the project's own checks
.PHONY: views signoff signoff-func signoff-shift
views: $(NETLIST) $(FINAL).odb $(GDS) $(KIT_LIBS) handoff-views

# SIGNOFF_OPTIONS takes --release or --record
SIGNOFF_OPTIONS ?=

signoff-func: views
	signoff run $(SIGNOFF_CONFIG) -D variant=func -j $(THREADS) $(SIGNOFF_OPTIONS)

signoff-shift: views
	signoff run $(SIGNOFF_CONFIG) -D variant=shift -j $(THREADS) $(SIGNOFF_OPTIONS)

# Revision 2.1's base first, then ECO 2 on its routed database, and the
# 1 GHz grade in its own build folder
LAYOUT_CHECKS := signoff-func signoff-shift check check-bumps-routed check-implementation check-spares \
	check-handoff check-timing-model scan-sim four-state-routed check-rev-field-routed

signoff: $(LAYOUT_CHECKS) four-state unit-decode-core unit-periphery unit-data-path \
	signoff-eco2-func signoff-eco2-shift eco2-checks signoff-1ghz

# The 1 GHz grade: the layout checks of the base, and a trial of ECO 2's
# patch and route stages on its routed database with the timing of the
# changed paths
.PHONY: signoff-1ghz grade-checks eco2-trial
signoff-1ghz: $(NETLIST) $(HANDOFF_VIEWS)
	+$(MAKE) --no-print-directory GRADE=1ghz grade-checks

grade-checks: $(LAYOUT_CHECKS) event-paths eco2-trial check-grade-abstract

# The grade drops into the 830.08 MHz grade's place, so its abstract's pins and
# its pin order equal those of that grade's hand-off
.PHONY: check-grade-abstract
check-grade-abstract: $(HANDOFF_VIEWS)
	python3 scripts/compare_abstracts.py build/pnr/handoff $(HANDOFF)

eco2-trial: eco2-paths eco2-event-paths

# The revision field on the synthesized and the routed netlist
.PHONY: check-rev-field-routed
check-rev-field-routed: $(FINAL).odb
	$(MAKE) --no-print-directory check-rev-field REV_FIELD_ROUTED=1

# The four-state check on the routed netlist of the final database
.PHONY: four-state-routed
four-state-routed: $(FINAL).odb
	$(MAKE) --no-print-directory four-state FOUR_STATE_NETLIST=$(FINAL).v

# Unit testbench of the decode core against the reference model. UNIT_RTL_DIR
# takes the RTL from another folder, such as a patched copy.
.PHONY: unit-decode-core
UNIT_DIR ?= $(BUILD)/unit/decode_core
UNIT_RTL_DIR ?= rtl
UNIT_TIMEOUT ?= 300

unit-decode-core:
	python3 scripts/decode_core_bench.py --out $(UNIT_DIR) --rtl-dir $(UNIT_RTL_DIR) \
	  --engines $(UNIT_ENGINES) --timeout $(UNIT_TIMEOUT) --simulator '$(UNIT_SIMULATOR)'

# Unit testbenches of the periphery (clock root, resets, registers, memory
# wrappers and BIST) and of the data path. Each passes on a clean exit with its
# own pass line. UNIT_RTL_DIR applies here too, and UNIT_PLUSARGS reaches the
# testbench.
.PHONY: unit-periphery unit-data-path
UNIT_BENCH_TIMEOUT ?= 600
UNIT_PERIPHERY_BENCH ?= tb/unit/fec_periphery_tb.sv
UNIT_DATA_PATH_BENCH ?= tb/unit/fec_data_path_tb.sv
UNIT_PLUSARGS ?=

unit-periphery:
	python3 scripts/unit_bench.py --out $(BUILD)/unit/periphery --rtl-dir $(UNIT_RTL_DIR) \
	  --bench $(UNIT_PERIPHERY_BENCH) --pass 'PERIPHERY PASS' --timeout $(UNIT_BENCH_TIMEOUT) \
	  --simulator '$(UNIT_PERIPHERY_SIMULATOR)' $(UNIT_PLUSARGS)

unit-data-path:
	python3 scripts/unit_bench.py --out $(BUILD)/unit/data_path --rtl-dir $(UNIT_RTL_DIR) \
	  --bench $(UNIT_DATA_PATH_BENCH) --pass 'PASS: ' --timeout $(UNIT_BENCH_TIMEOUT) \
	  --simulator '$(UNIT_DATA_PATH_SIMULATOR)' $(UNIT_PLUSARGS)

# ECO 2 on the base of revision 2.1
include eco/eco2.mk
