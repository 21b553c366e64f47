# MACRO CLOCK GATE PROOFS
# tests/proofs/macro_gates.py proves that the level's texel store and
# vertex queue, with their macro clocks behind the clock gates, give the
# outputs of the ungated ones from one arbitrary start with equal memories,
# under free inputs and a free scan_en. The self-test must fail the copy
# of tests/cases/gate_reads_only.patch, whose bank gates open on reads
# only, and the copy whose queue write gates open on reads.

MACRO_GATES = build/proof/macro_gates
MACRO_GATES_PROOF = python3 tests/proofs/macro_gates.py --grade-rtl $(G12_SRC)/rtl --level-rtl $(LP_SRC)/rtl \
	--out $(MACRO_GATES)
MACRO_GATES_READS_ONLY = $(MACRO_GATES)/gate_reads_only

.PHONY: proof-macro-gates proof-macro-gates-selftest g12lp-gate-assertion-selftest

proof-macro-gates: $(G12_SRC)/applied $(LP_SRC)/applied
	$(MACRO_GATES_PROOF)

proof-macro-gates-selftest: $(G12_SRC)/applied $(LP_SRC)/applied
	rm -rf $(MACRO_GATES_READS_ONLY)
	mkdir -p $(MACRO_GATES_READS_ONLY)/src
	cp -r $(LP_SRC)/rtl $(MACRO_GATES_READS_ONLY)/src/rtl
	patch -s -p1 --no-backup-if-mismatch -d $(MACRO_GATES_READS_ONLY)/src < tests/cases/gate_reads_only.patch
	log=$(MACRO_GATES_READS_ONLY)/proof.log; \
	$(MACRO_GATES_PROOF) --gated-rtl $(MACRO_GATES_READS_ONLY)/src/rtl --name gate_reads_only --units texel_store \
	  > $$log 2>&1; status=$$?; \
	tail -n 1 $$log; \
	if [ $$status -ne 1 ] || ! grep -q '^macro_gates: texel_store gated against ungated .* NOT EQUAL' $$log; then \
	  echo "macro gate proof gave exit $$status on the copy whose bank gates open on reads only, not 1"; exit 1; \
	fi
	log=$(MACRO_GATES)/write-gate-on-read.log; \
	$(MACRO_GATES_PROOF) --fault write-gate-on-read --units vertex_queue > $$log 2>&1; status=$$?; \
	tail -n 1 $$log; \
	if [ $$status -ne 1 ] || ! grep -q '^macro_gates: vertex_queue gated against ungated .* NOT EQUAL' $$log; then \
	  echo "macro gate proof gave exit $$status on the copy whose queue write gates open on reads, not 1"; exit 1; \
	fi
	echo "macro gate proof failed both copies with a trace"

# GATE ASSERTION SELF-TEST
# The workload run on the level must pass without a gate error, and on
# the copy of tests/cases/gate_reads_only.patch, whose bank gates miss
# every fill write, it must end with gate_open_on_access failing.

LP_GATE_READS_ONLY = $(LP)/gate_reads_only

g12lp-gate-assertion-selftest: BENCH_DESIGN = $(LP_DESIGN)
g12lp-gate-assertion-selftest: SIM_TIMEOUT = 120
g12lp-gate-assertion-selftest: $(LP_SRC)/applied
	rm -rf $(LP_GATE_READS_ONLY)
	mkdir -p $(LP_GATE_READS_ONLY)
	cp -r $(LP_SRC)/rtl $(LP_GATE_READS_ONLY)/rtl
	patch -s -p1 --no-backup-if-mismatch -d $(LP_GATE_READS_ONLY) < tests/cases/gate_reads_only.patch
	{ $(call design_field,["files"]); printf '%s\n' $(TB_MODELS); $(call design_field,["bench"]["files"]); } \
	  > $(LP_GATE_READS_ONLY)/level.f
	sed 's|^$(LP_SRC)/rtl/|$(LP_GATE_READS_ONLY)/rtl/|' $(LP_GATE_READS_ONLY)/level.f > $(LP_GATE_READS_ONLY)/files.f
	log=$(LP_GATE_READS_ONLY)/level.log; \
	$(SIMULATE) -f $(LP_GATE_READS_ONLY)/level.f --top dms_tb --seed 1 +test=workload +period_ns=$(BENCH_PERIOD) \
	  > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || grep -q 'macro clock gate' $$log; then \
	  echo "the level's workload run gave exit $$status and $$(tail -n 1 $$log), $$(grep -c 'macro clock gate' $$log) gate errors"; \
	  exit 1; \
	fi
	echo "the level's workload run passed without a gate error"
	log=$(LP_GATE_READS_ONLY)/workload.log; \
	$(SIMULATE) -f $(LP_GATE_READS_ONLY)/files.f --top dms_tb --seed 1 +test=workload +period_ns=$(BENCH_PERIOD) \
	  > $$log 2>&1; \
	grep -m 1 'macro clock gate' $$log; \
	if ! grep -q '^ERROR.*macro clock gate .*: macro enable 1 at the last edge, gated edge 0' $$log; then \
	  echo "gate_open_on_access never failed on the copy whose bank gates open on reads only"; \
	  grep -m 1 '^SUMMARY' $$log; tail -n 1 $$log; exit 1; \
	fi
	echo "gate_open_on_access failed the copy whose bank gates open on reads only"
