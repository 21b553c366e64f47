# THE COST-REDUCED OUTLINE (RELEASE 2.3)
# The low-power grade's RTL, netlist and bench on an outline a fifth
# smaller, with spare cells, in the flow variant g12cr. Its synthesis,
# sources and bench are the low-power grade's.

CR = build/g12cr
CR_SPARES = $(CR)/spares
CR_DESIGN = grade/g12cr/design.json
CR_SDC = $(LP_SDC)
CR_SETTINGS = $(LP_SETTINGS) grade/g12cr/config.mk

# FLOW STAGES
# The release's stages and hooks in the variant g12cr, with the low-power
# grade's settings and the level's own (grade/g12cr/config.mk) on top.

CR_VARIANT ?= g12cr
CR_RESULTS = build/flow/results/asap7/dms/$(CR_VARIANT)
CR_REPORTS = build/flow/reports/asap7/dms/$(CR_VARIANT)
CR_ECO = build/flow/results/asap7/dms/$(CR_VARIANT)_eco
CR_FINAL = build/flow/final_$(CR_VARIANT)
CR_SCAN_RECORD = $(CR_REPORTS)/3_1_scan_chains.txt
CR_FLOW_CONFIG = DESIGN_CONFIG=$(CURDIR)/grade/g12cr/config.mk
FLOW_CR = $(FLOW) $(CR_FLOW_CONFIG) FLOW_VARIANT=$(CR_VARIANT)
cr_run = $(FLOW) $(CR_FLOW_CONFIG) FLOW_VARIANT=$(CR_VARIANT) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

# The netlist that the level's equivalence proves, the placed one unless given.
CR_EQUIVALENCE_NETLIST ?= $(CR_RESULTS)/3_3_place_gp.v

include tools/costreduced.mk

.PHONY: g12cr-synth g12cr-floorplan g12cr-gpl g12cr-place g12cr-cts g12cr-route g12cr-final

g12cr-synth: $(LP_SYNTH_NETLIST)
g12cr-floorplan: $(CR_RESULTS)/2_floorplan.odb
g12cr-gpl: $(CR_RESULTS)/3_3_place_gp.checked
g12cr-place: $(CR_RESULTS)/3_place.odb
g12cr-cts: $(CR_RESULTS)/4_cts.odb
g12cr-route: $(CR_RESULTS)/5_route.odb
g12cr-final: $(CR_FINAL)/dms.gds

# The stages of the levels' template (flow/stages.mk): the routed database
# is repaired in the variant g12cr_eco, where fill, reports and GDS follow.

CR_NETLIST = $(LP_SYNTH_NETLIST)
CR_FLOW = $(FLOW_CR)
CR_ECO_FLOW = $(FLOW) $(CR_FLOW_CONFIG) FLOW_VARIANT=$(CR_VARIANT)_eco

$(eval $(call flow_stages,CR))

# LANDING CHECKS
# The placement check, the floorplan check with the level's ceiling, the
# equivalence of the placed netlist and sign-off's early run, as CI runs
# them for the level.

CR_CHECKS = build/checks_g12cr

.PHONY: g12cr-check-floorplan g12cr-check-floorplan-selftest g12cr-early

$(CR_RESULTS)/3_3_place_gp.checked: $(CR_RESULTS)/3_3_place_gp.odb $(call content,$(CR_SDC) scripts/check_global_place.tcl)
	$(call cr_run,scripts/check_global_place.tcl,3_3_checks)
	touch $@

g12cr-check-floorplan: $(CR_RESULTS)/3_3_place_gp.odb
	CHECK_DEF=$(abspath $(CR_RESULTS)/3_3_place_gp.def) $(call cr_run,scripts/check_floorplan.tcl,check_floorplan)

