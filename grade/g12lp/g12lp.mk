# THE LOW-POWER GRADE (RELEASE 2.2)
# The grade's RTL and bench (grade/g12/g12.mk) with grade/g12lp/rtl.patch on
# top, in copies under build/g12lp/src: each macro clock pin behind a clock
# gate of its own. The bench is the grade's, unchanged. The release's, ECO
# 1's and the grade's sources keep their text.

LP = build/g12lp
LP_SRC = $(LP)/src
LP_PATCHES = $(G12_PATCHES) grade/g12lp/rtl.patch
LP_DESIGN = grade/g12lp/design.json
LP_RTL_FILES = $(addprefix $(LP_SRC)/,$(RTL_FILES) rtl/dms_macro_clock_gate.sv)
LP_SDC = $(G12_SDC)
LP_SETTINGS = $(G12_SETTINGS) grade/g12lp/config.mk

.PHONY: g12lp-sources

g12lp-sources: $(LP_SRC)/applied

$(LP_SRC)/applied: $(call content,$(LP_PATCHES) $(RTL_FILES) $(TB_FILES))
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
	  if [ -s $$patch ]; then patch -s -p1 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; fi; \
	done
	touch $@

# The netlist that the level's equivalence proves, the placed one unless given.
LP_EQCHECK_NETLIST ?= build/flow/results/asap7/dms/g12lp/3_3_place_gp.v

include tools/lowpower.mk

# FLOW STAGES
# The release's stages and hooks in the variant g12lp, with the grade's
# settings and the level's own (grade/g12lp/config.mk) on top.

LP_RESULTS = build/flow/results/asap7/dms/g12lp
LP_REPORTS = build/flow/reports/asap7/dms/g12lp
LP_ECO = build/flow/results/asap7/dms/g12lp_eco
LP_FINAL = build/flow/final_g12lp
LP_SCAN_RECORD = $(LP_REPORTS)/3_1_scan_chains.txt
LP_FLOW_CONFIG = DESIGN_CONFIG=$(CURDIR)/grade/g12lp/config.mk
FLOW_LP = $(FLOW) $(LP_FLOW_CONFIG) FLOW_VARIANT=g12lp
lp_run = $(FLOW) $(LP_FLOW_CONFIG) FLOW_VARIANT=g12lp run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: g12lp-synth g12lp-floorplan g12lp-gpl g12lp-place g12lp-cts g12lp-route g12lp-final

g12lp-synth: $(LP_SYNTH_NETLIST)
g12lp-floorplan: $(LP_RESULTS)/2_floorplan.odb
g12lp-gpl: $(LP_RESULTS)/3_3_place_gp.checked
g12lp-place: $(LP_RESULTS)/3_place.odb
g12lp-cts: $(LP_RESULTS)/4_cts.odb
g12lp-route: $(LP_RESULTS)/5_route.odb
g12lp-final: $(LP_FINAL)/dms.gds

# The stages of the levels' template (flow/stages.mk): the routed database
# is repaired in the variant g12lp_eco, where fill, reports and GDS follow.

LP_NETLIST = $(LP_SYNTH_NETLIST)
LP_FLOW = $(FLOW_LP)
LP_ECO_FLOW = $(FLOW) $(LP_FLOW_CONFIG) FLOW_VARIANT=g12lp_eco

$(eval $(call flow_stages,LP))

# LANDING CHECKS
# The placement check, the floorplan check with the grade's ceiling, the
# equivalence of the placed netlist and sign-off's early run, as CI runs
# them for the level.

LP_CHECKS = build/checks_g12lp

.PHONY: g12lp-check-floorplan g12lp-check-floorplan-selftest g12lp-early

$(LP_RESULTS)/3_3_place_gp.checked: $(LP_RESULTS)/3_3_place_gp.odb $(call content,$(LP_SDC) scripts/check_global_place.tcl)
	$(call lp_run,scripts/check_global_place.tcl,3_3_checks)
	touch $@

