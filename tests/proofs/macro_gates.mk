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

# GATE FAULT LIST
# Each fault of tests/cases/gate_faults.txt (name, patch, proof units with
# the fault's own registers, the checks that must kill it, description) is
# its patch on a copy of the level's RTL. The copy goes through the workload
# run, which gives the bench's verdict and the messages of
# gate_open_on_access and needed_bank_read, the macro gate proof on the
# units that the patch changes, and the gated duty count. The unfaulted
# level goes first and must pass every check. A fault that no check kills
# is reported as SURVIVED and fails the target, as does a fault that one of
# its listed checks misses.

LP_FAULTS = build/faults_g12lp
LP_FAULT_LIST = tests/cases/gate_faults.txt

FAULT ?= level
FAULT_DIR = $(LP_FAULTS)/$(FAULT)
FAULT_ENTRY = $(shell awk '$$1 == "$(FAULT)"' $(LP_FAULT_LIST))
FAULT_PATCH = $(word 2,$(FAULT_ENTRY))
FAULT_PROOF = $(if $(FAULT_ENTRY),$(word 3,$(FAULT_ENTRY)),texel_store+texel_store_grade+vertex_queue)
FAULT_KILLS = $(subst $(comma), ,$(word 4,$(FAULT_ENTRY)))
FAULT_UNITS = $(subst +, ,$(word 1,$(subst :, ,$(FAULT_PROOF))))
FAULT_REGISTERS = $(subst +, ,$(word 2,$(subst :, ,$(FAULT_PROOF))))

.PHONY: g12lp-faults g12lp-fault g12lp-faults-selftest

g12lp-faults: $(G12_SRC)/applied $(LP_SRC)/applied
	rm -rf $(LP_FAULTS)
	mkdir -p $(LP_FAULTS)
	start=$$(date +%s); status=0; \
	for fault in level $$(awk '{ print $$1 }' $(LP_FAULT_LIST)); do \
	  echo "$$fault:"; $(MAKE) -s --no-print-directory g12lp-fault FAULT=$$fault < /dev/null || status=1; \
	done; \
	echo "g12lp-faults: $$(awk '{ print $$1 }' $(LP_FAULT_LIST) | wc -l) faults and the level in $$(( $$(date +%s) - start )) s"; \
	for fault in level $$(awk '{ print $$1 }' $(LP_FAULT_LIST)); do \
	  cat $(LP_FAULTS)/$$fault/outcome 2>/dev/null || echo "BROKEN $$fault: a check could not run"; \
	done; \
	exit $$status

g12lp-fault: BENCH_DESIGN = $(LP_DESIGN)
g12lp-fault: SIM_TIMEOUT = 120
g12lp-fault:
	test $(FAULT) = level || test -f "tests/cases/$(FAULT_PATCH)" || { echo "no patch for $(FAULT) in $(LP_FAULT_LIST)"; exit 1; }
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	cp -r $(LP_SRC)/rtl $(FAULT_DIR)/rtl
	$(if $(FAULT_PATCH),patch -s -p1 --no-backup-if-mismatch -d $(FAULT_DIR) < tests/cases/$(FAULT_PATCH))
	{ $(call design_field,["files"]) | sed 's|^$(LP_SRC)/rtl/|$(FAULT_DIR)/rtl/|'; printf '%s\n' $(TB_MODELS); \
	  $(call design_field,["bench"]["files"]); } > $(FAULT_DIR)/files.f

