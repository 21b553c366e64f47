# RESET CASES
# Directed tests of the APB reset and of a held first descriptor
# (tests/cases/reset_cases_tb.sv), run on the sources of each level that has
# its own, at that level's core clock. A level passes only if every test
# passes. The rules need each level's sources and design file from the
# includes before this one, and design_field, BENCH_PERIOD and TB_MODELS from
# the Makefile.

RESET_CASES = build/reset_cases
RESET_CASES_BENCH = tests/cases/reset_cases_tb.sv
RESET_CASES_TESTS = apb_reset_bias apb_reset_after_core_reset apb_reset_no_request culled_first_held lost_first_held
RESET_CASES_PACKAGES = (^|/)tb/dms_(model|stim)_pkg\.sv$$

# reset_cases_files: the level's design and bench packages with the path
# prefix $(1) replaced by $(2), the cell and macro models $(3) and the
# defines $(4), then the bench.
reset_cases_files = { $(if $(4),printf '%s\n' $(4);) \
	$(call design_field,["files"]) | sed 's|^$(1)|$(2)|'; printf '%s\n' $(3); \
	$(call design_field,["bench"]["files"]) | grep -E '$(RESET_CASES_PACKAGES)' | sed 's|^$(1)|$(2)|'; \
	echo $(RESET_CASES_BENCH); }

# Release 1.1 and every level after it clear the flags on a STATUS write.
reset_cases_defines = $(if $(filter release,$(1)),,+define+STATUS_WRITE_CLEARS)

# reset_cases_run: file list and results folder. Each test's line in
# verdicts.txt holds its name, 1 if it passed, and its run time in seconds.
# A test passes on exit 0 with BENCH PASS as its last line and no ERROR line.
reset_cases_run = [ "$$(grep -c -E '$(RESET_CASES_PACKAGES)' $(1))" = 2 ] \
	  || { echo "$(BENCH_DESIGN) names no model and stimulus packages"; exit 1; }; \
	: > $(2)/verdicts.txt; \
	for test in $(RESET_CASES_TESTS); do \
	  log=$(2)/$$test.log; \
	  printf '%s\n' "-f $(1)" "+test=$$test" "+period_ns=$(BENCH_PERIOD)" > $(2)/$$test.f; \
	  start=$$(date +%s); \
	  if ( $(call simulate,$(2)/$$test.f,reset_cases_tb,$$log) ) > $(2)/$$test.tail \
	      && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q -E '^ERROR|BENCH FAIL' $$log; then \
	    passed=1; \
	  else \
	    passed=0; \
	  fi; \
	  echo "$$test $$passed $$(( $$(date +%s) - start ))" >> $(2)/verdicts.txt; \
	done

# LEVELS

RESET_CASES_TARGETS = reset-cases reset-cases-eco1 reset-cases-g12 reset-cases-g12lp reset-cases-eco2 reset-cases-lite
RESET_CASES_MODELS ?= $(TB_MODELS)

.PHONY: $(RESET_CASES_TARGETS)

reset-cases: RESET_CASES_LEVEL = release
reset-cases: BENCH_DESIGN = design.json
reset-cases-eco1: RESET_CASES_LEVEL = eco1
reset-cases-eco1: BENCH_DESIGN = $(ECO1_DESIGN)
reset-cases-eco1: $(ECO1_SRC)/applied
reset-cases-g12: RESET_CASES_LEVEL = g12
reset-cases-g12: BENCH_DESIGN = $(G12_DESIGN)
reset-cases-g12: $(G12_SRC)/applied
reset-cases-g12lp: RESET_CASES_LEVEL = g12lp
reset-cases-g12lp: BENCH_DESIGN = $(LP_DESIGN)
reset-cases-g12lp: $(LP_SRC)/applied
reset-cases-eco2: RESET_CASES_LEVEL = eco2
reset-cases-eco2: BENCH_DESIGN = $(ECO2_DESIGN)
reset-cases-eco2: $(ECO2_SRC)/applied
reset-cases-lite: RESET_CASES_LEVEL = lite
reset-cases-lite: BENCH_DESIGN = $(LITE_DESIGN)
reset-cases-lite: RESET_CASES_MODELS = $(LITE_TB_MODELS)
reset-cases-lite: $(LITE_SRC)/applied

$(RESET_CASES_TARGETS): SIM_TIMEOUT = 120
$(RESET_CASES_TARGETS):
	rm -rf $(RESET_CASES)/$(RESET_CASES_LEVEL)
	mkdir -p $(RESET_CASES)/$(RESET_CASES_LEVEL)
	$(call reset_cases_files,,,$(RESET_CASES_MODELS),$(call reset_cases_defines,$(RESET_CASES_LEVEL))) \
	  > $(RESET_CASES)/$(RESET_CASES_LEVEL)/files.f
	$(call reset_cases_run,$(RESET_CASES)/$(RESET_CASES_LEVEL)/files.f,$(RESET_CASES)/$(RESET_CASES_LEVEL))
	failed=0; \
	while read -r test passed seconds; do \
	  log=$(RESET_CASES)/$(RESET_CASES_LEVEL)/$$test.log; \
	  if [ $$passed = 1 ]; then \
	    echo "PASS $$test ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "FAIL $$test ($$seconds s): $$(grep -m 1 '^ERROR' $$log || tail -n 1 $$log)"; \
	  fi; \
	done < $(RESET_CASES)/$(RESET_CASES_LEVEL)/verdicts.txt; \
	echo "reset cases of $(RESET_CASES_LEVEL): $$(( $(words $(RESET_CASES_TESTS)) - failed )) of" \
	  "$(words $(RESET_CASES_TESTS)) passed ($(RESET_CASES)/$(RESET_CASES_LEVEL))"; \
	test $$failed -eq 0