g12lp-check-floorplan: $(LP_RESULTS)/3_3_place_gp.odb
	CHECK_DEF=$(abspath $(LP_RESULTS)/3_3_place_gp.def) $(call lp_run,scripts/check_floorplan.tcl,check_floorplan)

# The same placement against a ceiling of 50%, under its start: the
# utilization item alone must fail.
g12lp-check-floorplan-selftest: $(LP_RESULTS)/3_3_place_gp.odb
	mkdir -p $(LP_CHECKS)
	if CHECK_DEF=$(abspath $(LP_RESULTS)/3_3_place_gp.def) \
	    $(call lp_run,scripts/check_floorplan.tcl,check_floorplan_selftest) START_UTILIZATION_LIMIT=50 \
	    > $(LP_CHECKS)/floorplan_selftest.log 2>&1; then \
	  echo "floorplan check passed the level's placement under a 50% ceiling"; exit 1; \
	fi
	[ "$$(grep -c '^FAIL' $(LP_CHECKS)/floorplan_selftest.log)" = 1 ] && grep '^FAIL utilization:' $(LP_CHECKS)/floorplan_selftest.log \
	  || { grep '^FAIL' $(LP_CHECKS)/floorplan_selftest.log; echo "floorplan check failed for another reason"; exit 1; }
	echo "floorplan check failed the level's placement under a 50% ceiling, on utilization alone"

g12lp-early: $(LP_RESULTS)/3_3_place_gp.odb
	signoff run signoff/dms_g12_lp.toml --early $(LP_RESULTS)/3_3_place_gp.def

# PATH CLASSES
# The grade's classes, and the macro clock gates' enables as a class of
# their own, on the level's final layout with sign-off's parasitics in both
# modes at SS and FF.

LP_CLASS_EXTRA = $(G12_CLASS_EXTRA) | name macro_gate_enable to "pins *clock_gate.u_icg/ENA"

.PHONY: g12lp-path-classes

g12lp-path-classes:
	$(MAKE) --no-print-directory path-classes PATH_CLASSES=$(LP_CHECKS)/path_classes \
	  PATH_CLASSES_LAYOUT=$(LP_FINAL)/dms.odb PATH_CLASSES_SPEF=$(SIGNOFF_LP)/parasitics \
	  PATH_CLASSES_FUNC_SDC=$(LP_SDC) PATH_CLASS_EXTRA='$(LP_CLASS_EXTRA)'

# VIEWS
# Written as the grade's are, from the level's routed database. The
# committed copies in views/g12lp/ are held to these by sign-off's rebuilt
# check of dms-g12-lp.

VIEWS_LP = build/views_g12lp
VIEW_FILES_LP = $(patsubst $(VIEWS)/%,$(VIEWS_LP)/%,$(VIEW_FILES))
VIEW_NOTE_LP = Written by make views-g12lp (flow/views.tcl) from the routed database of the low-power grade; do not edit.

.PHONY: views-g12lp

$(VIEW_FILES_LP) &: $(LP_ECO)/6_final.odb $(call content,$(LP_SDC) flow/views.tcl)
	$(call write_views,$(VIEWS_LP),$(LP_ECO),g12lp_eco,$(VIEW_NOTE_LP),$(LP_SDC))

views-g12lp: $(VIEW_FILES_LP)

# SIGN-OFF
# The whole run of signoff/dms_g12_lp.toml, then the own checks on the
# level's layout, netlist and scan chains, with its flow settings and the
# macro leads at both corners in both modes against LP_MACRO_LEAD_BAR, the
# lead bar's self-test on the grade's layout, and the equivalence of its
# final netlist with its RTL.

SIGNOFF_LP = build/signoff/dms-g12-lp