# The same placement against a ceiling of 50%, under its start: the
# utilization item alone must fail.
g12cr-check-floorplan-selftest: $(CR_RESULTS)/3_3_place_gp.odb
	mkdir -p $(CR_CHECKS)
	if CHECK_DEF=$(abspath $(CR_RESULTS)/3_3_place_gp.def) \
	    $(call cr_run,scripts/check_floorplan.tcl,check_floorplan_selftest) START_UTILIZATION_LIMIT=50 \
	    > $(CR_CHECKS)/floorplan_selftest.log 2>&1; then \
	  echo "floorplan check passed the level's placement under a 50% ceiling"; exit 1; \
	fi
	[ "$$(grep -c '^FAIL' $(CR_CHECKS)/floorplan_selftest.log)" = 1 ] && grep '^FAIL utilization:' $(CR_CHECKS)/floorplan_selftest.log \
	  || { grep '^FAIL' $(CR_CHECKS)/floorplan_selftest.log; echo "floorplan check failed for another reason"; exit 1; }
	echo "floorplan check failed the level's placement under a 50% ceiling, on utilization alone"

g12cr-early: $(CR_RESULTS)/3_3_place_gp.odb
	signoff run signoff/dms_g12_cr.toml --early $(CR_RESULTS)/3_3_place_gp.def

# PATH CLASSES
# The low-power grade's classes on the level's final layout with sign-off's
# parasitics in both modes at SS and FF.

CR_CLASS_EXTRA = $(LP_CLASS_EXTRA)

.PHONY: g12cr-path-classes

g12cr-path-classes:
	$(MAKE) --no-print-directory path-classes PATH_CLASSES=$(CR_CHECKS)/path_classes \
	  PATH_CLASSES_LAYOUT=$(CR_FINAL)/dms.odb PATH_CLASSES_SPEF=$(SIGNOFF_CR)/parasitics \
	  PATH_CLASSES_FUNC_SDC=$(CR_SDC) PATH_CLASS_EXTRA='$(CR_CLASS_EXTRA)'

# VIEWS
# Written as the low-power grade's are, from the level's routed database.
# The committed copies in views/g12cr/ are held to these by sign-off's
# rebuilt check of dms-g12-cr.

VIEWS_CR = build/views_g12cr
VIEW_FILES_CR = $(patsubst $(VIEWS)/%,$(VIEWS_CR)/%,$(VIEW_FILES))
VIEW_NOTE_CR = Written by make views-g12cr (flow/views.tcl) from the routed database of the cost-reduced outline; do not edit.

.PHONY: views-g12cr

$(VIEW_FILES_CR) &: $(CR_ECO)/6_final.odb $(call content,$(CR_SDC) flow/views.tcl)
	$(call write_views,$(VIEWS_CR),$(CR_ECO),$(CR_VARIANT)_eco,$(VIEW_NOTE_CR),$(CR_SDC))

views-g12cr: $(VIEW_FILES_CR)

# SIGN-OFF
# The whole run of signoff/dms_g12_cr.toml, then the own checks on the
# level's layout, netlist and scan chains, with its flow settings and the
# macro leads at both corners in both modes against CR_MACRO_LEAD_BAR, the
# lead bar's self-test on the grade's layout, the spare coverage and the
# self-tests of the spare checks, and the equivalence of its final netlist
# with its RTL.

SIGNOFF_CR = build/signoff/dms-g12-cr

# The lead bar of doc/specification.rst, at the fast corner (ps).
CR_MACRO_LEAD_BAR = 32
SIGNOFF_OWN_CR = $(MAKE) --no-print-directory -k own-checks CHECKS=$(CR_CHECKS) \
	FLOW_EXTRA="$(CR_FLOW_CONFIG) FLOW_VARIANT=$(CR_VARIANT)_checks" CLOCK_SDC=$(LP_SDC) CHECK_FLOORPLAN_NEEDS=$(CR_FINAL)/dms.gds \
	CHECK_LAYOUT=$(CR_FINAL)/dms.def CHECK_DEF=$(CR_FINAL)/dms.def \
	XRESET_NETLIST=$(CR_CHECKS)/netlists/dms.def.v XRESET_RTL="$(LP_RTL_FILES)" \
	SCAN_RECORD=$(CR_FINAL)/scan_chains.txt CHECK_GDS=$(CR_FINAL)/dms.gds \
	MACRO_LEAD_BAR=$(CR_MACRO_LEAD_BAR)

