# SIXTEEN FILL REQUESTS OUTSTANDING (RELEASE 2.4)
# Release 2.3's RTL and bench (the low-power grade's sources) with the
# patches of eco/eco2 on top, in copies under build/eco2/src, laid out on
# release 2.3's settings, outline, pins and spare islands.

ECO2 = build/eco2
ECO2_SRC = $(ECO2)/src
ECO2_PATCHES = $(LP_PATCHES) eco/eco2/rtl.patch eco/eco2/tb.patch
ECO2_DESIGN = eco/eco2/design.json
ECO2_RTL_FILES = $(addprefix $(ECO2_SRC)/,$(RTL_FILES) rtl/dms_macro_clock_gate.sv)
ECO2_SDC = $(CR_SDC)

.PHONY: eco2-sources

eco2-sources: $(ECO2_SRC)/applied

$(ECO2_SRC)/applied: $(call content,$(ECO2_PATCHES) $(RTL_FILES) $(TB_FILES))
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  if [ -s $$patch ]; then patch -s -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; fi; \
	done
	touch $@


# SYNTHESIS

include tools/eco2.mk

# LAYOUT
# The level's stages from the levels' template (flow/stages.mk) in the flow
# variant eco2, with release 2.3's settings. The routed database is
# repaired in the variant eco2_eco, where fill, reports and GDS follow.

ECO2_RESULTS = build/flow/results/asap7/dms/eco2
ECO2_REPORTS = build/flow/reports/asap7/dms/eco2
ECO2_FINAL = build/flow/final_eco2
E2_RESULTS = $(ECO2_RESULTS)
E2_ECO = build/flow/results/asap7/dms/eco2_eco
E2_FINAL = $(ECO2_FINAL)
E2_NETLIST = $(ECO2_SYNTH_NETLIST)
E2_SDC = $(ECO2_SDC)
E2_SETTINGS = $(CR_SETTINGS)
E2_FLOW = $(FLOW) $(CR_FLOW_CONFIG) FLOW_VARIANT=eco2
E2_ECO_FLOW = $(FLOW) $(CR_FLOW_CONFIG) FLOW_VARIANT=eco2_eco
E2_SCAN_RECORD = $(ECO2_REPORTS)/3_1_scan_chains.txt
eco2_run = $(E2_FLOW) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

$(eval $(call flow_stages,E2))

.PHONY: eco2-gpl eco2-route eco2-final

eco2-gpl: $(ECO2_RESULTS)/3_3_place_gp.odb
eco2-route: $(ECO2_RESULTS)/5_route.odb
eco2-final: $(ECO2_FINAL)/dms.gds

# VIEWS
# Written as release 2.3's are, from the level's routed database. The
# committed copies in views/eco2/ are held to these by sign-off's rebuilt
# check of dms-eco2.

VIEWS_ECO2 = build/views_eco2
VIEW_FILES_ECO2 = $(patsubst $(VIEWS)/%,$(VIEWS_ECO2)/%,$(VIEW_FILES))
VIEW_NOTE_ECO2 = Written by make views-eco2 (flow/views.tcl) from the routed database of release 2.4; do not edit.

.PHONY: views-eco2

$(VIEW_FILES_ECO2) &: $(E2_ECO)/6_final.odb $(call content,$(ECO2_SDC) flow/views.tcl)
	$(call write_views,$(VIEWS_ECO2),$(E2_ECO),eco2_eco,$(VIEW_NOTE_ECO2),$(ECO2_SDC))

views-eco2: $(VIEW_FILES_ECO2)

# SPARE LIST
# The level's spare list and each register's reach to the nearest spare of
# each kind, as release 2.3's. The committed copy, views/eco2/spares.csv, is
# held to it by sign-off's rebuilt check.

ECO2_SPARES = $(ECO2)/spares

.PHONY: eco2-spares

eco2-spares: $(ECO2_SPARES)/spares.csv

$(ECO2_SPARES)/spares.csv: $(ECO2_FINAL)/dms.gds $(call content,scripts/spare_coverage.py)
	$(MAKE) --no-print-directory spare-coverage SPARE_DEF=$(ECO2_FINAL)/dms.def SPARE_OUT=$(ECO2_SPARES)

# SIGN-OFF
# The whole run of signoff/dms_eco2.toml, then the own checks on the
# level's layout, netlist and scan chains with release 2.3's settings and
# lead bar, and the spare coverage.

SIGNOFF_ECO2 = build/signoff/dms-eco2
ECO2_CHECKS = build/checks_eco2
SIGNOFF_OWN_ECO2 = $(MAKE) --no-print-directory -k own-checks CHECKS=$(ECO2_CHECKS) \
	FLOW_EXTRA="$(CR_FLOW_CONFIG) FLOW_VARIANT=eco2_checks" CLOCK_SDC=$(LP_SDC) CHECK_FLOORPLAN_NEEDS=$(ECO2_FINAL)/dms.gds \
	CHECK_LAYOUT=$(ECO2_FINAL)/dms.def CHECK_DEF=$(ECO2_FINAL)/dms.def \
	XRESET_NETLIST=$(ECO2_CHECKS)/netlists/dms.def.v XRESET_RTL="$(ECO2_RTL_FILES)" XRESET_ID=444D5302 \
	SCAN_RECORD=$(ECO2_FINAL)/scan_chains.txt CHECK_GDS=$(ECO2_FINAL)/dms.gds \
	MACRO_LEAD_BAR=$(CR_MACRO_LEAD_BAR)

