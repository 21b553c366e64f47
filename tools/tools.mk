# SYNTHESIS AND EQUIVALENCE
# Needs PLATFORM_M7 and its rule from flow/tech/tech.mk, included first.

$(if $(PLATFORM_M7),,$(error include flow/tech/tech.mk before tools/tools.mk))
$(if $(value content),,$(error define content, the stamps of files, before tools/tools.mk))

RTL_FILES := rtl/dms_pkg.sv $(filter-out rtl/dms_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/dms.v
SLVT_LIMIT_PCT ?= 25

EQCHECK_DIR := build/eqcheck
EQCHECK_NETLIST ?= build/flow/results/asap7/dms/base/3_3_place_gp.v
EQCHECK_REFERENCE := $(EQCHECK_DIR)/reference/dms.ref.v

# The level's macros by cell name, read by tools/synth.tcl too.
export SYNTH_MACROS ?= fakeram_256x64 fakeregfile_128x64

# Slow corner of all three thresholds, so that repair cells of any of them
# are known; the macros last, as gatesyn takes its units from the first. A
# macro without Liberty stops make when the list is first used.
SS_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,SIMPLE INVBUF AO OA SEQ, \
    $(wildcard $(PLATFORM_M7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(if $(strip $(SYNTH_MACROS)),,$(error SYNTH_MACROS names no macro)) \
    $(foreach macro,$(SYNTH_MACROS),$(or $(wildcard $(PLATFORM_M7)/lib/NLDM/$(macro).lib), \
    $(error no Liberty of macro $(macro) in $(PLATFORM_M7)/lib/NLDM)))
comma := ,
empty :=
space := $(empty) $(empty)
EQCHECK_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SS_LIBS),'$(realpath $(lib))')))

.PHONY: synth equivalence equivalence-selftest

# SYNTHESIS

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call content,tools/synth.tcl constraints/dms_func.sdc $(RTL_FILES)) $(PLATFORM_M7)/derived.txt
	rm -f $@
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(PLATFORM_M7) dms constraints/dms_func.sdc $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	grep -E '^Note: \[(FLOW-04[0-2]|PROOF-001)\]' $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/summary.txt
	cat $(SYNTH_DIR)/summary.txt
	awk -v limit=$(SLVT_LIMIT_PCT) '/^SLVT share of cells/ { found = 1; share = $$5 + 0 } \
	    END { if (!found || share > limit) { print "SLVT share of cells " share "%, limit " limit "%"; exit 1 } }' \
	    $(SYNTH_DIR)/summary.txt || { rm -f $@; exit 1; }

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder, so each
# job runs in the real folder with its inputs in in/ below it. Only exit 0
# is a proof; 1 is a difference, 2 no answer, 3 to 5 a refused input.

$(EQCHECK_REFERENCE): $(call content,$(RTL_FILES)) $(PLATFORM_M7)/derived.txt
	rm -f $@
	mkdir -p $(@D)
	gatesyn ref --top dms $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	    --findings $@.found -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; rm -f $@; exit 1; }

# Where the reference holds an x (a read past the end of an array, say), the
# netlist may take any value there, and the job says so by golden_x.
define eqcheck_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(EQCHECK_REFERENCE) $(1)/in/ref.v
	cp $(EQCHECK_REFERENCE).boxes $(1)/in/ref.v.boxes
	cp -r $(SYNTH_DIR)/hints $(1)/in/hints
	golden_x=free; \
	if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(EQCHECK_REFERENCE).found; then golden_x=dont_care; fi; \
	sed -e "s|@LIBERTY_FILES@|$(EQCHECK_LIBERTY)|" -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck/job.yaml > $(1)/job.yaml
endef

equivalence: $(EQCHECK_REFERENCE) $(SYNTH_NETLIST) $(EQCHECK_NETLIST)
	$(call eqcheck_inputs,$(EQCHECK_DIR)/proof)
	tclsh tools/eqcheck/prepare_netlist.tcl $(EQCHECK_NETLIST) $(EQCHECK_DIR)/proof/in/net.v scan_out
	cd "$$(realpath $(EQCHECK_DIR)/proof)" && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h 'Verdict' run.log; echo "eqcheck exit $$status"; test $$status -eq 0

# Passes only where eqcheck finds the difference (exit 1) in a copy of the
# same netlist with one gate inverted.
equivalence-selftest: $(EQCHECK_REFERENCE) $(SYNTH_NETLIST) $(EQCHECK_NETLIST)
	$(call eqcheck_inputs,$(EQCHECK_DIR)/selftest)
	tclsh tools/eqcheck/mutate_netlist.tcl $(EQCHECK_NETLIST) $(EQCHECK_DIR)/selftest/mutant.v
	tclsh tools/eqcheck/prepare_netlist.tcl $(EQCHECK_DIR)/selftest/mutant.v $(EQCHECK_DIR)/selftest/in/net.v scan_out
	cd "$$(realpath $(EQCHECK_DIR)/selftest)" && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h 'Verdict' run.log; echo "eqcheck exit $$status"; test $$status -eq 1

# PLACE AND ROUTE
# The flow's make runs each stage in the router, which takes OpenROAD's
# command line, and so do the checks that read the flow's databases.

PNR_EXE := $(shell command -v laypnr)
FLOW_WORK = $(CURDIR)/build/flow
# The flow's own make runs its goals in order: under make -j it would start
# a stage and the copy of that stage's result side by side.
FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(PNR_EXE)
flow_run = $(FLOW) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

