# BENCH OF DMS-LITE
# The level's bench takes the slot count, the vertices that the queue takes
# before vtx_ready falls and the ID 0x444D4C01 as its own literals. Its copy
# on release 2.4's RTL and macro models, with every patch of the level but
# deriv/lite/rtl.patch, stands under build/lite/selftest and must fail all
# three checks.

LITE_SELFTEST = $(LITE)/selftest
LITE_SELFTEST_SRC = $(LITE_SELFTEST)/src
LITE_SELFTEST_PATCHES = $(filter-out deriv/lite/rtl.patch,$(LITE_PATCHES))
LITE_BENCH = $(LITE)/bench_runs
LITE_BENCH_SEED ?= 1
LITE_FILL_TIME = $(LITE)/fill_time

$(LITE_SELFTEST_SRC)/applied: $(call content,$(LITE_SELFTEST_PATCHES) $(RTL_FILES) $(TB_FILES))
	rm -rf $(LITE_SELFTEST_SRC)
	mkdir -p $(LITE_SELFTEST_SRC)
	cp -r rtl tb $(LITE_SELFTEST_SRC)/
	for patch in $(LITE_SELFTEST_PATCHES); do \
	  if [ -s $$patch ]; then patch -s -p1 --no-backup-if-mismatch -d $(LITE_SELFTEST_SRC) < $$patch || exit 1; fi; \
	done
	touch $@

# lite_files: the level's file list with its sources taken from folder $(1)
# and the cell and macro models $(2).
lite_files = { $(call design_field,["files"]) | sed 's|^$(LITE_SRC)/|$(1)/|'; printf '%s\n' $(2); \
	$(call design_field,["bench"]["files"]) | sed 's|^$(LITE_SRC)/|$(1)/|'; }

# lite_bench_run: file list, log, then the plusargs. A run passes on a last
# line BENCH PASS with no BENCH FAIL before it.
lite_bench_run = $(call simulate_random,$(1),dms_tb,dms,$(LITE_BENCH_SEED)) $(3) +period_ns=$(BENCH_PERIOD) > $(2) 2>&1; \
	[ "$$(tail -n 1 $(2))" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)

.PHONY: lite-bench-selftest lite-bench lite-fill-time

# SELF-TEST ON RELEASE 2.4
# slot_churn must fail on the descriptor that six slots take, backpressure
# on the queue of 128 entries and apb_regs on the ID. Every error that
# backpressure prints must be the queue's.

LITE_SLOT_MISS = 5 descriptors accepted with every slot live and the vertices held, expected 4
LITE_QUEUE_MISS = vtx_ready fell after 131 vertices with no slot resident and 131 were taken, expected 67
LITE_ID_MISS = ID reads 444d5302, expected 444d4c01

