# BENCH OF ECO 2
# The level's bench holds the block to 16 fill requests outstanding and
# expects the ID 0x444D5302. Its copy on release 2.3's RTL, with every patch
# of the level but eco/eco2/rtl.patch, stands under build/eco2/selftest and
# must fail both checks.

ECO2_SELFTEST = $(ECO2)/selftest
ECO2_SELFTEST_SRC = $(ECO2_SELFTEST)/src
ECO2_SELFTEST_PATCHES = $(LP_PATCHES) eco/eco2/tb.patch
ECO2_FILL_TIME = $(ECO2)/fill_time

$(ECO2_SELFTEST_SRC)/applied: $(call content,$(ECO2_SELFTEST_PATCHES) $(RTL_FILES) $(TB_FILES))
	rm -rf $(ECO2_SELFTEST_SRC)
	mkdir -p $(ECO2_SELFTEST_SRC)
	cp -r rtl tb $(ECO2_SELFTEST_SRC)/
	for patch in $(ECO2_SELFTEST_PATCHES); do \
	  if [ -s $$patch ]; then patch -s -p1 --no-backup-if-mismatch -d $(ECO2_SELFTEST_SRC) < $$patch || exit 1; fi; \
	done
	touch $@

# eco2_files: the level's file list with its sources taken from folder $(1).
eco2_files = { $(call design_field,["files"]) | sed 's|^$(ECO2_SRC)/|$(1)/|'; printf '%s\n' $(TB_MODELS); \
	$(call design_field,["bench"]["files"]) | sed 's|^$(ECO2_SRC)/|$(1)/|'; }

# eco2_bench_run: file list, log, then the plusargs. A run passes on a last
# line BENCH PASS with no BENCH FAIL before it.
eco2_bench_run = $(call simulate_random,$(1),dms_tb,dms,1) $(3) +period_ns=$(BENCH_PERIOD) > $(2) 2>&1; \
	[ "$$(tail -n 1 $(2))" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)

.PHONY: eco2-bench-selftest eco2-fill-time eco2-bench-random

# SELF-TEST ON RELEASE 2.3
# apb_regs must fail on the ID and fill_limit on the limit, with every error
# that fill_limit prints being the limit's.

ECO2_ID_MISS = ID reads 444d5301, expected 444d5302
ECO2_LIMIT_MISS = fill requests outstanding, more than the 16 that the responder holds

eco2-bench-selftest: BENCH_DESIGN = $(ECO2_DESIGN)
eco2-bench-selftest: SIM_TIMEOUT = 60
eco2-bench-selftest: $(ECO2_SELFTEST_SRC)/applied
	$(call eco2_files,$(ECO2_SELFTEST_SRC)) > $(ECO2_SELFTEST)/files.f
	status=0; \
	for case in "apb_regs:$(ECO2_ID_MISS)" "fill_limit:$(ECO2_LIMIT_MISS)"; do \
	  test=$${case%%:*}; miss=$${case#*:}; log=$(ECO2_SELFTEST)/$$test.log; \
	  if $(call eco2_bench_run,$(ECO2_SELFTEST)/files.f,$$log,+test=$$test); then \
	    echo "the bench passed $$test on release 2.3's RTL"; status=1; \
	  elif ! grep -q "^ERROR .*$$miss" $$log; then \
	    grep -m 2 '^ERROR' $$log; echo "the bench failed $$test on release 2.3's RTL, but not on '$$miss'"; status=1; \
	  else \
	    echo "expected: $$test failed on release 2.3's RTL: $$(grep -m 1 "^ERROR .*$$miss" $$log)"; \
	  fi; \
	done; \
	others=$$(grep '^ERROR' $(ECO2_SELFTEST)/fill_limit.log | grep -v -c "$(ECO2_LIMIT_MISS)"); \
	if [ "$$others" != 0 ] || ! grep -q '^SUMMARY fill_limit: .* 0 mismatches' $(ECO2_SELFTEST)/fill_limit.log; then \
	  grep '^ERROR' $(ECO2_SELFTEST)/fill_limit.log | grep -v -m 2 "$(ECO2_LIMIT_MISS)"; \
	  echo "fill_limit failed on release 2.3's RTL for more than the limit"; status=1; \
	fi; \
	exit $$status

# FILL TIME
# fill_limit and the workload on release 2.3's RTL with the limit's check
# off, and on the level's. Every run must pass.

eco2-fill-time: BENCH_DESIGN = $(ECO2_DESIGN)
eco2-fill-time: SIM_TIMEOUT = 60
eco2-fill-time: $(ECO2_SELFTEST_SRC)/applied $(ECO2_SRC)/applied
	mkdir -p $(ECO2_FILL_TIME)
	$(call eco2_files,$(ECO2_SELFTEST_SRC)) > $(ECO2_FILL_TIME)/release_2_3.f
	$(call eco2_files,$(ECO2_SRC)) > $(ECO2_FILL_TIME)/release_2_4.f
	for release in 2_3 2_4; do \
	  off=; [ $$release = 2_4 ] || off=+fill_limit_off; \
	  for test in fill_limit workload; do \
	    log=$(ECO2_FILL_TIME)/$${test}_$$release.log; \
	    $(call eco2_bench_run,$(ECO2_FILL_TIME)/release_$$release.f,$$log,+test=$$test $$off) \
	      || { grep -m 3 '^ERROR' $$log; echo "$$test failed on release $${release/_/.}'s RTL ($$log)"; exit 1; }; \
	  done; \
	done
	figure() { awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name { value = $$3 } END { if (value == "") exit 1; print value }' $$2; }; \
	{ printf '%-36s %12s %12s\n' figure release_2.3 release_2.4; \
	  for row in fill_time_r10_cycles:fill_limit fill_time_r30_cycles:fill_limit cycles:workload; do \
	    name=$${row%%:*}; test=$${row##*:}; \
	    old=$$(figure $$name $(ECO2_FILL_TIME)/$${test}_2_3.log) && new=$$(figure $$name $(ECO2_FILL_TIME)/$${test}_2_4.log) \
	      || { echo "no FIGURE $$name in the $$test runs" >&2; exit 1; }; \
	    printf '%-36s %12s %12s\n' "$$name ($$test)" $$old $$new; \
	  done; } > $(ECO2)/fill_time.txt.new
	mv $(ECO2)/fill_time.txt.new $(ECO2)/fill_time.txt
	cat $(ECO2)/fill_time.txt

# RANDOM STARTS

eco2-bench-random: $(ECO2_SRC)/applied
	$(MAKE) --no-print-directory bench-random BENCH_DESIGN=$(ECO2_DESIGN) BENCH_RANDOM=$(ECO2)/bench_random