# The tree builder spends skew on timing unless -max_skew bounds it. The
# bound, in ps, holds a reserve for routing. Clock nets get no
# non-default rule: the final DEF carries the rule for M1 to M7 only, and
# sign-off reads it against the kit's nine layers and refuses it.
PNR_SETTINGS := tools/pnr_settings.tcl
FLOW += CTS_ARGS='-max_skew 20 -apply_ndr none' ROUTER_SETTINGS_TCL=$(CURDIR)/$(PNR_SETTINGS)

# SIMULATION
# Four-state simulation from the project root, on at most four threads. The
# simulator exits 1 on $error, $fatal or a failed assertion, and a run longer
# than SIM_TIMEOUT seconds is stopped. simulate shows the end of the log
# when a run fails.

SIM_TIMEOUT ?= 600
SIMULATE = timeout $(SIM_TIMEOUT) poppy sim --threads 4 --timescale 1ns/1ps
simulate = $(SIMULATE) -f $(1) --top $(2) > $(3) 2>&1 || { grep -v '^ *Time:' $(3) | tail -n 20; exit 1; }

# A random start runs the design in two states, every variable of module
# $(3) and the modules below it drawn from seed $(4), which seeds the
# bench's random stimulus too. The bench stays in four states. Plusargs go
# after the call.
simulate_random = $(SIMULATE) -f $(1) --top $(2) --two-state=random:$(4) --two-state-module $(3) --seed $(4)

# Lint with the width and latch findings as errors.
SIM_LINT = poppy sim --lint-only --verilator-lints -W all

# ECO 1 SYNTHESIS
# The patched RTL of eco/eco1, synthesized by the same script as the
# release. Needs ECO1_SRC and ECO1_RTL_FILES from eco/eco1/eco1.mk.

ECO1_SYNTH_DIR := build/eco1/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/dms.v

$(ECO1_SYNTH_NETLIST): $(ECO1_SRC)/applied $(call content,tools/synth.tcl constraints/dms_func.sdc) $(PLATFORM_M7)/derived.txt
	rm -f $@
	mkdir -p $(ECO1_SYNTH_DIR)
	gatesyn tools/synth.tcl $(ECO1_SYNTH_DIR) $(PLATFORM_M7) dms constraints/dms_func.sdc $(ECO1_RTL_FILES) \
	    > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO1_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	cat $(ECO1_SYNTH_DIR)/summary.txt

# ECO 1 EQUIVALENCE
# The ECO's routed netlist against the synthesis of the patched RTL, with
# scan held off and scan_out taken off both. ECO1_NETLIST comes from
# eco/eco1/eco1.mk. The self-test inverts one gate of the ECO's netlist.

ECO1_EQCHECK_DIR := build/eco1/eqcheck
ECO1_EQCHECK_REFERENCE := $(ECO1_EQCHECK_DIR)/reference/dms.ref.v

.PHONY: eco1-equivalence eco1-equivalence-selftest

$(ECO1_EQCHECK_REFERENCE): $(ECO1_SRC)/applied $(PLATFORM_M7)/derived.txt
	rm -f $@
	mkdir -p $(@D)
	gatesyn ref --top dms $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	    --findings $@.found -o $@ $(ECO1_RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; rm -f $@; exit 1; }

define eco1_eqcheck_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	tclsh tools/eqcheck/prepare_netlist.tcl $(ECO1_SYNTH_NETLIST) $(1)/in/ref.v scan_out
	cp $(ECO1_EQCHECK_REFERENCE).boxes $(1)/in/ref.v.boxes
	cp -r $(ECO1_SYNTH_DIR)/hints $(1)/in/hints
	sed -e "s|@LIBERTY_FILES@|$(EQCHECK_LIBERTY)|" -e "s|@GOLDEN_X@|free|" tools/eqcheck/job.yaml > $(1)/job.yaml
endef

eco1-equivalence: $(ECO1_EQCHECK_REFERENCE) $(ECO1_SYNTH_NETLIST) $(ECO1_NETLIST)
	$(call eco1_eqcheck_inputs,$(ECO1_EQCHECK_DIR)/proof)
	tclsh tools/eqcheck/prepare_netlist.tcl $(ECO1_NETLIST) $(ECO1_EQCHECK_DIR)/proof/in/net.v scan_out
	cd "$$(realpath $(ECO1_EQCHECK_DIR)/proof)" && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h 'Verdict' run.log; echo "eqcheck exit $$status"; test $$status -eq 0

eco1-equivalence-selftest: $(ECO1_EQCHECK_REFERENCE) $(ECO1_SYNTH_NETLIST) $(ECO1_NETLIST)
	$(call eco1_eqcheck_inputs,$(ECO1_EQCHECK_DIR)/selftest)
	tclsh tools/eqcheck/mutate_netlist.tcl $(ECO1_NETLIST) $(ECO1_EQCHECK_DIR)/selftest/mutant.v
	tclsh tools/eqcheck/prepare_netlist.tcl $(ECO1_EQCHECK_DIR)/selftest/mutant.v $(ECO1_EQCHECK_DIR)/selftest/in/net.v scan_out
	cd "$$(realpath $(ECO1_EQCHECK_DIR)/selftest)" && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h 'Verdict' run.log; echo "eqcheck exit $$status"; test $$status -eq 1