.PHONY: signoff-g12cr

signoff-g12cr: $(CR_FINAL)/dms.gds $(VIEW_FILES_CR) $(CR_SPARES)/spares.csv $(LP_SRC)/applied $(LP_FINAL)/dms.gds \
		$(ECO1_SRC)/applied
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/dms_g12_cr.toml --out $(SIGNOFF_CR) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) > $(SIGNOFF_CR).log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN) ' $(SIGNOFF_CR).log; \
	tail -n 1 $(SIGNOFF_CR).log; \
	$(SIGNOFF_OWN_CR) check-clock-skew-bar-selftest > build/signoff/own_checks_g12cr.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory spare-coverage g12cr-spares-selftest g12cr-spare-items-selftest \
	  SPARE_DEF=$(CR_FINAL)/dms.def SPARE_OUT=$(CR_SPARES) \
	  >> build/signoff/own_checks_g12cr.log 2>&1 || status=1; \
	grep -h '^FAIL' build/signoff/own_checks_g12cr.log; \
	echo "own checks of the cost-reduced outline: $$(grep -c '^PASS' build/signoff/own_checks_g12cr.log) items passed," \
	  "$$(grep -c '^FAIL' build/signoff/own_checks_g12cr.log) failed (build/signoff/own_checks_g12cr.log)"; \
	if $(MAKE) --no-print-directory g12cr-equivalence-final > build/signoff/equivalence_g12cr.log 2>&1; then \
	  echo "equivalence of the cost-reduced outline's final netlist: proved (build/signoff/equivalence_g12cr.log)"; \
	else \
	  status=1; echo "equivalence of the cost-reduced outline's final netlist: FAILED (build/signoff/equivalence_g12cr.log)"; \
	fi; \
	exit $$status

.PHONY: g12cr-equivalence-final
g12cr-equivalence-final: $(CR_FINAL)/dms.gds
	$(MAKE) --no-print-directory g12cr-equivalence CR_EQUIVALENCE_NETLIST=$(CR_ECO)/6_final.v

# CHECKS IN CI
# Sign-off's lock and design checks of dms-g12-cr. Its RTL and bench are the
# low-power grade's, whose bench, coverage and mutants CI runs once.

.PHONY: g12cr-signoff-ci

g12cr-signoff-ci:
	mkdir -p build/signoff
	signoff run signoff/dms_g12_cr.toml --only lock,design --out build/signoff/dms-g12-cr-ci -j 8 \
	  > build/signoff/dms-g12-cr-ci.log 2>&1; status=$$?; \
	cat build/signoff/dms-g12-cr-ci.log; exit $$status

# LANDING CHECKS IN MAKE SIGNOFF
# The placement check, the floorplan check with its self-test, the
# equivalence of the placed netlist and the spare coverage of the legalized
# placement with its self-test, as CI ran them for release 2.3, and the
# path classes' self-test on its layout. Its base layers are now built, so
# they run in make signoff.

.PHONY: g12cr-landing-checks
g12cr-landing-checks:
	status=0; \
	for target in g12cr-gpl g12cr-check-floorplan g12cr-check-floorplan-selftest g12cr-equivalence \
	    g12cr-spares-placed g12cr-spares-placed-selftest path-classes-selftest; do \
	  if $(MAKE) --no-print-directory $$target; then echo "PASS $$target"; else echo "FAIL $$target"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "all passed"; else echo "some FAILED"; fi; \
	exit $$status

# MACRO LEADS AT TT
# The clock-skew check at the typical corner in both modes, with no bar:
# the leads are reported, and the bar is held at FF.

.PHONY: g12cr-leads-typical

g12cr-leads-typical: $(CR_FINAL)/dms.gds
	$(MAKE) --no-print-directory clock-skew-corner CHECKS=$(CR_CHECKS) CLOCK_LAYOUT=$(CR_FINAL)/dms.def \
	  FLOW_EXTRA="$(CR_FLOW_CONFIG) FLOW_VARIANT=$(CR_VARIANT)_checks" CLOCK_SDC=$(CR_SDC) MACRO_LEAD_BAR=0 \
	  SKEW_CORNERS=typical