# WORKLOAD RUN
	log=$(FAULT_DIR)/workload.log; checks=$(FAULT_DIR)/checks; \
	$(SIMULATE) -f $(FAULT_DIR)/files.f --top dms_tb --seed 1 +test=workload +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	status=$$?; verdict=$$(tail -n 1 $$log); \
	if [ $$status -gt 1 ] || { [ "$$verdict" != "BENCH PASS" ] && [ "$$verdict" != "BENCH FAIL" ]; }; then \
	  echo "$(FAULT): the workload run gave exit $$status without the bench's verdict ($$log)"; exit 1; \
	fi; \
	gate=$$(grep -c 'gate_open_on_access: macro enable' $$log); \
	needed=$$(grep -c 'which is not read' $$log); \
	if [ $$status -ne 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ $$gate -eq 0 ] && [ $$needed -eq 0 ]; then \
	  echo "$(FAULT): the workload run gave exit $$status with no failure of the bench or the gate checks ($$log)"; exit 1; \
	fi; \
	if [ "$$verdict" = "BENCH FAIL" ]; then \
	  echo "bench killed: $$(grep -m 1 '^SUMMARY' $$log), first $$(grep -m 1 '^ERROR [0-9]' $$log)" > $$checks; \
	else \
	  echo "bench passed: $$(grep -m 1 '^SUMMARY' $$log)" > $$checks; \
	fi; \
	if [ $$gate -gt 0 ]; then \
	  echo "gate_open_on_access killed: $$gate failures, first $$(grep -m 1 'gate_open_on_access: macro enable' $$log)" >> $$checks; \
	else \
	  echo "gate_open_on_access passed: no failure in the workload run" >> $$checks; \
	fi; \
	if [ $$needed -gt 0 ]; then \
	  echo "needed_bank_read killed: $$needed failures, first $$(grep -m 1 'which is not read' $$log)" >> $$checks; \
	else \
	  echo "needed_bank_read passed: no failure in the workload run" >> $$checks; \
	fi

# MACRO GATE PROOF
	log=$(FAULT_DIR)/proof.log; checks=$(FAULT_DIR)/checks; \
	if [ "$(FAULT_PROOF)" = - ]; then \
	  echo "proof not run: the patch changes neither the texel store nor the vertex queue" >> $$checks; \
	else \
	  python3 tests/proofs/macro_gates.py --grade-rtl $(G12_SRC)/rtl --level-rtl $(LP_SRC)/rtl --gated-rtl $(FAULT_DIR)/rtl \
	    --out $(FAULT_DIR) --name proof --units $(FAULT_UNITS) $(if $(FAULT_REGISTERS),--fault-registers $(FAULT_REGISTERS)) \
	    > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q '^macro_gates: .* NOT EQUAL' $$log; then \
	    echo "proof killed: $$(grep -m 1 '^macro_gates: .* NOT EQUAL' $$log)" >> $$checks; \
	  elif [ $$status -eq 0 ] && [ "$$(grep -c '^macro_gates: .* PROVED' $$log)" = $(words $(FAULT_UNITS)) ]; then \
	    echo "proof passed: PROVED EQUAL for $$(sed -n 's/^macro_gates: \([a-z_]*\) gated .* PROVED .*/\1/p' $$log | paste -sd ' ' -)" \
	      >> $$checks; \
	  else \
	    echo "$(FAULT): the macro gate proof gave exit $$status, $$(tail -n 1 $$log)"; exit 1; \
	  fi; \
	fi

