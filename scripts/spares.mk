# SPARE COVERAGE ROUND THE MACROS
# scripts/spare_coverage.py --metric path measures each register's distance
# to the nearest spare as the shortest rectilinear path round the macros'
# keep-outs. Its self-test runs the small layouts of
# tests/cases/spare_path_cases.py: a register behind a macro, which must
# pass by centre distance and fail by path, open layouts where the two
# metrics agree, macros with no size, which must fail, and random layouts
# set against a lattice search.

SPARE_PATH = build/spares_path
SPARE_KEEPOUT = $(shell awk '$$1 == "export" && $$2 == "MACRO_KEEPOUT" { print $$4 }' flow/config.mk)
SPARE_REPORTED = grep -c -E '^(PASS|FAIL) ($(subst $(space),|,$(CR_SPARE_KINDS))):'

.PHONY: spare-path-selftest g12cr-spares-path

spare-path-selftest:
	rm -rf $(SPARE_PATH)/selftest
	mkdir -p $(SPARE_PATH)/selftest
	python3 tests/cases/spare_path_cases.py --out $(SPARE_PATH)/selftest > $(SPARE_PATH)/selftest.log 2>&1; \
	  status=$$?; cat $(SPARE_PATH)/selftest.log; exit $$status

# The cost-reduced outline's final layout measured both ways, for
# comparison only: its sign-off holds it to the centre metric. Both runs
# may fail on reach, but each must report every kind.
g12cr-spares-path:
	test -n "$(SPARE_KEEPOUT)" || { echo "no MACRO_KEEPOUT in flow/config.mk"; exit 1; }
	test -f $(CR_FINAL)/dms.def || { echo "no $(CR_FINAL)/dms.def: build it with make g12cr-final"; exit 1; }
	mkdir -p $(SPARE_PATH)/g12cr
	for metric in centre path; do \
	  extra=; [ $$metric = centre ] || extra="--metric path --keepout $(SPARE_KEEPOUT)"; \
	  status=0; $(CR_SPARE_CHECK) --def $(CR_FINAL)/dms.def $$extra --report $(SPARE_PATH)/g12cr/reach_$$metric.tsv \
	    > $(SPARE_PATH)/g12cr/coverage_$$metric.txt 2>&1 || status=$$?; \
	  cat $(SPARE_PATH)/g12cr/coverage_$$metric.txt; \
	  [ $$status -le 1 ] && [ "$$($(SPARE_REPORTED) $(SPARE_PATH)/g12cr/coverage_$$metric.txt)" = $(words $(CR_SPARE_KINDS)) ] \
	    || { echo "spare coverage by $$metric gave exit $$status without each of its kinds"; exit 1; }; \
	done
