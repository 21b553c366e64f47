# COST-REDUCED OUTLINE: EQUIVALENCE
# Included by grade/g12cr/g12cr.mk. The level's netlists against the
# low-power grade's reference and synthesis, which it shares.

CR_EQCHECK_DIR := build/g12cr/eqcheck

.PHONY: g12cr-equivalence g12cr-equivalence-selftest

g12cr-equivalence: $(LP_EQCHECK_REFERENCE) $(LP_SYNTH_NETLIST) $(CR_EQUIVALENCE_NETLIST)
	$(call level_eqcheck_inputs,$(CR_EQCHECK_DIR)/proof,$(LP_EQCHECK_REFERENCE),$(LP_SYNTH_DIR))
	tclsh tools/eqcheck/prepare_netlist.tcl $(CR_EQUIVALENCE_NETLIST) $(CR_EQCHECK_DIR)/proof/in/net.v scan_out
	cd "$$(realpath $(CR_EQCHECK_DIR)/proof)" && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h 'Verdict' run.log; echo "eqcheck exit $$status"; test $$status -eq 0

g12cr-equivalence-selftest: $(LP_EQCHECK_REFERENCE) $(LP_SYNTH_NETLIST) $(CR_EQUIVALENCE_NETLIST)
	$(call level_eqcheck_inputs,$(CR_EQCHECK_DIR)/selftest,$(LP_EQCHECK_REFERENCE),$(LP_SYNTH_DIR))
	tclsh tools/eqcheck/mutate_netlist.tcl $(CR_EQUIVALENCE_NETLIST) $(CR_EQCHECK_DIR)/selftest/mutant.v
	tclsh tools/eqcheck/prepare_netlist.tcl $(CR_EQCHECK_DIR)/selftest/mutant.v $(CR_EQCHECK_DIR)/selftest/in/net.v scan_out
	cd "$$(realpath $(CR_EQCHECK_DIR)/selftest)" && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h 'Verdict' run.log; echo "eqcheck exit $$status"; test $$status -eq 1