.PHONY: signoff-eco2 eco2-own-checks

eco2-own-checks: $(ECO2_FINAL)/dms.gds
	$(SIGNOFF_OWN_ECO2)


signoff-eco2: $(ECO2_FINAL)/dms.gds $(VIEW_FILES_ECO2) $(ECO2_SPARES)/spares.csv $(ECO2_SRC)/applied $(CR_FINAL)/dms.gds
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/dms_eco2.toml --out $(SIGNOFF_ECO2) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) > $(SIGNOFF_ECO2).log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN) ' $(SIGNOFF_ECO2).log; \
	tail -n 1 $(SIGNOFF_ECO2).log; \
	$(MAKE) --no-print-directory eco2-own-checks > build/signoff/own_checks_eco2.log 2>&1 || status=1; \
	grep -h '^FAIL' build/signoff/own_checks_eco2.log; \
	echo "own checks of release 2.4: $$(grep -c '^PASS' build/signoff/own_checks_eco2.log) items passed," \
	  "$$(grep -c '^FAIL' build/signoff/own_checks_eco2.log) failed (build/signoff/own_checks_eco2.log)"; \
	exit $$status

# PATH CLASSES
# Release 2.3's path classes with two of the level's own: from the inflight
# counter through the request enable into the tile loader's registers, and
# from the APB address into the read data registers.

ECO2_CLASS_EXTRA = $(CR_CLASS_EXTRA) \
  | name fill_limit from "cells u_tile_loader.inflight*" to "pins u_tile_loader.*/D" \
  | name id_read from "ports apb_paddr*" to "pins u_apb_regs.apb_prdata*/D"

.PHONY: eco2-path-classes

eco2-path-classes:
	$(MAKE) --no-print-directory path-classes PATH_CLASSES=$(ECO2_CHECKS)/path_classes \
	  PATH_CLASSES_LAYOUT=$(ECO2_FINAL)/dms.odb PATH_CLASSES_SPEF=$(SIGNOFF_ECO2)/parasitics \
	  PATH_CLASSES_FUNC_SDC=$(ECO2_SDC) PATH_CLASS_EXTRA='$(ECO2_CLASS_EXTRA)'

# CHECKS IN CI
# Sign-off's source checks of the level, its synthesis, and its early run
# on its own global placement.

.PHONY: eco2-synth eco2-signoff-ci eco2-early

eco2-synth: $(ECO2_SYNTH_NETLIST)

eco2-signoff-ci: $(ECO2_SRC)/applied
	mkdir -p build/signoff
	signoff run signoff/dms_eco2.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/dms-eco2-ci -j 8 \
	  > build/signoff/dms-eco2-ci.log 2>&1; status=$$?; \
	cat build/signoff/dms-eco2-ci.log; exit $$status

eco2-early: $(ECO2_RESULTS)/3_3_place_gp.odb $(ECO2_SRC)/applied
	signoff run signoff/dms_eco2.toml --early $(ECO2_RESULTS)/3_3_place_gp.def

# LANDING CHECKS IN MAKE SIGNOFF
# The bench's self-test on release 2.3's RTL, the fill times, the path
# classes and the self-tests of the spare coverage on the level's layout.

.PHONY: eco2-landing-checks eco2-spares-selftest
eco2-landing-checks:
	status=0; \
	for target in eco2-synth eco2-bench-selftest eco2-fill-time eco2-path-classes eco2-spares-selftest; do \
	  if $(MAKE) --no-print-directory $$target; then echo "PASS $$target"; else echo "FAIL $$target"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "all passed"; else echo "some FAILED"; fi; \
	exit $$status

eco2-spares-selftest: $(ECO2_FINAL)/dms.gds
	$(MAKE) --no-print-directory spare-coverage-selftest SPARE_DEF=$(ECO2_FINAL)/dms.def SPARE_OUT=$(ECO2_SPARES)

# HAND-OFF OF RELEASE 2.4
# Release 2.3's bundle made from the level's layout, views and sign-off
# run, with the spare list beside the layout, and the pin table of 2.3,
# whose pins it keeps.

HANDOFF_2_4 = HANDOFF=build/handoff_2.4 SIGNOFF_RUN=$(SIGNOFF_ECO2) HANDOFF_FINAL=$(ECO2_FINAL) \
	HANDOFF_RESULTS=$(E2_ECO) HANDOFF_VIEW_FILES="$(VIEW_FILES_ECO2)" \
	HANDOFF_SCAN=$(ECO2_FINAL)/scan_chains.txt RESOLVE_WORK=build/integration_2.4/constraints \
	RESOLVE_FUNC_SDC=$(ECO2_SDC) PIN_TABLE_WORK=build/integration_2.4/pins PIN_TABLE_COMMITTED=doc/pin_order_2_3.rst \
	PIN_TABLE_TITLE="Pin order of release 2.3" \
	HANDOFF_ITEMS="$(HANDOFF_ITEMS) spares.csv" HANDOFF_TARGETS="$(HANDOFF_TARGETS) handoff-eco2"

.PHONY: handoff-2.4 handoff-eco2

handoff-2.4:
	$(MAKE) --no-print-directory handoff-bundle $(HANDOFF_2_4)
	$(MAKE) --no-print-directory -k handoff-constraints-selftest handoff-pins-selftest $(HANDOFF_2_4)

handoff-eco2: eco2-spares
	mkdir -p $(HANDOFF)
	cp $(ECO2_SPARES)/spares.csv $(HANDOFF)/spares.csv

include eco/eco2/bench.mk
