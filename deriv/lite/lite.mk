# THE DERIVATIVE WITH OTHER MEMORIES (RELEASE 2.5)
# Release 2.4's RTL and bench with three slots, 128x64 banks and a 64-entry
# queue, in copies under build/lite/src, on its own outline in the flow
# variant lite.

LITE_DESIGN = deriv/lite/design.json
LITE_SDC = constraints/dms_g12_func.sdc
LITE_SETTINGS = $(CR_SETTINGS) deriv/lite/config.mk
LITE_MACROS = fakeram7_128x64 fakeregfile_64x64

include deriv/lite/sources.mk
include tools/lite.mk

# FLOW STAGES
# The levels' template (flow/stages.mk) in the variant lite, with the
# cost-reduced outline's settings and the level's own on top. The bank
# arrangement can be set for a trial in a variant of its own.

LITE_VARIANT ?= lite
LITE_ARRANGEMENT ?= two_rows
LITE_RESULTS = build/flow/results/asap7/dms/$(LITE_VARIANT)
LITE_REPORTS = build/flow/reports/asap7/dms/$(LITE_VARIANT)
LITE_ECO = build/flow/results/asap7/dms/$(LITE_VARIANT)_eco
LITE_FINAL = build/flow/final_$(LITE_VARIANT)
LITE_SCAN_RECORD = $(LITE_REPORTS)/3_1_scan_chains.txt
LITE_NETLIST = $(LITE_SYNTH_NETLIST)
LITE_FLOW_CONFIG = DESIGN_CONFIG=$(CURDIR)/deriv/lite/config.mk BANK_ARRANGEMENT=$(LITE_ARRANGEMENT)
LITE_FLOW = $(FLOW) $(LITE_FLOW_CONFIG) FLOW_VARIANT=$(LITE_VARIANT)
LITE_ECO_FLOW = $(FLOW) $(LITE_FLOW_CONFIG) FLOW_VARIANT=$(LITE_VARIANT)_eco
lite_run = $(LITE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

$(eval $(call flow_stages,LITE))

.PHONY: lite-synth lite-floorplan lite-gpl lite-place lite-cts lite-grt lite-route lite-final

lite-synth: $(LITE_SYNTH_NETLIST)
lite-floorplan: $(LITE_RESULTS)/2_floorplan.odb
lite-gpl: $(LITE_RESULTS)/3_3_place_gp.checked
lite-place: $(LITE_RESULTS)/3_place.odb
lite-cts: $(LITE_RESULTS)/4_cts.odb
lite-grt: $(LITE_RESULTS)/5_1_grt.odb
lite-route: $(LITE_RESULTS)/5_route.odb
lite-final: $(LITE_FINAL)/dms.gds

$(LITE_RESULTS)/3_3_place_gp.checked: $(LITE_RESULTS)/3_3_place_gp.odb $(call content,$(LITE_SDC) scripts/check_global_place.tcl)
	$(call lite_run,scripts/check_global_place.tcl,3_3_checks)
	touch $@

# LANDING CHECKS
# The placement check, the floorplan check with the level's ceiling and its
# self-tests, the equivalence of the placed netlist and sign-off's early run.

LITE_CHECKS = build/checks_lite
LITE_EQUIVALENCE_NETLIST ?= $(LITE_RESULTS)/3_3_place_gp.v

.PHONY: lite-check-floorplan lite-check-floorplan-selftest lite-arrangement-selftest lite-early

lite-check-floorplan: $(LITE_RESULTS)/3_3_place_gp.odb
	CHECK_DEF=$(abspath $(LITE_RESULTS)/3_3_place_gp.def) $(call lite_run,scripts/check_floorplan.tcl,check_floorplan)

# The same placement against a ceiling of 50%, under its start: the
# utilization item alone must fail.
lite-check-floorplan-selftest: $(LITE_RESULTS)/3_3_place_gp.odb
	mkdir -p $(LITE_CHECKS)
	if CHECK_DEF=$(abspath $(LITE_RESULTS)/3_3_place_gp.def) \
	    $(call lite_run,scripts/check_floorplan.tcl,check_floorplan_selftest) START_UTILIZATION_LIMIT=50 \
	    > $(LITE_CHECKS)/floorplan_selftest.log 2>&1; then \
	  echo "floorplan check passed the level's placement under a 50% ceiling"; exit 1; \
	fi
	[ "$$(grep -c '^FAIL' $(LITE_CHECKS)/floorplan_selftest.log)" = 1 ] && grep '^FAIL utilization:' $(LITE_CHECKS)/floorplan_selftest.log \
	  || { grep '^FAIL' $(LITE_CHECKS)/floorplan_selftest.log; echo "floorplan check failed for another reason"; exit 1; }
	echo "floorplan check failed the level's placement under a 50% ceiling, on utilization alone"

# The other arrangement, stacked pairs, placed in the variant lite_stacked
# and judged with the level's settings: only the bank items may fail, and
# each pair must fail both.
LITE_OTHER = build/flow/results/asap7/dms/lite_stacked

lite-arrangement-selftest:
	$(MAKE) --no-print-directory $(LITE_OTHER)/3_3_place_gp.odb LITE_VARIANT=lite_stacked LITE_ARRANGEMENT=stacked
	mkdir -p $(LITE_CHECKS)
	if CHECK_DEF=$(abspath $(LITE_OTHER)/3_3_place_gp.def) \
	    $(call lite_run,scripts/check_floorplan.tcl,check_floorplan_arrangement) > $(LITE_CHECKS)/arrangement_selftest.log 2>&1; then \
	  echo "floorplan check passed the stacked arrangement"; exit 1; \
	fi
	[ "$$(grep -c '^FAIL' $(LITE_CHECKS)/arrangement_selftest.log)" = 8 ] \
	  && [ "$$(grep -c '^FAIL \(macro_orientation\|bank_row\): .*pair [0-3]' $(LITE_CHECKS)/arrangement_selftest.log)" = 8 ] \
	  || { grep '^FAIL' $(LITE_CHECKS)/arrangement_selftest.log; echo "floorplan check failed the stacked arrangement for another reason"; exit 1; }
	sed -n 's/^FAIL/  expected: FAIL/p' $(LITE_CHECKS)/arrangement_selftest.log
	echo "floorplan check failed the stacked arrangement on each pair's orientation and place"

lite-early: $(LITE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/dms_lite.toml --early $(LITE_RESULTS)/3_3_place_gp.def

.PHONY: lite-landing-checks
lite-landing-checks:
	status=0; \
	for target in lite-gpl lite-check-floorplan lite-check-floorplan-selftest lite-arrangement-selftest lite-equivalence \
	    lite-equivalence-selftest lite-spares-placed lite-spares-placed-selftest spare-path-selftest; do \
	  if $(MAKE) --no-print-directory $$target; then echo "PASS $$target"; else echo "FAIL $$target"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "all passed"; else echo "some FAILED"; fi; \
	exit $$status

# PATH CLASSES
# The low-power grade's classes on the level's final layout with sign-off's
# parasitics in both modes at SS and FF.

.PHONY: lite-path-classes

lite-path-classes:
	$(MAKE) --no-print-directory path-classes PATH_CLASSES=$(LITE_CHECKS)/path_classes \
	  PATH_CLASSES_LAYOUT=$(LITE_FINAL)/dms.odb PATH_CLASSES_SPEF=$(SIGNOFF_LITE)/parasitics \
	  PATH_CLASSES_FUNC_SDC=$(LITE_SDC) PATH_CLASS_EXTRA='$(LP_CLASS_EXTRA)' \
	  FLOW_EXTRA="$(LITE_FLOW_CONFIG) FLOW_VARIANT=$(LITE_VARIANT)_checks"

# VIEWS
# Written as the other levels' are, from the level's routed database. The
# committed copies in views/lite/ are held to these by sign-off's rebuilt
# check of dms-lite.

VIEWS_LITE = build/views_lite
VIEW_FILES_LITE = $(patsubst $(VIEWS)/%,$(VIEWS_LITE)/%,$(VIEW_FILES))
VIEW_NOTE_LITE = Written by make views-lite (flow/views.tcl) from the routed database of the derivative with other memories; do not edit.

.PHONY: views-lite

$(VIEW_FILES_LITE) &: $(LITE_ECO)/6_final.odb $(call content,$(LITE_SDC) flow/views.tcl)
	$(call write_views,$(VIEWS_LITE),$(LITE_ECO),$(LITE_VARIANT)_eco,$(VIEW_NOTE_LITE),$(LITE_SDC))

views-lite: $(VIEW_FILES_LITE)

# SPARE CELLS
# The spare list of the routed layout, and each register's distance to the
# nearest spare of each kind along a path round the macros' keep-outs,
# against a reach of 30 um.

LITE_SPARES = build/lite/spares
LITE_SPARE_CHECK = $(subst $(foreach macro,fakeram_256x64 fakeregfile_128x64,$(PLATFORM_M7)/lef/$(macro).lef),\
	$(foreach macro,$(LITE_MACROS),$(PLATFORM_M7)/lef/$(macro).lef),$(CR_SPARE_CHECK)) --metric path --keepout 1.08

.PHONY: lite-spares lite-spares-selftest lite-spares-placed lite-spares-placed-selftest

lite-spares: $(LITE_SPARES)/spares.csv

$(LITE_SPARES)/spares.csv: $(LITE_FINAL)/dms.gds $(call content,scripts/spare_coverage.py)
	$(MAKE) --no-print-directory spare-coverage SPARE_DEF=$(LITE_FINAL)/dms.def SPARE_OUT=$(LITE_SPARES) \
	  CR_SPARE_CHECK='$(LITE_SPARE_CHECK)'

lite-spares-selftest: $(LITE_FINAL)/dms.gds
	$(MAKE) --no-print-directory spare-coverage-selftest SPARE_DEF=$(LITE_FINAL)/dms.def SPARE_OUT=$(LITE_SPARES) \
	  CR_SPARE_CHECK='$(LITE_SPARE_CHECK)'

lite-spares-placed: $(LITE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory spare-coverage SPARE_DEF=$(LITE_RESULTS)/3_5_place_dp.def SPARE_OUT=$(LITE_SPARES)/placed \
	  CR_SPARE_CHECK='$(LITE_SPARE_CHECK)'

lite-spares-placed-selftest: $(LITE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory spare-coverage-selftest SPARE_DEF=$(LITE_RESULTS)/3_5_place_dp.def SPARE_OUT=$(LITE_SPARES)/placed \
	  CR_SPARE_CHECK='$(LITE_SPARE_CHECK)'

# SIGN-OFF
# The whole run of signoff/dms_lite.toml, then the own checks on the
# level's layout, netlist and scan chains with its flow settings and the
# macro leads at both corners in both modes against the lead bar, the spare
# coverage with its self-test, and the equivalence of its final netlist
# with its RTL.

SIGNOFF_LITE = build/signoff/dms-lite
SIGNOFF_OWN_LITE = $(MAKE) --no-print-directory -k own-checks CHECKS=$(LITE_CHECKS) \
	FLOW_EXTRA="$(LITE_FLOW_CONFIG) FLOW_VARIANT=$(LITE_VARIANT)_checks" CLOCK_SDC=$(LITE_SDC) \
	CHECK_FLOORPLAN_NEEDS=$(LITE_FINAL)/dms.gds CHECK_LAYOUT=$(LITE_FINAL)/dms.def CHECK_DEF=$(LITE_FINAL)/dms.def \
	XRESET_NETLIST=$(LITE_CHECKS)/netlists/dms.def.v XRESET_RTL="$(LITE_RTL_FILES)" XRESET_ID=444D4C01 \
	TB_MODELS="$(LITE_TB_MODELS)" SCAN_RECORD=$(LITE_FINAL)/scan_chains.txt CHECK_GDS=$(LITE_FINAL)/dms.gds \
	MACRO_LEAD_BAR=$(CR_MACRO_LEAD_BAR) CLOCK_BAR_LAYOUT=$(LITE_FINAL)/dms.def CLOCK_BAR_TRIAL=$(LITE_CLOCK_BAR_TRIAL)

# The lead bar's self-test on the level's own layout, whose macros lead by
# 60 to 85 ps at FF (run D2): a bar of 120 ps must fail all twelve pins.
LITE_CLOCK_BAR_TRIAL = 120

.PHONY: signoff-lite lite-equivalence-final

signoff-lite: $(LITE_FINAL)/dms.gds $(VIEW_FILES_LITE) $(LITE_SPARES)/spares.csv $(LITE_SRC)/applied $(ECO2_FINAL)/dms.gds
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/dms_lite.toml --out $(SIGNOFF_LITE) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) > $(SIGNOFF_LITE).log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN) ' $(SIGNOFF_LITE).log; \
	tail -n 1 $(SIGNOFF_LITE).log; \
	$(SIGNOFF_OWN_LITE) check-clock-skew-bar-selftest > build/signoff/own_checks_lite.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory lite-spares lite-spares-selftest >> build/signoff/own_checks_lite.log 2>&1 || status=1; \
	grep -h '^FAIL' build/signoff/own_checks_lite.log; \
	echo "own checks of the derivative: $$(grep -c '^PASS' build/signoff/own_checks_lite.log) items passed," \
	  "$$(grep -c '^FAIL' build/signoff/own_checks_lite.log) failed (build/signoff/own_checks_lite.log)"; \
	if $(MAKE) --no-print-directory lite-equivalence-final > build/signoff/equivalence_lite.log 2>&1; then \
	  echo "equivalence of the derivative's final netlist: proved (build/signoff/equivalence_lite.log)"; \
	else \
	  status=1; echo "equivalence of the derivative's final netlist: FAILED (build/signoff/equivalence_lite.log)"; \
	fi; \
	exit $$status

lite-equivalence-final: $(LITE_FINAL)/dms.gds
	$(MAKE) --no-print-directory lite-equivalence LITE_EQUIVALENCE_NETLIST=$(LITE_ECO)/6_final.v

# CHECKS IN CI
# Sign-off's checks of dms-lite that need only the sources.

.PHONY: lite-signoff-ci

lite-signoff-ci: $(LITE_SRC)/applied
	mkdir -p build/signoff
	signoff run signoff/dms_lite.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/dms-lite-ci -j 8 \
	  > build/signoff/dms-lite-ci.log 2>&1; status=$$?; \
	cat build/signoff/dms-lite-ci.log; exit $$status

# MACRO LEADS AT TT

.PHONY: lite-leads-typical

lite-leads-typical: $(LITE_FINAL)/dms.gds
	$(MAKE) --no-print-directory clock-skew-corner CHECKS=$(LITE_CHECKS) CLOCK_LAYOUT=$(LITE_FINAL)/dms.def \
	  FLOW_EXTRA="$(LITE_FLOW_CONFIG) FLOW_VARIANT=$(LITE_VARIANT)_checks" CLOCK_SDC=$(LITE_SDC) MACRO_LEAD_BAR=0 \
	  SKEW_CORNERS=typical

# PICTURES
# The routed layout, and the congestion and density maps of a global route
# of the placed design, for each arrangement's variant.

LITE_PICTURE = build/pictures/lite_route.png
LITE_MAPS = build/pictures/$(LITE_VARIANT)

.PHONY: lite-picture lite-maps

$(LITE_PICTURE): $(LITE_FINAL)/dms.gds $(call content,scripts/pictures.tcl)
	mkdir -p build/pictures
	PICTURE_DEF=$(CURDIR)/$(LITE_FINAL)/dms.def PICTURE=$(CURDIR)/$@ PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  $(call lite_run,scripts/pictures.tcl,pictures_lite) OPENROAD_EXE=$(OPENROAD)

lite-picture: $(LITE_PICTURE)

lite-maps: $(LITE_RESULTS)/3_place.odb $(call content,scripts/congestion_picture.tcl)
	mkdir -p $(LITE_MAPS)
	PICTURE_DEF=$(CURDIR)/$(LITE_RESULTS)/3_5_place_dp.def PICTURE_CONGESTION=$(CURDIR)/$(LITE_MAPS)/congestion.png \
	  PICTURE_DENSITY=$(CURDIR)/$(LITE_MAPS)/density.png PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  $(call lite_run,scripts/congestion_picture.tcl,maps) OPENROAD_EXE=$(OPENROAD)

# HAND-OFF OF RELEASE 2.5
# The bundle of the level, as release 2.3's, with the spare list beside the
# layout and its own pin table (doc/pin_order_2_5.rst), and the self-tests
# of the integration constraints and the pin table on its inputs.

HANDOFF_2_5 = HANDOFF=build/handoff_2.5 SIGNOFF_RUN=$(SIGNOFF_LITE) HANDOFF_FINAL=$(LITE_FINAL) \
	HANDOFF_RESULTS=$(LITE_ECO) HANDOFF_VIEW_FILES="$(VIEW_FILES_LITE)" \
	HANDOFF_SCAN=$(LITE_FINAL)/scan_chains.txt RESOLVE_WORK=build/integration_2.5/constraints \
	RESOLVE_FUNC_SDC=$(LITE_SDC) PIN_TABLE_WORK=build/integration_2.5/pins PIN_TABLE_COMMITTED=doc/pin_order_2_5.rst \
	PIN_TABLE_TITLE="Pin order of release 2.5" FLOW_EXTRA="$(LITE_FLOW_CONFIG) FLOW_VARIANT=$(LITE_VARIANT)_checks" \
	HANDOFF_MACROS="$(LITE_MACROS)" HANDOFF_ITEMS="$(HANDOFF_ITEMS) spares.csv" \
	HANDOFF_TARGETS="$(HANDOFF_TARGETS) handoff-lite"

.PHONY: handoff-2.5 handoff-lite

handoff-2.5:
	$(MAKE) --no-print-directory handoff-bundle $(HANDOFF_2_5)
	$(MAKE) --no-print-directory -k handoff-constraints-selftest handoff-pins-selftest $(HANDOFF_2_5)

handoff-lite: lite-spares
	mkdir -p $(HANDOFF)
	cp $(LITE_SPARES)/spares.csv $(HANDOFF)/spares.csv

# RELEASE 2.4 ON THE DERIVATIVE'S WORKLOAD
# Release 2.4's sources with the derivative's bench, under
# build/lite/eco2_workload/src, and sign-off's power check of release 2.4's
# final layout on that workload, so that the two levels' power is compared
# on one stimulus.

LITE_ECO2_WORKLOAD = build/lite/eco2_workload
LITE_ECO2_PATCHES = $(ECO2_PATCHES) deriv/lite/tb.patch

.PHONY: lite-eco2-power

$(LITE_ECO2_WORKLOAD)/src/applied: $(call content,$(LITE_ECO2_PATCHES) $(RTL_FILES) $(TB_FILES))
	rm -rf $(LITE_ECO2_WORKLOAD)/src
	mkdir -p $(LITE_ECO2_WORKLOAD)/src
	cp -r rtl tb $(LITE_ECO2_WORKLOAD)/src/
	for patch in $(LITE_ECO2_PATCHES); do \
	  if [ -s $$patch ]; then patch -s -p1 --no-backup-if-mismatch -d $(LITE_ECO2_WORKLOAD)/src < $$patch || exit 1; fi; \
	done
	touch $@

lite-eco2-power: $(LITE_ECO2_WORKLOAD)/src/applied $(ECO2_FINAL)/dms.gds
	signoff run deriv/lite/eco2_workload.toml --only power --out build/signoff/dms-eco2-lite-workload -j $(SIGNOFF_THREADS) \
	  > build/signoff/dms-eco2-lite-workload.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|OPEN) |figures:|SIGNOFF' build/signoff/dms-eco2-lite-workload.log; exit $$status
