# ECO 2: a CLEAR also clears LAST_STATUS, and the metal revision becomes 1 (included by the Makefile)
# The change is made on the base's routed database with its spare cells, in
# metal and vias alone. make copies the RTL and bench into the ECO's build
# folder and applies the patches there. The patched RTL is synthesized with
# the release settings, but that netlist is only the reference of the
# equivalence checks.

ECO2 ?= $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_PATCHES ?= eco/rtl.patch $(wildcard eco/bench.patch)
ECO2_SYNTH := $(ECO2)/synth
ECO2_NETLIST := $(ECO2_SYNTH)/megaclite_fec.v

ECO2_PNR := $(ECO2)/pnr

# The synthesis, equivalence, timing and hand-off calls below run make again
# on the ECO's own synthesis or layout folder, so these rules stay out of
# those calls.
ifeq ($(filter $(abspath $(ECO2_SYNTH)) $(abspath $(ECO2_PNR)),$(abspath $(SYNTH_DIR)) $(abspath $(PNR))),)

.PHONY: eco2-sources eco2-synth

eco2-sources: $(ECO2_SRC)/patched

# Patched copies of rtl/ and tb/
$(ECO2_SRC)/patched: $(call content,eco2_sources,$(ECO2_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv))
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Reference synthesis of the patched copy, same settings as the base
eco2-synth: $(ECO2_NETLIST)

$(ECO2_NETLIST): $(ECO2_SRC)/patched $(call content,eco2_synth,tools/synth.tcl $(SYNTH_SDC))
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_SYNTH) RTL_FILES='$(ECO2_RTL)'

# Layout of ECO 2 on the base's routed database
# 1. The netlist edit moves pins onto free spare cells and writes the list of
#    changed nets, which must match the roles in ECO2_EXPECTED.
# 2. The changed nets alone are routed in a scratch session from the start
#    DEF and their wiring is spliced into it.
# 3. The spliced DEF is read into the final database.
# Each step writes its database, so a rerun starts from the step whose
# inputs changed.
.PHONY: eco2 eco2-patch eco2-route eco2-layout eco2-timing eco2-handoff eco2-equiv eco2-patch-equiv \
	eco2-compare eco2-check-nets eco2-checks

ECO2_START ?= $(BUILD)/pnr/9_4_eco_func
ECO2_LOGS := $(ECO2_PNR)/logs
ECO2_REPORTS := $(ECO2_PNR)/reports
ECO2_FINAL := $(ECO2_PNR)/eco2_final
ECO2_NETS := $(ECO2_PNR)/eco2_nets.txt
ECO2_EXPECTED ?= eco/eco2_nets.txt
ECO2_BUFFERS ?= 2
ECO2_THREADS ?= 4
ECO2_ENV = RESULTS_DIR=$(ECO2_PNR) REPORTS_DIR=$(ECO2_REPORTS) THREADS=$(ECO2_THREADS)

eco2: eco2-timing eco2-handoff eco2-equiv eco2-compare
eco2-patch: $(ECO2_PNR)/eco2_1_patch.odb
eco2-route: $(ECO2_PNR)/eco2_2_route.def
eco2-layout: $(ECO2_FINAL).odb

$(ECO2_PNR)/eco2_1_patch.odb $(ECO2_PNR)/eco2_1_patch.def $(ECO2_PNR)/eco2_1_patch.v $(ECO2_NETS) \
		$(ECO2_PNR)/eco2_spares_used.txt &: \
		$(call content,eco2_1_patch,flow/eco2_1_patch.tcl scripts/eco2_compare.py $(ECO2_EXPECTED) $(FLOW_COMMON)) \
		$(ECO2_START).odb
	@mkdir -p $(ECO2_LOGS)
	$(ECO2_ENV) ECO2_START=$(ECO2_START).odb ECO2_BUFFERS=$(ECO2_BUFFERS) \
	  $(PNR_EXE) -exit flow/eco2_1_patch.tcl 2>&1 | tee $(ECO2_LOGS)/eco2_1_patch.log
	$(ECO2_CHECK_NETS)

