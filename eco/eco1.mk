# ECO 1: an event in the cycle of a CLEAR is counted (included by the Makefile)
# The frozen RTL and bench stay as released. make copies them into the ECO's
# build folder, applies the patches there, and synthesizes the copy with the
# settings of release 1.0.

ECO1 ?= $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO1_SYNTH := $(ECO1)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/megaclite_fec.v

ECO1_PNR := $(ECO1)/pnr

# The synthesis, equivalence and hand-off calls below run make again on the
# ECO's own synthesis or layout folder. The rules stay out of those calls,
# whose content stamps would otherwise follow the patched copies, and whose
# layout rules would meet these under the same names.
ifeq ($(filter $(abspath $(ECO1_SYNTH)) $(abspath $(ECO1_PNR)),$(abspath $(SYNTH_DIR)) $(abspath $(PNR))),)

.PHONY: eco1-sources eco1-synth

eco1-sources: $(ECO1_SRC)/patched

# Patched copies of rtl/ and tb/
$(ECO1_SRC)/patched: $(call content,eco1_sources,$(ECO1_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv))
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched copy, same settings as the frozen netlist
eco1-synth: $(ECO1_SRC)/patched
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_SYNTH) RTL_FILES='$(ECO1_RTL)'

$(ECO1_NETLIST): $(ECO1_SRC)/patched $(call content,eco1_synth,tools/synth.tcl $(SYNTH_SDC))
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_SYNTH) RTL_FILES='$(ECO1_RTL)'

# Layout of ECO 1 on the release 1.0 database
# The changed registers are found by comparing the frozen and the patched
# netlist, and the stage stops unless they are the ones in ECO1_EXPECTED.
# Their fan-in cones are copied from the patched netlist into the release
# database, placed with every other cell held, and routed. Each step writes
# its database, so a rerun starts from the step whose inputs changed.
.PHONY: eco1 eco1-registers eco1-layout eco1-timing eco1-handoff eco1-equiv

ECO1_START ?= $(BUILD)/pnr/9_4_eco_func
ECO1_LOGS := $(ECO1_PNR)/logs
ECO1_REPORTS := $(ECO1_PNR)/reports
ECO1_FINAL := $(ECO1_PNR)/eco1_4_final
ECO1_REGISTERS := $(ECO1)/changed/registers.txt
ECO1_EXPECTED ?= eco/eco1_registers.txt
ECO1_THREADS ?= 4
ECO1_ROUTE_THREADS ?= 8
ECO1_PREFIX := eco1
ECO1_ENV = RESULTS_DIR=$(ECO1_PNR) REPORTS_DIR=$(ECO1_REPORTS) ECO1_REGISTERS=$(ECO1_REGISTERS) \
	ECO1_PREFIX=$(ECO1_PREFIX) THREADS=$(ECO1_THREADS)

eco1: eco1-timing eco1-handoff eco1-equiv
eco1-registers: $(ECO1_REGISTERS)
eco1-layout: $(ECO1_FINAL).odb
eco1-timing: $(ECO1_PNR)/timing.done

# Changed registers
$(ECO1_REGISTERS): $(NETLIST) $(ECO1_NETLIST) $(ECO1_EXPECTED)
	$(call equiv_changed_registers,$(NETLIST),$(ECO1_NETLIST),$(@D))
	@diff -u $(ECO1_EXPECTED) $(@D)/found.txt \
	  || { echo "FAIL changed registers: $(@D)/found.txt differs from $(ECO1_EXPECTED)"; exit 1; }
	cp $(@D)/found.txt $@
	@echo "changed registers: $$(wc -l < $@), as expected"

# Fan-in cones of the patched netlist, and the part of the frozen one that
# only they read
$(ECO1_PNR)/cones.tcl: $(call content,eco1_cones,scripts/eco_cones.py) $(ECO1_NETLIST) $(ECO1_REGISTERS)
	@mkdir -p $(ECO1_REPORTS)
	python3 scripts/eco_cones.py --netlist $(ECO1_NETLIST) --frozen $(NETLIST) --registers $(ECO1_REGISTERS) \
	  --lef $(LEF_FILES) --prefix $(ECO1_PREFIX) --tcl $@ --report $(ECO1_REPORTS)/cones.txt

$(ECO1_PNR)/eco1_1_patch.odb $(ECO1_PNR)/eco1_touched_nets.txt &: \
		$(call content,eco1_1_patch,flow/eco1_patch.tcl $(FLOW_COMMON)) $(ECO1_START).odb $(ECO1_PNR)/cones.tcl
	@mkdir -p $(ECO1_LOGS)
	$(ECO1_ENV) ECO1_START=$(ECO1_START).odb ECO1_CONES=$(ECO1_PNR)/cones.tcl \
	  $(PNR_EXE) -exit flow/eco1_patch.tcl 2>&1 | tee $(ECO1_LOGS)/eco1_1_patch.log

$(ECO1_PNR)/eco1_2_place.odb: $(call content,eco1_2_place,flow/eco1_place.tcl $(FLOW_COMMON)) $(ECO1_PNR)/eco1_1_patch.odb
	$(ECO1_ENV) ECO1_INPUT=$(ECO1_PNR)/eco1_1_patch.odb \
	  $(PNR_EXE) -exit flow/eco1_place.tcl 2>&1 | tee $(ECO1_LOGS)/eco1_2_place.log