# SELF-TEST ON THE HANDSHAKE BEFORE THE MEND
# Copies of release 1.0's and 1.1's sources with the patches that restore
# their request toggles and the held first descriptor. Every test must run
# to its end and fail on each copy, with the error that marks its case.

RESET_CASES_BEFORE ?= tests/cases/handshake_before_1_1.patch
RESET_CASES_BEFORE_RELEASE ?= tests/cases/handshake_before_1_0.patch
RESET_CASES_SELFTEST = $(RESET_CASES)/selftest
RESET_CASES_SELFTEST_COPIES = release eco1
RESET_CASES_COPIES = $(foreach copy,$(RESET_CASES_SELFTEST_COPIES),$(RESET_CASES_SELFTEST)/$(copy)/verdicts.txt)
RESET_CASES_MISSES = "apb_reset_bias:expected bias 3, bias_pending 1" \
	"apb_reset_after_core_reset:desc_ready high" \
	"apb_reset_no_request:no send of the APB side made" \
	"culled_first_held:patch B: 0 of 10 results within" \
	"lost_first_held:patch B: 0 of 10 results within"

.PHONY: reset-cases-selftest

reset-cases-selftest: $(RESET_CASES_COPIES)
	missed=0; \
	for copy in $(RESET_CASES_SELFTEST_COPIES); do \
	  while read -r test passed seconds; do \
	    log=$(RESET_CASES_SELFTEST)/$$copy/$$test.log; \
	    miss=$$(printf '%s\n' $(RESET_CASES_MISSES) | sed -n "s/^$$test://p"); \
	    if [ $$passed = 1 ]; then \
	      missed=$$((missed + 1)); \
	      echo "MISS $$test passed on the copy of $$copy before the mend and cannot fail there"; \
	    elif ! grep -q '^BENCH FAIL' $$log; then \
	      missed=$$((missed + 1)); \
	      echo "MISS $$test did not run to its end on the copy of $$copy: $$(tail -n 1 $$log)"; \
	    elif ! grep -q "^ERROR .*$$miss" $$log; then \
	      missed=$$((missed + 1)); \
	      grep -m 2 '^ERROR' $$log; \
	      echo "MISS $$test failed on the copy of $$copy, but not on '$$miss'"; \
	    else \
	      echo "expected: $$test failed on the copy of $$copy ($$seconds s): $$(grep -m 1 "^ERROR .*$$miss" $$log)"; \
	    fi; \
	  done < $(RESET_CASES_SELFTEST)/$$copy/verdicts.txt; \
	done; \
	runs=$$(( $(words $(RESET_CASES_SELFTEST_COPIES)) * $(words $(RESET_CASES_TESTS)) )); \
	echo "reset cases self-test: $$((runs - missed)) of $$runs runs failed as they must on" \
	  "$(RESET_CASES_SELFTEST_COPIES) ($(RESET_CASES_SELFTEST))"; \
	test $$missed -eq 0

$(RESET_CASES_SELFTEST)/release/applied: RESET_CASES_ORIGIN = .
$(RESET_CASES_SELFTEST)/release/applied: RESET_CASES_PATCH = $(RESET_CASES_BEFORE_RELEASE)
$(RESET_CASES_SELFTEST)/eco1/applied: RESET_CASES_ORIGIN = $(ECO1_SRC)
$(RESET_CASES_SELFTEST)/eco1/applied: RESET_CASES_PATCH = $(RESET_CASES_BEFORE)
$(RESET_CASES_SELFTEST)/eco1/applied: $(ECO1_SRC)/applied

$(RESET_CASES_SELFTEST)/release/applied $(RESET_CASES_SELFTEST)/eco1/applied: FORCE
	test -s "$(RESET_CASES_PATCH)" || { echo "no patch '$(RESET_CASES_PATCH)' to restore the handshake before the mend"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)/src
	cp -r $(RESET_CASES_ORIGIN)/rtl $(RESET_CASES_ORIGIN)/tb $(@D)/src/
	patch -s -p1 --no-backup-if-mismatch -d $(@D)/src < $(RESET_CASES_PATCH) \
	  || { echo "$(RESET_CASES_PATCH) does not apply to the sources in $(RESET_CASES_ORIGIN)"; exit 1; }
	touch $@

# One copy's runs at a time, so that no more than four threads simulate.
$(RESET_CASES_SELFTEST)/release/verdicts.txt: BENCH_DESIGN = design.json
$(RESET_CASES_SELFTEST)/release/verdicts.txt: RESET_CASES_PREFIX =
$(RESET_CASES_SELFTEST)/release/verdicts.txt: RESET_CASES_DEFINES = $(call reset_cases_defines,release)
$(RESET_CASES_SELFTEST)/eco1/verdicts.txt: BENCH_DESIGN = $(ECO1_DESIGN)
$(RESET_CASES_SELFTEST)/eco1/verdicts.txt: RESET_CASES_PREFIX = $(ECO1_SRC)/
$(RESET_CASES_SELFTEST)/eco1/verdicts.txt: RESET_CASES_DEFINES = $(call reset_cases_defines,eco1)
$(RESET_CASES_SELFTEST)/eco1/verdicts.txt: | $(filter %/release/verdicts.txt,$(RESET_CASES_COPIES))

$(RESET_CASES_COPIES): SIM_TIMEOUT = 120
$(RESET_CASES_COPIES): $(RESET_CASES_SELFTEST)/%/verdicts.txt: $(RESET_CASES_SELFTEST)/%/applied
	$(call reset_cases_files,$(RESET_CASES_PREFIX),$(@D)/src/,$(TB_MODELS),$(RESET_CASES_DEFINES)) > $(@D)/files.f
	$(call reset_cases_run,$(@D)/files.f,$(@D))