# The patch's net list against the expected roles, also on its own
ECO2_CHECK_NETS = python3 scripts/eco2_compare.py nets --expected $(ECO2_EXPECTED) \
	--roles $(ECO2_REPORTS)/eco2_1_patch_roles.txt --nets $(ECO2_NETS)

eco2-check-nets: $(ECO2_NETS)
	$(ECO2_CHECK_NETS)

# The changed nets alone are routed in a scratch session that holds every
# other wire, and their wiring is spliced into the patched DEF. A second
# session reads the result back, checks it over the whole block and compares
# it with the start DEF.
$(ECO2_PNR)/eco2_2_route.def: $(call content,eco2_2_route,flow/eco2_2_route.tcl flow/eco2_2_check.tcl scripts/eco2_splice.py) \
		$(ECO2_PNR)/eco2_1_patch.def $(ECO2_NETS) $(ECO2_START).odb
	ECO2_DIR=$(ECO2_PNR) $(PNR_EXE) -exit flow/eco2_2_route.tcl 2>&1 | tee $(ECO2_LOGS)/eco2_2_route.log
	ECO2_DIR=$(ECO2_PNR) ECO2_START_DEF=$(ECO2_START).def \
	  $(PNR_EXE) -exit flow/eco2_2_check.tcl 2>&1 | tee $(ECO2_LOGS)/eco2_2_check.log

$(ECO2_FINAL).odb $(ECO2_FINAL).def $(ECO2_FINAL).v &: $(call content,eco2_3_final,flow/eco2_3_final.tcl) \
		$(ECO2_PNR)/eco2_2_route.def
	$(ECO2_ENV) ECO2_INPUT=$(ECO2_PNR)/eco2_2_route.def ECO2_OUTPUT=$(ECO2_FINAL) \
	  $(PNR_EXE) -exit flow/eco2_3_final.tcl 2>&1 | tee $(ECO2_LOGS)/eco2_3_final.log

# Timing, GDS and hand-off views, by the Makefile's own rules
# Those rules read the final database under the base's stage name in their
# PNR folder, so the ECO's final database is linked there under that name,
# and make is told not to rebuild it. A new final database clears the views
# built from the last one.
ECO2_MAKE = $(MAKE) --no-print-directory -o $(ECO2_PNR)/9_4_eco_func.odb PNR=$(ECO2_PNR) THREADS=$(ECO2_THREADS)

eco2-timing: $(ECO2_PNR)/handoff_links
	$(ECO2_MAKE) timing

eco2-handoff: $(ECO2_PNR)/handoff_links
	$(ECO2_MAKE) handoff-views

$(ECO2_PNR)/handoff_links: $(ECO2_FINAL).odb $(ECO2_FINAL).def
	rm -rf $(ECO2_PNR)/handoff $(ECO2_PNR)/megaclite_fec.gds $(ECO2_PNR)/timing.done
	ln -sfn $(notdir $(ECO2_FINAL)).odb $(ECO2_PNR)/9_4_eco_func.odb
	ln -sfn $(notdir $(ECO2_FINAL)).def $(ECO2_PNR)/9_4_eco_func.def
	ln -sfn $(notdir $(ECO2_FINAL)).v $(ECO2_PNR)/9_4_eco_func.v
	touch $@

# Equivalence with the patched RTL in functional mode, of the edited
# netlist before routing and of the final one
# The router's netlists begin with a comment line, ahead of the module
# header from which the equivalence rule takes the scan outputs, so the
# checks read copies without it.
ECO2_EQUIV = $(MAKE) --no-print-directory equiv SYNTH_DIR=$(ECO2_SYNTH) RTL_FILES='$(ECO2_RTL)' \
	EQUIV_CONSTANTS='scan_en: 0' EQUIV_REMOVED_PORTS=scan_out

eco2-patch-equiv: $(ECO2)/equiv_patch/netlist/eco2_1_patch.v $(ECO2_NETLIST)
	$(ECO2_EQUIV) EQUIV_NETLIST=$< EQUIV_DIR=$(ECO2)/equiv_patch