lite-bench-selftest: BENCH_DESIGN = $(LITE_DESIGN)
lite-bench-selftest: SIM_TIMEOUT = 60
lite-bench-selftest: $(LITE_SELFTEST_SRC)/applied
	$(call lite_files,$(LITE_SELFTEST_SRC),$(TB_MODELS)) > $(LITE_SELFTEST)/files.f
	status=0; \
	for case in "slot_churn:$(LITE_SLOT_MISS)" "backpressure:$(LITE_QUEUE_MISS)" "apb_regs:$(LITE_ID_MISS)"; do \
	  test=$${case%%:*}; miss=$${case#*:}; log=$(LITE_SELFTEST)/$$test.log; \
	  if $(call lite_bench_run,$(LITE_SELFTEST)/files.f,$$log,+test=$$test); then \
	    echo "the bench passed $$test on release 2.4's RTL"; status=1; \
	  elif ! grep -q "^ERROR .*$$miss" $$log; then \
	    grep -m 2 '^ERROR' $$log; echo "the bench failed $$test on release 2.4's RTL, but not on '$$miss'"; status=1; \
	  else \
	    echo "expected: $$test failed on release 2.4's RTL: $$(grep -m 1 "^ERROR .*$$miss" $$log)"; \
	  fi; \
	done; \
	others=$$(grep '^ERROR' $(LITE_SELFTEST)/backpressure.log | grep -v -c "$(LITE_QUEUE_MISS)"); \
	if [ "$$others" != 0 ] || ! grep -q '^SUMMARY backpressure: .* 0 mismatches' $(LITE_SELFTEST)/backpressure.log; then \
	  grep '^ERROR' $(LITE_SELFTEST)/backpressure.log | grep -v -m 2 "$(LITE_QUEUE_MISS)"; \
	  echo "backpressure failed on release 2.4's RTL for more than the queue"; status=1; \
	fi; \
	exit $$status

# RUNS OF THE DESIGN FILE

lite-bench: BENCH_DESIGN = $(LITE_DESIGN)
lite-bench: SIM_TIMEOUT = 60
lite-bench: $(LITE_SRC)/applied
	mkdir -p $(LITE_BENCH)
	$(call lite_files,$(LITE_SRC),$(LITE_TB_MODELS)) > $(LITE_BENCH)/files.f
	runs=0; failed=0; \
	while read -r args; do \
	  runs=$$((runs + 1)); log=$(LITE_BENCH)/$$(printf '%s' "$${args#+test=}" | tr -c 'A-Za-z0-9_' '_').log; \
	  if $(call lite_bench_run,$(LITE_BENCH)/files.f,$$log,$$args); then \
	    echo "PASS $$args"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$args, $$(grep -c '^ERROR' $$log) errors: $$(grep -m 1 -A 1 '^ERROR' $$log | tr -s ' \n' ' ' || tail -n 1 $$log)"; \
	  fi; \
	done < <($(call design_field,["bench"]["plusargs"])); \
	echo "lite-bench: $$((runs - failed)) of $$runs runs passed at seed $(LITE_BENCH_SEED) ($(LITE_BENCH))"; \
	[ $$runs -gt 0 ] && [ $$failed -eq 0 ]

# FILL TIME
# fill_limit and the workload on release 2.4's RTL and on the level's.
# Every run must pass.

LITE_FIGURES = fill_time_r10_cycles:fill_limit fill_time_r30_cycles:fill_limit cycles:workload \
	resident_vertices:workload resident_cycles:workload resident_latency_cycles:workload

lite-fill-time: BENCH_DESIGN = $(LITE_DESIGN)
lite-fill-time: SIM_TIMEOUT = 60
lite-fill-time: $(LITE_SELFTEST_SRC)/applied $(LITE_SRC)/applied
	mkdir -p $(LITE_FILL_TIME)
	$(call lite_files,$(LITE_SELFTEST_SRC),$(TB_MODELS)) > $(LITE_FILL_TIME)/release_2_4.f
	$(call lite_files,$(LITE_SRC),$(LITE_TB_MODELS)) > $(LITE_FILL_TIME)/lite.f
	for design in release_2_4 lite; do \
	  for test in fill_limit workload; do \
	    log=$(LITE_FILL_TIME)/$${test}_$$design.log; \
	    $(call lite_bench_run,$(LITE_FILL_TIME)/$$design.f,$$log,+test=$$test) \
	      || { grep -m 3 '^ERROR' $$log; echo "$$test failed on the RTL of $$design ($$log)"; exit 1; }; \
	  done; \
	done
	figure() { awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name { value = $$3 } END { if (value == "") exit 1; print value }' $$2; }; \
	{ printf '%-40s %12s %12s\n' figure release_2.4 dms-lite; \
	  for row in $(LITE_FIGURES); do \
	    name=$${row%%:*}; test=$${row##*:}; \
	    old=$$(figure $$name $(LITE_FILL_TIME)/$${test}_release_2_4.log) && new=$$(figure $$name $(LITE_FILL_TIME)/$${test}_lite.log) \
	      || { echo "no FIGURE $$name in the $$test runs" >&2; exit 1; }; \
	    printf '%-40s %12s %12s\n' "$$name ($$test)" $$old $$new; \
	  done; } > $(LITE)/fill_time.txt.new
	mv $(LITE)/fill_time.txt.new $(LITE)/fill_time.txt
	cat $(LITE)/fill_time.txt
