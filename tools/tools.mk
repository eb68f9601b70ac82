# Tool commands, synthesis and equivalence check (included by the Makefile)

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_SDC_DIR ?= /opt/signoff

TOP ?= megaclite_fec
ENGINES ?= 2

# RTL file list, package first
ifeq ($(origin RTL_FILES),undefined)
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
endif
endif

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/megaclite_fec.v
SYNTH_SDC ?= constraints/func.sdc
SYNTH_FLAVORS ?= RVT LVT
SYNTH_EFFORT ?= medium
SYNTH_THREADS ?= 4
SYNTH_SETTINGS := ENGINES=$(ENGINES) FLAVORS=$(SYNTH_FLAVORS) EFFORT=$(SYNTH_EFFORT)

.PHONY: synth synth-trial equiv

synth: $(SYNTH_NETLIST)

# The settings and the sources enter by content, so the netlist follows
# ENGINES and a touched but unchanged file does not resynthesize
SYNTH_INPUTS := $(shell mkdir -p $(SYNTH_DIR); echo '$(SYNTH_SETTINGS)' | cmp -s - $(SYNTH_DIR)/settings.txt \
	|| echo '$(SYNTH_SETTINGS)' > $(SYNTH_DIR)/settings.txt; echo $(SYNTH_DIR)/settings.txt)

$(SYNTH_NETLIST): $(call content,$(subst /,_,$(SYNTH_DIR)),$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl) $(SYNTH_INPUTS)
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	PLATFORM_DIR='$(PLATFORM_DIR)' \
	SYNTH_TOP='$(TOP)' \
	SYNTH_RTL='$(RTL_FILES)' \
	SYNTH_PARAMETERS='ENGINES=$(ENGINES)' \
	SYNTH_SDC='$(SYNTH_SDC)' \
	SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	SYNTH_FLAVORS='$(SYNTH_FLAVORS)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_REPORTS='$(SYNTH_DIR)/reports' \
	SYNTH_STAGES='$(SYNTH_DIR)/stages' \
	SYNTH_NETLIST='$@' \
	$(SYNTH_EXE) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/reports/flavors.txt

# One netlist for each engine count, for sizing
synth-trial:
	for engines in 1 2 3; do \
		$(MAKE) --no-print-directory synth ENGINES=$$engines SYNTH_DIR=$(SYNTH_DIR)/engines_$$engines || exit 1; \
	done

# Equivalence of a netlist with the RTL
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_CLOCKS ?= clk pclk
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 3600
EQUIV_LIBS = $(foreach flavor,RVT LVT SLVT,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# A netlist with scan chains is compared in functional mode: give
# EQUIV_CONSTANTS='scan_en: 0' and EQUIV_REMOVED_PORTS=scan_out, whose RTL
# outputs are tied low. The ports are taken off the reference and turned
# into wires in a copy of the netlist.
EQUIV_CONSTANTS ?=
EQUIV_REMOVED_PORTS ?=
EQUIV_STRIP = BEGIN { @ports = split " ", $$ENV{PORTS} } \
	s{^(module\b.*?\);)}{$$head = $$1; for $$port (@ports) { $$head =~ s/\b\Q$$port\E\b\s*,\s*//; $$head =~ s/,\s*\b\Q$$port\E\b(\s*\))/$$1/ } $$head}se; \
	for $$port (@ports) { s/\boutput\s+((?:\[[^\]]*\]\s*)?)\Q$$port\E\s*;/wire $$1$$port;/ }

# The settings for a netlist of the layout, given to make equiv: functional
# mode, guided by the stages of the synthesis that the layout started from.
# A fault deep in the pipeline leaves the search without an answer until
# its budget runs out, so these proofs stop at 600 s, some 30 times what a
# pass takes, to keep a failing CI run short.
EQUIV_LAYOUT_BUDGET_S ?= 600
EQUIV_LAYOUT = EQUIV_CONSTANTS='scan_en: 0' EQUIV_REMOVED_PORTS=scan_out EQUIV_HINTS=$(dir $(NETLIST))stages \
	EQUIV_BUDGET_S=$(EQUIV_LAYOUT_BUDGET_S)

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))