eco2-equiv: $(ECO2)/equiv/netlist/eco2_final.v $(ECO2_NETLIST)
	$(ECO2_EQUIV) EQUIV_NETLIST=$< EQUIV_DIR=$(ECO2)/equiv

$(ECO2)/equiv_patch/netlist/eco2_1_patch.v: $(ECO2_PNR)/eco2_1_patch.v
	@mkdir -p $(@D)
	sed '1{/^\/\//d}' $< > $@

$(ECO2)/equiv/netlist/eco2_final.v: $(ECO2_FINAL).v
	@mkdir -p $(@D)
	sed '1{/^\/\//d}' $< > $@

# Changed wiring against the patch's net list, and hold at the fast corner
# on the paths that the ECO leaves alone against the base's, in each mode
ECO2_HOLD := $(ECO2)/hold
ECO2_HOLD_MODES ?= $(MODES)
ECO2_HOLD_ENV = THREADS=$(ECO2_THREADS) REPORTS_DIR=$(ECO2_HOLD)

eco2-compare: $(ECO2_HOLD)/done
	python3 scripts/eco2_compare.py wiring --start $(ECO2_START).def --final $(ECO2_FINAL).def --nets $(ECO2_NETS)
	python3 scripts/eco2_compare.py hold --netlist $(ECO2_FINAL).v --nets $(ECO2_NETS) --lef $(LEF_FILES) \
	  $(foreach mode,$(ECO2_HOLD_MODES),--base $(ECO2_HOLD)/base_$(mode).txt --eco $(ECO2_HOLD)/eco2_$(mode).txt)