$(ECO1_PNR)/eco1_3_route.odb: $(call content,eco1_3_route,flow/eco1_route.tcl $(FLOW_COMMON)) \
		$(ECO1_PNR)/eco1_2_place.odb $(ECO1_PNR)/eco1_touched_nets.txt
	$(ECO1_ENV) THREADS=$(ECO1_ROUTE_THREADS) ECO1_INPUT=$(ECO1_PNR)/eco1_2_place.odb \
	  ECO1_NETS=$(ECO1_PNR)/eco1_touched_nets.txt \
	  $(PNR_EXE) -exit flow/eco1_route.tcl 2>&1 | tee $(ECO1_LOGS)/eco1_3_route.log

# Setup repair of the changed paths, fill, and the routed netlist
$(ECO1_FINAL).odb $(ECO1_FINAL).def $(ECO1_FINAL).v &: \
		$(call content,eco1_4_final,flow/eco1_final.tcl flow/eco1_paths.tcl flow/stage.tcl $(FLOW_COMMON)) \
		$(ECO1_PNR)/eco1_3_route.odb
	$(ECO1_ENV) ECO1_INPUT=$(ECO1_PNR)/eco1_3_route.odb \
	  $(PNR_EXE) -exit flow/eco1_final.tcl 2>&1 | tee $(ECO1_LOGS)/eco1_4_final.log

# Timing in every mode, the changed paths on their own
$(ECO1_PNR)/timing.done: $(call content,eco1_timing,flow/eco1_timing.tcl flow/eco1_paths.tcl flow/stage.tcl \
		$(addprefix constraints/,$(addsuffix .sdc,$(MODES)))) $(ECO1_FINAL).odb
	for mode in $(MODES); do \
	  $(ECO1_ENV) SDC_FILE=constraints/$$mode.sdc ECO1_MODE=$$mode ECO1_INPUT=$(ECO1_FINAL).odb \
	    $(PNR_EXE) -exit flow/eco1_timing.tcl 2>&1 | tee $(ECO1_LOGS)/eco1_timing_$$mode.log || exit 1; \
	done
	touch $@

# GDS and hand-off views, by the Makefile's own rules
# Those rules read the final database under the release's stage name in
# their PNR folder, so the ECO's final database is linked there under that
# name, and make is told not to rebuild it. A new final database clears the
# views built from the last one.
eco1-handoff: $(ECO1_PNR)/handoff_links
	$(MAKE) --no-print-directory -o $(ECO1_PNR)/9_4_eco_func.odb PNR=$(ECO1_PNR) THREADS=$(ECO1_THREADS) handoff-views

$(ECO1_PNR)/handoff_links: $(ECO1_FINAL).odb $(ECO1_FINAL).def
	rm -rf $(ECO1_PNR)/handoff $(ECO1_PNR)/megaclite_fec.gds
	ln -sfn $(notdir $(ECO1_FINAL)).odb $(ECO1_PNR)/9_4_eco_func.odb
	ln -sfn $(notdir $(ECO1_FINAL)).def $(ECO1_PNR)/9_4_eco_func.def
	touch $@

# Equivalence of the routed netlist with the patched RTL, in functional mode
# The router's netlist begins with a comment line, ahead of the module
# header from which the equivalence rule takes the scan outputs, so the
# check reads a copy without it.
eco1-equiv: $(ECO1)/equiv/eco1_4_final.v $(ECO1_SRC)/patched
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$< EQUIV_DIR=$(ECO1)/equiv \
	  SYNTH_DIR=$(ECO1_SYNTH) RTL_FILES='$(ECO1_RTL)' EQUIV_CONSTANTS='scan_en: 0' EQUIV_REMOVED_PORTS=scan_out

$(ECO1)/equiv/eco1_4_final.v: $(ECO1_FINAL).v
	@mkdir -p $(@D)
	sed '1{/^\/\//d}' $< > $@

# The hand-off views of the current release are those of the ECO's database
.PHONY: handoff
handoff: eco1-handoff

# Sign-off of both power variants
.PHONY: eco1-views signoff-eco1-func signoff-eco1-shift eco1-checks

eco1-views: $(ECO1_NETLIST) $(ECO1_PNR)/timing.done eco1-handoff $(KIT_LIBS)

signoff-eco1-func: eco1-views
	signoff run signoff/megaclite_fec_eco1.toml -D variant=func -j $(THREADS) $(SIGNOFF_OPTIONS)

signoff-eco1-shift: eco1-views
	signoff run signoff/megaclite_fec_eco1.toml -D variant=shift -j $(THREADS) $(SIGNOFF_OPTIONS)

# The project's own checks on the ECO's database
# The scan chains are those of release 1.0, which the ECO does not touch.
ECO1_CHECK_MAKE = $(MAKE) --no-print-directory -o $(ECO1_PNR)/9_4_eco_func.odb PNR=$(ECO1_PNR)

eco1-checks: eco1-views eco1-equiv
	python3 scripts/check_bump_groups.py $(PNR)/5_place.def $(ECO1_FINAL).def
	python3 scripts/check_implementation.py --routed $(ECO1_FINAL).def --stitched $(PNR)/4_stitch.def \
	  --clock-report $(ECO1_LOGS)/eco1_timing_shift.log
	$(ECO1_CHECK_MAKE) check-handoff
	$(ECO1_CHECK_MAKE) check-timing-model
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO1_FINAL).v SCAN_CHAINS=$(PNR)/reports/scan_chains.rpt \
	  SCAN_OUT=$(ECO1)/scan
	$(MAKE) --no-print-directory four-state FOUR_STATE_NETLIST=$(ECO1_FINAL).v FOUR_STATE_OUT=$(ECO1)/four_state_netlist

endif
