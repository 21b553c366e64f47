# GRADE SYNTHESIS
# The grade's RTL (G12_SRC and G12_RTL_FILES from grade/g12/g12.mk),
# synthesized by the release's script against the grade's constraints.

G12_SYNTH_DIR := build/g12/synth
G12_SYNTH_NETLIST := $(G12_SYNTH_DIR)/dms.v

$(G12_SYNTH_NETLIST): $(G12_SRC)/applied $(call content,tools/synth.tcl $(G12_SDC)) $(PLATFORM_M7)/derived.txt
	rm -f $@
	mkdir -p $(G12_SYNTH_DIR)
	gatesyn tools/synth.tcl $(G12_SYNTH_DIR) $(PLATFORM_M7) dms $(G12_SDC) $(G12_RTL_FILES) \
	    > $(G12_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(G12_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	cat $(G12_SYNTH_DIR)/summary.txt
	awk -v limit=$(SLVT_LIMIT_PCT) '/^SLVT share of cells/ { found = 1; share = $$5 + 0 } \
	    END { if (!found || share > limit) { print "SLVT share of cells " share "%, limit " limit "%"; exit 1 } }' \
	    $(G12_SYNTH_DIR)/summary.txt || { rm -f $@; exit 1; }

# GRADE EQUIVALENCE
# A netlist of the grade's layout (G12_EQCHECK_NETLIST) against a reference
# written from the grade's RTL, with scan held off and scan_out taken off
# both. The self-test inverts one gate of the same netlist.

G12_EQCHECK_DIR := build/g12/eqcheck
G12_EQCHECK_REFERENCE := $(G12_EQCHECK_DIR)/reference/dms.ref.v

.PHONY: g12-equivalence g12-equivalence-selftest

$(G12_EQCHECK_REFERENCE): $(G12_SRC)/applied $(PLATFORM_M7)/derived.txt
	rm -f $@
	mkdir -p $(@D)
	gatesyn ref --top dms $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	    --findings $@.found -o $@ $(G12_RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; rm -f $@; exit 1; }

# $(1) the job's folder, $(2) the reference, $(3) the synthesis folder.
define level_eqcheck_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2) $(1)/in/ref.v
	cp $(2).boxes $(1)/in/ref.v.boxes
	cp -r $(3)/hints $(1)/in/hints
	golden_x=free; \
	if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(2).found; then golden_x=dont_care; fi; \
	sed -e "s|@LIBERTY_FILES@|$(EQCHECK_LIBERTY)|" -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck/job.yaml > $(1)/job.yaml
endef
g12_eqcheck_inputs = $(call level_eqcheck_inputs,$(1),$(G12_EQCHECK_REFERENCE),$(G12_SYNTH_DIR))

g12-equivalence: $(G12_EQCHECK_REFERENCE) $(G12_SYNTH_NETLIST) $(G12_EQCHECK_NETLIST)
	$(call g12_eqcheck_inputs,$(G12_EQCHECK_DIR)/proof)
	tclsh tools/eqcheck/prepare_netlist.tcl $(G12_EQCHECK_NETLIST) $(G12_EQCHECK_DIR)/proof/in/net.v scan_out
	cd "$$(realpath $(G12_EQCHECK_DIR)/proof)" && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h 'Verdict' run.log; echo "eqcheck exit $$status"; test $$status -eq 0

g12-equivalence-selftest: $(G12_EQCHECK_REFERENCE) $(G12_SYNTH_NETLIST) $(G12_EQCHECK_NETLIST)
	$(call g12_eqcheck_inputs,$(G12_EQCHECK_DIR)/selftest)
	tclsh tools/eqcheck/mutate_netlist.tcl $(G12_EQCHECK_NETLIST) $(G12_EQCHECK_DIR)/selftest/mutant.v
	tclsh tools/eqcheck/prepare_netlist.tcl $(G12_EQCHECK_DIR)/selftest/mutant.v $(G12_EQCHECK_DIR)/selftest/in/net.v scan_out
	cd "$$(realpath $(G12_EQCHECK_DIR)/selftest)" && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h 'Verdict' run.log; echo "eqcheck exit $$status"; test $$status -eq 1