$(ECO2_HOLD)/done: $(call content,eco2_hold,flow/eco2_hold.tcl $(foreach mode,$(MODES),$(call mode_sdc,$(mode)))) \
		$(ECO2_START).odb $(ECO2_FINAL).odb
	@mkdir -p $(ECO2_HOLD)
	for mode in $(ECO2_HOLD_MODES); do \
	  for side in base:$(ECO2_START).odb eco2:$(ECO2_FINAL).odb; do \
	    sdc=$(FUNC_SDC); [ $$mode = func ] || sdc=constraints/$$mode.sdc; \
	    $(ECO2_HOLD_ENV) RESULTS_DIR=$(ECO2_HOLD) SDC_FILE=$$sdc HOLD_INPUT=$${side#*:} \
	      HOLD_FILE=$(ECO2_HOLD)/$${side%%:*}_$$mode.txt \
	      $(PNR_EXE) -exit flow/eco2_hold.tcl 2>&1 | tee $(ECO2_LOGS)/eco2_hold_$${side%%:*}_$$mode.log || exit 1; \
	  done; \
	done
	touch $@

# Setup and hold of the paths through the changed nets, every mode at both corners
.PHONY: eco2-paths
eco2-paths: $(ECO2_HOLD)/paths.txt

$(ECO2_HOLD)/paths.txt: $(call content,eco2_paths,flow/eco2_paths.tcl $(foreach mode,$(MODES),$(call mode_sdc,$(mode)))) \
		$(ECO2_FINAL).odb $(ECO2_NETS)
	@mkdir -p $(ECO2_HOLD)
	for mode in $(MODES); do \
	  sdc=$(FUNC_SDC); [ $$mode = func ] || sdc=constraints/$$mode.sdc; \
	  $(ECO2_HOLD_ENV) RESULTS_DIR=$(ECO2_HOLD) SDC_FILE=$$sdc PATHS_INPUT=$(ECO2_FINAL).odb \
	    PATHS_NETS=$(ECO2_NETS) PATHS_MODE=$$mode PATHS_FILE=$(ECO2_HOLD)/paths_$$mode.txt \
	    $(PNR_EXE) -exit flow/eco2_paths.tcl 2>&1 | tee $(ECO2_LOGS)/eco2_paths_$$mode.log || exit 1; \
	done
	cat $(foreach mode,$(MODES),$(ECO2_HOLD)/paths_$(mode).txt) > $@
	cat $@

# Setup of the paths from event_block after the patch, which loads its
# output with the AO21. An ECO on the 1 GHz grade must keep +50 ps there.
.PHONY: eco2-event-paths
ECO2_EVENT_MIN_PS ?= 50

eco2-event-paths: $(ECO2_HOLD)/event_paths.txt
	python3 scripts/check_event_paths.py $< --min-ps $(ECO2_EVENT_MIN_PS)

$(ECO2_HOLD)/event_paths.txt: $(call content,eco2_event_paths,flow/event_paths.tcl $(FUNC_SDC)) $(ECO2_FINAL).odb
	@mkdir -p $(ECO2_HOLD)
	$(ECO2_HOLD_ENV) RESULTS_DIR=$(ECO2_HOLD) PATHS_INPUT=$(ECO2_FINAL).odb PATHS_FILE=$@ \
	  $(PNR_EXE) -exit flow/event_paths.tcl 2>&1 | tee $(ECO2_LOGS)/eco2_event_paths.log

# Sign-off of both power variants
.PHONY: eco2-views signoff-eco2-func signoff-eco2-shift

eco2-views: $(ECO2_NETLIST) eco2-timing eco2-handoff $(KIT_LIBS)

signoff-eco2-func: eco2-views
	signoff run signoff/megaclite_fec_eco2.toml -D variant=func -j $(THREADS) $(SIGNOFF_OPTIONS)

signoff-eco2-shift: eco2-views
	signoff run signoff/megaclite_fec_eco2.toml -D variant=shift -j $(THREADS) $(SIGNOFF_OPTIONS)

# Spare cells of ECO 2's final database, where those of the patch's list must
# be joined and every other one free
ECO2_SPARES_USED ?= $(ECO2_PNR)/eco2_spares_used.txt
ECO2_CHECK_SPARES = python3 scripts/check_spares.py --def $(ECO2_FINAL).def --netlist $(ECO2_FINAL).v \
	--used $(ECO2_SPARES_USED)

.PHONY: eco2-check-spares eco2-spares-fault
eco2-check-spares: $(ECO2_FINAL).odb
	$(ECO2_CHECK_SPARES)

# The same check on a list with one joined spare swapped for a free one
eco2-spares-fault: $(ECO2_FINAL).odb
	@mkdir -p $(ECO2)/faults
	python3 tests/faults/spares_used_swapped.py $(ECO2_SPARES_USED) $(ECO2_FINAL).def $(ECO2)/faults/spares_used.txt
	if python3 scripts/check_spares.py --def $(ECO2_FINAL).def --netlist $(ECO2_FINAL).v \
	    --used $(ECO2)/faults/spares_used.txt > $(ECO2)/faults/spares_used.log; then \
	  echo "FAIL spare cells: a wrong list of used spares passed"; exit 1; fi
	grep '^FAIL used spares' $(ECO2)/faults/spares_used.log
	grep '^FAIL open outputs' $(ECO2)/faults/spares_used.log

# The project's own checks on ECO 2's routed netlist
# The scan chains are the base's, which the ECO does not touch. Memory BIST
# in gate simulation and IR are sign-off's gatesim and ir checks. The bump
# check is called directly, since FINAL set on a make call would also point
# the base's last layout stage at the ECO's database.
eco2-checks: eco2-views eco2-equiv eco2-compare eco2-paths
	$(ECO2_CHECK_SPARES)
	python3 scripts/check_rev_field.py --expect 0x01 $(ECO2_NETLIST)
	python3 scripts/check_rev_field.py --expect 0x01 $(ECO2_FINAL).v
	python3 scripts/check_bump_groups.py $(PNR)/5_place.def $(ECO2_FINAL).def
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO2_FINAL).v SCAN_CHAINS=$(PNR)/reports/scan_chains.rpt \
	  SCAN_OUT=$(ECO2)/scan
	$(MAKE) --no-print-directory four-state FOUR_STATE_NETLIST=$(ECO2_FINAL).v FOUR_STATE_OUT=$(ECO2)/four_state_netlist
	+$(ECO2_MAKE) check-handoff
	+$(ECO2_MAKE) check-timing-model

endif