# PICTURE
# The level's routed layout, as the low-power grade's picture is drawn.

CR_PICTURE = build/pictures/g12cr_route.png

$(CR_PICTURE): $(CR_FINAL)/dms.gds $(call content,scripts/pictures.tcl)
	mkdir -p build/pictures
	PICTURE_DEF=$(CURDIR)/$(CR_FINAL)/dms.def PICTURE=$(CURDIR)/$@ PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  $(call cr_run,scripts/pictures.tcl,pictures_g12cr) OPENROAD_EXE=$(OPENROAD)

.PHONY: g12cr-picture
g12cr-picture: $(CR_PICTURE)

# CONGESTION AND DENSITY PICTURES
# The congestion map of a global route and the density of the level's
# placed design.

CR_MAPS = build/pictures/$(CR_VARIANT)

.PHONY: g12cr-maps

g12cr-maps: $(CR_RESULTS)/3_place.odb $(call content,scripts/congestion_picture.tcl)
	mkdir -p $(CR_MAPS)
	PICTURE_DEF=$(CURDIR)/$(CR_RESULTS)/3_5_place_dp.def PICTURE_CONGESTION=$(CURDIR)/$(CR_MAPS)/congestion.png \
	  PICTURE_DENSITY=$(CURDIR)/$(CR_MAPS)/density.png PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  $(call cr_run,scripts/congestion_picture.tcl,maps) OPENROAD_EXE=$(OPENROAD)

# SPARE CELLS
# The spare list of the routed layout, and each register's distance to the
# nearest spare of each kind, against a reach of 30 um. The committed copy
# of the list, views/g12cr/spares.csv, is held to it by sign-off's rebuilt
# check. The self-test runs
# the same check with a reach of 12 um, which the island grid can't meet.

