# DERIVATIVE WITH OTHER MEMORIES: SYNTHESIS
# Included by deriv/lite/lite.mk once the level's sources are named. The
# level's RTL by the same script, with its own macros.

LITE_SYNTH_DIR := build/lite/synth
LITE_SYNTH_NETLIST := $(LITE_SYNTH_DIR)/dms.v

$(LITE_SYNTH_NETLIST): SYNTH_MACROS = $(LITE_MACROS)
$(LITE_SYNTH_NETLIST): $(LITE_SRC)/applied $(call content,tools/synth.tcl $(LITE_SDC)) $(PLATFORM_M7)/derived.txt
	rm -f $@
	mkdir -p $(LITE_SYNTH_DIR)
	gatesyn tools/synth.tcl $(LITE_SYNTH_DIR) $(PLATFORM_M7) dms $(LITE_SDC) $(LITE_RTL_FILES) \
	    > $(LITE_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(LITE_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	cat $(LITE_SYNTH_DIR)/summary.txt
	awk -v limit=$(SLVT_LIMIT_PCT) '/^SLVT share of cells/ { found = 1; share = $$5 + 0 } \
	    END { if (!found || share > limit) { print "SLVT share of cells " share "%, limit " limit "%"; exit 1 } }' \
	    $(LITE_SYNTH_DIR)/summary.txt || { rm -f $@; exit 1; }

# EQUIVALENCE
# The level's netlists (LITE_EQUIVALENCE_NETLIST) against a reference
# written from its own RTL, with its own macros among the libraries.

LITE_EQCHECK_DIR := build/lite/eqcheck
LITE_EQCHECK_REFERENCE := $(LITE_EQCHECK_DIR)/reference/dms.ref.v

.PHONY: lite-equivalence lite-equivalence-selftest

$(LITE_EQCHECK_REFERENCE) lite-equivalence lite-equivalence-selftest: SYNTH_MACROS = $(LITE_MACROS)

$(LITE_EQCHECK_REFERENCE): $(LITE_SRC)/applied $(PLATFORM_M7)/derived.txt
	rm -f $@
	mkdir -p $(@D)
	gatesyn ref --top dms $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	    --findings $@.found -o $@ $(LITE_RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; rm -f $@; exit 1; }

lite-equivalence: $(LITE_EQCHECK_REFERENCE) $(LITE_SYNTH_NETLIST) $(LITE_EQUIVALENCE_NETLIST)
	$(call level_eqcheck_inputs,$(LITE_EQCHECK_DIR)/proof,$(LITE_EQCHECK_REFERENCE),$(LITE_SYNTH_DIR))
	tclsh tools/eqcheck/prepare_netlist.tcl $(LITE_EQUIVALENCE_NETLIST) $(LITE_EQCHECK_DIR)/proof/in/net.v scan_out
	cd "$$(realpath $(LITE_EQCHECK_DIR)/proof)" && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h 'Verdict' run.log; echo "eqcheck exit $$status"; test $$status -eq 0

lite-equivalence-selftest: $(LITE_EQCHECK_REFERENCE) $(LITE_SYNTH_NETLIST) $(LITE_EQUIVALENCE_NETLIST)
	$(call level_eqcheck_inputs,$(LITE_EQCHECK_DIR)/selftest,$(LITE_EQCHECK_REFERENCE),$(LITE_SYNTH_DIR))
	tclsh tools/eqcheck/mutate_netlist.tcl $(LITE_EQUIVALENCE_NETLIST) $(LITE_EQCHECK_DIR)/selftest/mutant.v
	tclsh tools/eqcheck/prepare_netlist.tcl $(LITE_EQCHECK_DIR)/selftest/mutant.v $(LITE_EQCHECK_DIR)/selftest/in/net.v scan_out
	cd "$$(realpath $(LITE_EQCHECK_DIR)/selftest)" && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h 'Verdict' run.log; echo "eqcheck exit $$status"; test $$status -eq 1