# The lead bar of doc/specification.rst, at the fast corner (ps).
LP_MACRO_LEAD_BAR = 32
SIGNOFF_OWN_LP = $(MAKE) --no-print-directory -k own-checks CHECKS=$(LP_CHECKS) \
	FLOW_EXTRA="$(LP_FLOW_CONFIG) FLOW_VARIANT=g12lp_checks" CLOCK_SDC=$(LP_SDC) CHECK_FLOORPLAN_NEEDS=$(LP_FINAL)/dms.gds \
	CHECK_LAYOUT=$(LP_FINAL)/dms.def CHECK_DEF=$(LP_FINAL)/dms.def \
	XRESET_NETLIST=$(LP_CHECKS)/netlists/dms.def.v XRESET_RTL="$(LP_RTL_FILES)" \
	SCAN_RECORD=$(LP_FINAL)/scan_chains.txt CHECK_GDS=$(LP_FINAL)/dms.gds \
	MACRO_LEAD_BAR=$(LP_MACRO_LEAD_BAR)

.PHONY: signoff-g12lp

signoff-g12lp: $(LP_FINAL)/dms.gds $(VIEW_FILES_LP) $(LP_SRC)/applied $(G12_FINAL)/dms.gds $(ECO1_SRC)/applied
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/dms_g12_lp.toml --out $(SIGNOFF_LP) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) > $(SIGNOFF_LP).log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN) ' $(SIGNOFF_LP).log; \
	tail -n 1 $(SIGNOFF_LP).log; \
	$(SIGNOFF_OWN_LP) check-clock-skew-bar-selftest > build/signoff/own_checks_g12lp.log 2>&1 || status=1; \
	grep -h '^FAIL' build/signoff/own_checks_g12lp.log; \
	echo "own checks of the low-power grade: $$(grep -c '^PASS' build/signoff/own_checks_g12lp.log) items passed," \
	  "$$(grep -c '^FAIL' build/signoff/own_checks_g12lp.log) failed (build/signoff/own_checks_g12lp.log)"; \
	if $(MAKE) --no-print-directory g12lp-equivalence-final > build/signoff/equivalence_g12lp.log 2>&1; then \
	  echo "equivalence of the low-power grade's final netlist: proved (build/signoff/equivalence_g12lp.log)"; \
	else \
	  status=1; echo "equivalence of the low-power grade's final netlist: FAILED (build/signoff/equivalence_g12lp.log)"; \
	fi; \
	exit $$status

.PHONY: g12lp-equivalence-final
g12lp-equivalence-final: $(LP_FINAL)/dms.gds
	$(MAKE) --no-print-directory g12lp-equivalence LP_EQCHECK_NETLIST=$(LP_ECO)/6_final.v

# CHECKS IN CI
# The level's bench from random starts, each test at ten seeds, and
# sign-off's lock, design, bench, coverage and mutants checks of dms-g12-lp.

.PHONY: g12lp-bench-random g12lp-signoff-ci

g12lp-bench-random: $(LP_SRC)/applied
	$(MAKE) --no-print-directory bench-random BENCH_DESIGN=$(LP_DESIGN) BENCH_RANDOM=$(LP)/bench_random

g12lp-signoff-ci: $(LP_SRC)/applied
	mkdir -p build/signoff
	signoff run signoff/dms_g12_lp.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/dms-g12-lp-ci -j 8 \
	  > build/signoff/dms-g12-lp-ci.log 2>&1; status=$$?; \
	cat build/signoff/dms-g12-lp-ci.log; exit $$status

# PICTURE
# The level's routed layout, as the grade's picture is drawn.

LP_PICTURE = build/pictures/g12lp_route.png

$(LP_PICTURE): $(LP_FINAL)/dms.gds $(call content,scripts/pictures.tcl)
	mkdir -p build/pictures
	PICTURE_DEF=$(CURDIR)/$(LP_FINAL)/dms.def PICTURE=$(CURDIR)/$@ PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  $(call flow_run,scripts/pictures.tcl,pictures_g12lp) OPENROAD_EXE=$(OPENROAD)