CR_SPARE_KINDS = flop nand nor aoi oai ao inverter buffer
CR_SPARE_CHECK = python3 scripts/spare_coverage.py --lef $(PLATFORM_M7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_M7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_M7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(wildcard $(PLATFORM_M7)/lef/asap7sc7p5t_DFF*.lef $(PLATFORM_M7)/lef/asap7sc7p5t_DFH*.lef) \
	$(foreach macro,fakeram_256x64 fakeregfile_128x64,$(PLATFORM_M7)/lef/$(macro).lef) \
	--kinds $(CR_SPARE_KINDS)

.PHONY: g12cr-spares g12cr-spares-selftest g12cr-spares-placed g12cr-spares-placed-selftest

g12cr-spares: $(CR_SPARES)/spares.csv

$(CR_SPARES)/spares.csv: $(CR_FINAL)/dms.gds $(call content,scripts/spare_coverage.py)
	$(MAKE) --no-print-directory spare-coverage SPARE_DEF=$(CR_FINAL)/dms.def SPARE_OUT=$(CR_SPARES)

g12cr-spares-selftest: $(CR_FINAL)/dms.gds
	$(MAKE) --no-print-directory spare-coverage-selftest SPARE_DEF=$(CR_FINAL)/dms.def SPARE_OUT=$(CR_SPARES)

# The same on the legalized placement, for CI. Global placement still
# leaves cells over the macros.
g12cr-spares-placed: $(CR_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory spare-coverage SPARE_DEF=$(CR_RESULTS)/3_5_place_dp.def SPARE_OUT=$(CR_SPARES)/placed

g12cr-spares-placed-selftest: $(CR_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory spare-coverage-selftest SPARE_DEF=$(CR_RESULTS)/3_5_place_dp.def SPARE_OUT=$(CR_SPARES)/placed

.PHONY: spare-coverage spare-coverage-selftest

spare-coverage:
	mkdir -p $(SPARE_OUT)
	$(CR_SPARE_CHECK) --def $(SPARE_DEF) --list $(SPARE_OUT)/spares.csv --report $(SPARE_OUT)/reach.tsv

spare-coverage-selftest:
	mkdir -p $(SPARE_OUT)
	if $(CR_SPARE_CHECK) --def $(SPARE_DEF) --reach 12 > $(SPARE_OUT)/selftest.log 2>&1; then \
	  cat $(SPARE_OUT)/selftest.log; echo "spare coverage passed $(SPARE_DEF) at a reach of 12 um"; exit 1; \
	fi
	grep -q '^FAIL flop: .* [1-9][0-9]* out of reach' $(SPARE_OUT)/selftest.log || { cat $(SPARE_OUT)/selftest.log; exit 1; }
	sed -n 's/^FAIL/  expected: FAIL/p' $(SPARE_OUT)/selftest.log
	echo "spare coverage failed $(SPARE_DEF) at a reach of 12 um"

# SPARE ITEMS SELF-TEST
# The floorplan and placement checks, with the level's spare settings, on
# the low-power grade's placement, which holds no spares: the items that
# name the spare flops must fail there.

.PHONY: g12cr-spare-items-selftest

g12cr-spare-items-selftest: $(LP_RESULTS)/3_3_place_gp.odb
	mkdir -p $(CR_SPARES)
	CHECK_DEF=$(abspath $(LP_RESULTS)/3_3_place_gp.def) SPARE_PREFIX=spare_ \
	  $(call lp_run,scripts/check_floorplan.tcl,check_floorplan_spares) > $(CR_SPARES)/floorplan_items.log 2>&1 || true
	SPARE_PREFIX=spare_ SPARE_CLOCK=clk \
	  $(call lp_run,scripts/check_global_place.tcl,check_place_spares) > $(CR_SPARES)/place_items.log 2>&1 || true
	grep -q '^FAIL scan_spares: 0 spare flops' $(CR_SPARES)/floorplan_items.log \
	  || { echo "floorplan check did not fail its spare item without spares"; exit 1; }
	grep -q '^FAIL spare_flops: 0 spare flops' $(CR_SPARES)/place_items.log \
	  || { echo "placement check did not fail its spare item without spares"; exit 1; }
	sed -n 's/^FAIL \(scan_spares\|spare_flops\)/  expected: FAIL \1/p' $(CR_SPARES)/floorplan_items.log $(CR_SPARES)/place_items.log
	echo "both checks failed their spare items on a placement without spares"

# HAND-OFF OF RELEASE 2.3
# The bundle of the level, as release 2.2's, with the spare list beside the
# layout and its own pin table (doc/pin_order_2_3.rst), and the self-tests
# of the integration constraints and the pin table on its inputs.

HANDOFF_2_3 = HANDOFF=build/handoff_2.3 SIGNOFF_RUN=$(SIGNOFF_CR) HANDOFF_FINAL=$(CR_FINAL) \
	HANDOFF_RESULTS=$(CR_ECO) HANDOFF_VIEW_FILES="$(VIEW_FILES_CR)" \
	HANDOFF_SCAN=$(CR_FINAL)/scan_chains.txt RESOLVE_WORK=build/integration_2.3/constraints \
	RESOLVE_FUNC_SDC=$(CR_SDC) PIN_TABLE_WORK=build/integration_2.3/pins PIN_TABLE_COMMITTED=doc/pin_order_2_3.rst \
	PIN_TABLE_TITLE="Pin order of release 2.3" \
	HANDOFF_ITEMS="$(HANDOFF_ITEMS) spares.csv" HANDOFF_TARGETS="$(HANDOFF_TARGETS) handoff-spares"

.PHONY: handoff-2.3 handoff-spares

handoff-2.3:
	$(MAKE) --no-print-directory handoff-bundle $(HANDOFF_2_3)
	$(MAKE) --no-print-directory -k handoff-constraints-selftest handoff-pins-selftest $(HANDOFF_2_3)

handoff-spares: g12cr-spares
	mkdir -p $(HANDOFF)
	cp $(CR_SPARES)/spares.csv $(HANDOFF)/spares.csv