# The checker refuses paths through a link (build is one), so the job names
# real paths. Where the reference holds unknown values (reads past the end of
# an array, undriven nets), any value of the netlist may stand for them.
equiv: $(EQUIV_NETLIST)
	@mkdir -p $(EQUIV_DIR)
	$(SYNTH_EXE) ref --top $(TOP) -G ENGINES=$(ENGINES) $(addprefix --lib ,$(EQUIV_LIBS)) \
		$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
		-o $(EQUIV_DIR)/reference.v --findings $(EQUIV_DIR)/findings.txt $(RTL_FILES) \
		> $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	PORTS='$(EQUIV_REMOVED_PORTS)' perl -0pe '$(EQUIV_STRIP)' $(EQUIV_NETLIST) > $(EQUIV_DIR)/netlist.v
	{ \
		folder=$$(readlink -f $(EQUIV_DIR)); \
		echo "input_paths:"; \
		echo "  - ['$$folder/reference.v', '$$folder/reference.v.boxes']"; \
		echo "  - ['$$folder/netlist.v', '$$folder/reference.v.boxes']"; \
		echo "verilog_design1_top: '$(TOP)'"; \
		echo "verilog_design2_top: '$(TOP)'"; \
		echo "liberty_files: [$(call yaml_list,$(EQUIV_LIBS))]"; \
		echo "mode: replace"; \
		echo "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/findings.txt && echo dont_care || echo free)"; \
		echo "coarse_cells: true"; \
		echo "clock: [$(call yaml_list,$(EQUIV_CLOCKS))]"; \
		echo "control_rule: off"; \
		$(if $(EQUIV_CONSTANTS),echo "constants: {$(EQUIV_CONSTANTS)}";) \
		echo "hints: ['$$(readlink -f $(EQUIV_HINTS))']"; \
		echo "report_json: '$$folder/report.json'"; \
		echo "log_file: '$$folder/equiv.log'"; \
		echo "threads: $(EQUIV_THREADS)"; \
		echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	} > $(EQUIV_DIR)/job.yaml
	$(EQUIV_EXE) --config $(EQUIV_DIR)/job.yaml > $(EQUIV_DIR)/run.log 2>&1 \
		|| { tail -5 $(EQUIV_DIR)/run.log; exit 1; }
	@grep -h 'Verdict' $(EQUIV_DIR)/run.log

# Registers whose next state differs between two netlists
# $(call equiv_changed_registers,GOLDEN,CANDIDATE,FOLDER) pairs the registers
# by name and writes FOLDER/found.txt, one register a line. The checker exits
# with 1 where points differ and names each of them; any verdict other than
# 0 or 1 stops the rule.
define equiv_changed_registers
@mkdir -p $(3)/inputs
cp $(1) $(3)/inputs/golden.v
cp $(2) $(3)/inputs/candidate.v
{ \
	folder=$$(readlink -f $(3)); \
	echo "input_paths: ['$$folder/inputs/golden.v', '$$folder/inputs/candidate.v']"; \
	echo "verilog_design1_top: '$(TOP)'"; \
	echo "verilog_design2_top: '$(TOP)'"; \
	echo "liberty_files: [$(call yaml_list,$(EQUIV_LIBS))]"; \
	echo "registers: paired"; \
	echo "clock: [$(call yaml_list,$(EQUIV_CLOCKS))]"; \
	echo "control_rule: off"; \
	echo "max_reported_differences: 10000"; \
	echo "report_json: '$$folder/report.json'"; \
	echo "log_file: '$$folder/equiv.log'"; \
	echo "threads: $(EQUIV_THREADS)"; \
	echo "budget_wall_s: 1800"; \
} > $(3)/job.yaml
status=0; $(EQUIV_EXE) --config $(3)/job.yaml > $(3)/run.log 2>&1 || status=$$?; \
	grep -h 'Verdict' $(3)/run.log; \
	if [ $$status -gt 1 ]; then tail -5 $(3)/run.log; exit 1; fi
{ grep -h 'Found difference for PO:' $(3)/run.log || true; } \
	| sed -E 's/.*Found difference for PO: (.*) \(index [0-9]+\)$$/\1/; s/:data$$//' | LC_ALL=C sort > $(3)/found.txt
endef