.PHONY: g12lp-picture
g12lp-picture: $(LP_PICTURE)

# HAND-OFF OF RELEASE 2.2
# The bundle of the level, from its layout, views and sign-off run, into
# build/handoff_2.2, with the grade's functional SDC behind the integration
# constraints, and the self-tests of the integration constraints and the
# pin table on its inputs.

HANDOFF_2_2 = HANDOFF=build/handoff_2.2 SIGNOFF_RUN=$(SIGNOFF_LP) HANDOFF_FINAL=$(LP_FINAL) \
	HANDOFF_RESULTS=$(LP_ECO) HANDOFF_VIEW_FILES="$(VIEW_FILES_LP)" \
	HANDOFF_SCAN=$(LP_FINAL)/scan_chains.txt RESOLVE_WORK=build/integration_2.2/constraints \
	RESOLVE_FUNC_SDC=$(LP_SDC) PIN_TABLE_WORK=build/integration_2.2/pins

.PHONY: handoff-2.2

handoff-2.2:
	$(MAKE) --no-print-directory handoff-bundle $(HANDOFF_2_2)
	$(MAKE) --no-print-directory -k handoff-constraints-selftest handoff-pins-selftest $(HANDOFF_2_2)

# NEEDED BANKS SELF-TEST
# The level's RTL with tests/cases/needed_first_column.patch, which reads
# only the banks of the first column's word. The workload run must fail the
# assertion that every selected texel lies in a bank read, and the bench
# must fail on the heights.

LP_NEEDED_CASE = $(LP)/needed_first_column

.PHONY: g12lp-needed-banks-selftest

g12lp-needed-banks-selftest: BENCH_DESIGN = $(LP_DESIGN)
g12lp-needed-banks-selftest: SIM_TIMEOUT = 120
g12lp-needed-banks-selftest: $(LP_SRC)/applied
	rm -rf $(LP_NEEDED_CASE)
	mkdir -p $(LP_NEEDED_CASE)
	cp -r $(LP_SRC)/rtl $(LP_NEEDED_CASE)/rtl
	patch -s -p1 --no-backup-if-mismatch -d $(LP_NEEDED_CASE) < tests/cases/needed_first_column.patch
	{ $(call design_field,["files"]) | sed 's|^$(LP_SRC)/rtl/|$(LP_NEEDED_CASE)/rtl/|'; printf '%s\n' $(TB_MODELS); \
	  $(call design_field,["bench"]["files"]); } > $(LP_NEEDED_CASE)/files.f
	log=$(LP_NEEDED_CASE)/workload.log; \
	$(SIMULATE) -f $(LP_NEEDED_CASE)/files.f --top dms_tb --seed 1 +test=workload +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	grep -m 1 'which is not read' $$log; grep -m 1 'result mismatch' $$log; \
	if ! grep -q 'which is not read' $$log || ! grep -q '^ERROR .*result mismatch' $$log; then \
	  echo "the copy that reads the first column's banks alone passed the assertion or the bench"; exit 1; \
	fi
	echo "the copy that reads the first column's banks alone failed the needed-bank assertion and the heights"

# LANDING CHECKS IN MAKE SIGNOFF
# The level's synthesis, placement, floorplan check, equivalence and early
# run with their self-tests, and its fault list, as CI ran them for
# release 2.2.

.PHONY: g12lp-landing-checks
g12lp-landing-checks:
	status=0; \
	for target in g12lp-synth g12lp-gpl g12lp-check-floorplan g12lp-check-floorplan-selftest g12lp-equivalence \
	    g12lp-equivalence-selftest g12lp-early g12lp-faults g12lp-faults-selftest; do \
	  if $(MAKE) --no-print-directory $$target; then echo "PASS $$target"; else echo "FAIL $$target"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "all passed"; else echo "some FAILED"; fi; \
	exit $$status