# GATED DUTY COUNT
# The count reads only a workload run that passes the bench. The simulator
# that dumps the macros stops at the first failed assertion, so the count
# runs on a copy with gate_open_on_access taken out
# (tests/cases/gate_check_off.patch), to be judged apart from the gate check.
	log=$(FAULT_DIR)/duty.log; checks=$(FAULT_DIR)/checks; \
	if ! grep -q '^bench passed' $$checks; then \
	  echo "duty not run: the count reads only a workload run that passes the bench" >> $$checks; \
	elif ! { mkdir -p $(FAULT_DIR)/duty_copy && cp -r $(FAULT_DIR)/rtl $(FAULT_DIR)/duty_copy/rtl \
	    && { ! grep -q 'gate_open_on_access :' $(FAULT_DIR)/duty_copy/rtl/dms_macro_clock_gate.sv \
	      || patch -s -p1 --no-backup-if-mismatch -d $(FAULT_DIR)/duty_copy < tests/cases/gate_check_off.patch; } \
	    && sed 's|"$(LP_SRC)/rtl/|"$(FAULT_DIR)/duty_copy/rtl/|' $(LP_DESIGN) > $(FAULT_DIR)/duty_copy/design.json; }; then \
	  echo "$(FAULT): no copy for the duty count"; exit 1; \
	elif $(MAKE) --no-print-directory macro-duty BENCH_DESIGN=$(FAULT_DIR)/duty_copy/design.json DUTY_DIR=$(FAULT_DIR)/duty \
	    DUTY_FLAGS=--gated > $$log 2>&1; then \
	  echo "duty passed: each of the 12 gated pins sees exactly its accesses" >> $$checks; \
	elif grep -q '^macro_duty: [0-9]* gated pins see other edges than their accesses' $$log; then \
	  echo "duty killed: $$(grep -m 1 '^macro_duty: [0-9]* gated pins' $$log), $$(grep -m 1 'rclk: ' $$log)" >> $$checks; \
	else \
	  echo "$(FAULT): the duty count could not run ($$log)"; tail -n 5 $$log; exit 1; \
	fi

# OUTCOME
	checks=$(FAULT_DIR)/checks; outcome=$(FAULT_DIR)/outcome; \
	sed 's/^/  /' $$checks; \
	killed=$$(awk '$$2 == "killed:" { print $$1 }' $$checks | paste -sd ' ' -); \
	missed=$$(for check in $(FAULT_KILLS); do echo " $$killed " | grep -q " $$check " || echo $$check; done | paste -sd ' ' -); \
	status=1; \
	passed=$$(awk '$$2 == "passed:" { print $$1 }' $$checks | paste -sd ' ' -); \
	if [ $(FAULT) = level ] && [ "$$passed" != "bench gate_open_on_access needed_bank_read proof duty" ]; then \
	  echo "FAILED level: only $$passed pass the unfaulted level" > $$outcome; \
	elif [ $(FAULT) = level ]; then \
	  status=0; echo "PASSED level: $$passed" > $$outcome; \
	elif [ -z "$$killed" ]; then \
	  echo "SURVIVED $(FAULT): killed by no check, listed for $(FAULT_KILLS)" > $$outcome; \
	elif [ -n "$$missed" ]; then \
	  echo "KILLED $(FAULT) by $$killed, but missed by $$missed, which the list expects to kill it" > $$outcome; \
	else \
	  status=0; echo "KILLED $(FAULT) by $$killed (listed: $(FAULT_KILLS))" > $$outcome; \
	fi; \
	cat $$outcome; \
	exit $$status

# A copy with gate_open_on_access taken out and nothing else changed moves
# no macro edge, so every check passes it: it must come out SURVIVED, and
# its run must fail.
LP_FAULTS_SELFTEST = $(LP_FAULTS)/selftest

g12lp-faults-selftest: $(G12_SRC)/applied $(LP_SRC)/applied
	rm -rf $(LP_FAULTS_SELFTEST)
	mkdir -p $(LP_FAULTS_SELFTEST)
	echo "gate_check_off gate_check_off.patch vertex_queue gate_open_on_access The gate check taken out." \
	  > $(LP_FAULTS_SELFTEST)/list.txt
	if $(MAKE) -s --no-print-directory g12lp-fault FAULT=gate_check_off LP_FAULTS=$(LP_FAULTS_SELFTEST) \
	    LP_FAULT_LIST=$(LP_FAULTS_SELFTEST)/list.txt > $(LP_FAULTS_SELFTEST)/run.log 2>&1 < /dev/null; then \
	  echo "the fault list passed a fault that no check kills"; exit 1; \
	fi
	grep '^SURVIVED gate_check_off: killed by no check' $(LP_FAULTS_SELFTEST)/run.log \
	  || { tail -n 5 $(LP_FAULTS_SELFTEST)/run.log; echo "the fault list failed the copy for another reason"; exit 1; }
