# LOW-POWER GRADE: SYNTHESIS AND EQUIVALENCE
# Included by grade/g12lp/g12lp.mk once the level's sources are named;
# needs tools/grade.mk for level_eqcheck_inputs.

# The level's RTL (LP_SRC and LP_RTL_FILES from grade/g12lp/g12lp.mk), by
# the same script against the grade's constraints. The macro clock gates'
# ICGx4 is instantiated in the RTL; the script keeps it with a warning
# (OUT-012), as it keeps every instantiated cell, and infers ICGx2 alone.

LP_SYNTH_DIR := build/g12lp/synth
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/dms.v

$(LP_SYNTH_NETLIST): $(LP_SRC)/applied $(call content,tools/synth.tcl $(LP_SDC)) $(PLATFORM_M7)/derived.txt
	rm -f $@
	mkdir -p $(LP_SYNTH_DIR)
	gatesyn tools/synth.tcl $(LP_SYNTH_DIR) $(PLATFORM_M7) dms $(LP_SDC) $(LP_RTL_FILES) \
	    > $(LP_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(LP_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	cat $(LP_SYNTH_DIR)/summary.txt
	awk -v limit=$(SLVT_LIMIT_PCT) '/^SLVT share of cells/ { found = 1; share = $$5 + 0 } \
	    END { if (!found || share > limit) { print "SLVT share of cells " share "%, limit " limit "%"; exit 1 } }' \
	    $(LP_SYNTH_DIR)/summary.txt || { rm -f $@; exit 1; }

# LOW-POWER GRADE EQUIVALENCE
# As the grade's, on the level's netlists (LP_EQCHECK_NETLIST).

LP_EQCHECK_DIR := build/g12lp/eqcheck
LP_EQCHECK_REFERENCE := $(LP_EQCHECK_DIR)/reference/dms.ref.v

.PHONY: g12lp-equivalence g12lp-equivalence-selftest

$(LP_EQCHECK_REFERENCE): $(LP_SRC)/applied $(PLATFORM_M7)/derived.txt
	rm -f $@
	mkdir -p $(@D)
	gatesyn ref --top dms $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	    --findings $@.found -o $@ $(LP_RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -n 20 $(@D)/ref.log; rm -f $@; exit 1; }

g12lp-equivalence: $(LP_EQCHECK_REFERENCE) $(LP_SYNTH_NETLIST) $(LP_EQCHECK_NETLIST)
	$(call level_eqcheck_inputs,$(LP_EQCHECK_DIR)/proof,$(LP_EQCHECK_REFERENCE),$(LP_SYNTH_DIR))
	tclsh tools/eqcheck/prepare_netlist.tcl $(LP_EQCHECK_NETLIST) $(LP_EQCHECK_DIR)/proof/in/net.v scan_out
	cd "$$(realpath $(LP_EQCHECK_DIR)/proof)" && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h 'Verdict' run.log; echo "eqcheck exit $$status"; test $$status -eq 0

g12lp-equivalence-selftest: $(LP_EQCHECK_REFERENCE) $(LP_SYNTH_NETLIST) $(LP_EQCHECK_NETLIST)
	$(call level_eqcheck_inputs,$(LP_EQCHECK_DIR)/selftest,$(LP_EQCHECK_REFERENCE),$(LP_SYNTH_DIR))
	tclsh tools/eqcheck/mutate_netlist.tcl $(LP_EQCHECK_NETLIST) $(LP_EQCHECK_DIR)/selftest/mutant.v
	tclsh tools/eqcheck/prepare_netlist.tcl $(LP_EQCHECK_DIR)/selftest/mutant.v $(LP_EQCHECK_DIR)/selftest/in/net.v scan_out
	cd "$$(realpath $(LP_EQCHECK_DIR)/selftest)" && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h 'Verdict' run.log; echo "eqcheck exit $$status"; test $$status -eq 1

# MACRO ACCESS DUTY
# The workload run of BENCH_DESIGN's RTL and bench in Verilator, at the
# bench's seed 1 as sign-off runs it, inside tests/cases/duty_trace.sv,
# which dumps the texel store and the vertex queue. scripts/macro_duty.py
# counts each macro port's accesses and clock-pin edges from the dump.

DUTY_DIR ?= build/g12/duty
DUTY_FLAGS ?=

.PHONY: macro-duty g12-duty g12lp-duty

macro-duty:
	rm -rf $(DUTY_DIR)
	mkdir -p $(DUTY_DIR)
	{ $(call design_field,["files"]); printf '%s\n' $(TB_MODELS); $(call design_field,["bench"]["files"]); } \
	  > $(DUTY_DIR)/files.f
	poppy verilate --binary --trace --timing -Wno-fatal --top-module duty_trace -f $(DUTY_DIR)/files.f \
	  tests/cases/duty_trace.sv --Mdir $(DUTY_DIR)/build -j 4 > $(DUTY_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(DUTY_DIR)/build.log; exit 1; }
	cd $(DUTY_DIR) && ./build/Vduty_trace +verilator+seed+1 +test=workload +period_ns=$(BENCH_PERIOD) > workload.log 2>&1; \
	  status=$$?; grep -E '^(FIGURE cycles|BENCH)' workload.log; [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' workload.log \
	  && ! grep -q 'BENCH FAIL' workload.log
	python3 scripts/macro_duty.py $(DUTY_DIR)/workload.vcd --out $(DUTY_DIR)/duty.tsv $(DUTY_FLAGS)
	rm $(DUTY_DIR)/workload.vcd

g12-duty: $(G12_SRC)/applied
	$(MAKE) --no-print-directory macro-duty BENCH_DESIGN=$(G12_DESIGN) DUTY_DIR=$(G12)/duty

g12lp-duty: $(LP_SRC)/applied
	$(MAKE) --no-print-directory macro-duty BENCH_DESIGN=$(LP_DESIGN) DUTY_DIR=$(LP)/duty DUTY_FLAGS=--gated

# The grade's ungated macros must fail the gated count.
.PHONY: macro-duty-selftest
macro-duty-selftest: $(G12_SRC)/applied
	if $(MAKE) --no-print-directory macro-duty BENCH_DESIGN=$(G12_DESIGN) DUTY_DIR=$(G12)/duty_selftest DUTY_FLAGS=--gated \
	    > $(G12)/duty_selftest.log 2>&1; then \
	  echo "the gated count passed the grade's ungated macros"; exit 1; \
	fi
	grep '^macro_duty: 12 gated pins' $(G12)/duty_selftest.log
