# THE 1.2 GHZ GRADE
# Release 1.1's RTL and bench, as ECO 1 patches them, with the grade's own
# patches on top, in copies under build/g12/src. rtl/, tb/ and ECO 1's
# patches keep their text. grade/g12/design.json names the copies.

G12 = build/g12
G12_SRC = $(G12)/src
G12_PATCHES = $(ECO1_PATCHES) grade/g12/rtl.patch grade/g12/tb.patch
G12_DESIGN = grade/g12/design.json
G12_RTL_FILES = $(addprefix $(G12_SRC)/,$(RTL_FILES))
G12_SDC = constraints/dms_g12_func.sdc
G12_SETTINGS = $(SETTINGS) grade/g12/config.mk

.PHONY: g12-sources

g12-sources: $(G12_SRC)/applied

$(G12_SRC)/applied: $(call content,$(G12_PATCHES) $(RTL_FILES) $(TB_FILES))
	rm -rf $(G12_SRC)
	mkdir -p $(G12_SRC)
	cp -r rtl tb $(G12_SRC)/
	for patch in $(G12_PATCHES); do \
	  if [ -s $$patch ]; then patch -s -p1 --no-backup-if-mismatch -d $(G12_SRC) < $$patch || exit 1; fi; \
	done
	touch $@

# The netlist that the grade's equivalence proves, the placed one unless given.
G12_EQCHECK_NETLIST ?= build/flow/results/asap7/dms/g12/3_3_place_gp.v

include tools/grade.mk

# FLOW STAGES
# The release's stages and hooks in the variant g12, with the grade's
# settings, which read the release's and override some.

G12_RESULTS = build/flow/results/asap7/dms/g12
G12_REPORTS = build/flow/reports/asap7/dms/g12
G12_ECO = build/flow/results/asap7/dms/g12_eco
G12_FINAL = build/flow/final_g12
G12_SCAN_RECORD = $(G12_REPORTS)/3_1_scan_chains.txt
G12_FLOW_CONFIG = DESIGN_CONFIG=$(CURDIR)/grade/g12/config.mk
FLOW_G12 = $(FLOW) $(G12_FLOW_CONFIG) FLOW_VARIANT=g12
g12_run = $(FLOW) $(G12_FLOW_CONFIG) FLOW_VARIANT=g12 run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)

.PHONY: g12-synth g12-floorplan g12-gpl g12-place g12-cts g12-route g12-final

g12-synth: $(G12_SYNTH_NETLIST)
g12-floorplan: $(G12_RESULTS)/2_floorplan.odb
g12-gpl: $(G12_RESULTS)/3_3_place_gp.checked
g12-place: $(G12_RESULTS)/3_place.odb
g12-cts: $(G12_RESULTS)/4_cts.odb
g12-route: $(G12_RESULTS)/5_route.odb
g12-final: $(G12_FINAL)/dms.gds

# The stages of the levels' template (flow/stages.mk): the routed database
# is repaired in the variant g12_eco, where fill, reports and GDS follow.

G12_NETLIST = $(G12_SYNTH_NETLIST)
G12_FLOW = $(FLOW_G12)
G12_ECO_FLOW = $(FLOW) $(G12_FLOW_CONFIG) FLOW_VARIANT=g12_eco

$(eval $(call flow_stages,G12))

# LANDING CHECKS
# The placement check, the floorplan check with the grade's ceiling, the
# equivalence of the placed netlist and sign-off's early run, as CI runs
# them for the grade.

.PHONY: g12-check-floorplan g12-check-floorplan-selftest g12-early

$(G12_RESULTS)/3_3_place_gp.checked: $(G12_RESULTS)/3_3_place_gp.odb $(call content,$(G12_SDC) scripts/check_global_place.tcl)
	$(call g12_run,scripts/check_global_place.tcl,3_3_checks)
	touch $@

g12-check-floorplan: $(G12_RESULTS)/3_3_place_gp.odb
	CHECK_DEF=$(abspath $(G12_RESULTS)/3_3_place_gp.def) $(call g12_run,scripts/check_floorplan.tcl,check_floorplan)

# The same placement against a ceiling of 50%, under its start: the
# utilization item alone must fail.
g12-check-floorplan-selftest: $(G12_RESULTS)/3_3_place_gp.odb
	mkdir -p $(G12_CHECKS)
	if CHECK_DEF=$(abspath $(G12_RESULTS)/3_3_place_gp.def) \
	    $(call g12_run,scripts/check_floorplan.tcl,check_floorplan_selftest) START_UTILIZATION_LIMIT=50 \
	    > $(G12_CHECKS)/floorplan_selftest.log 2>&1; then \
	  echo "floorplan check passed the grade's placement under a 50% ceiling"; exit 1; \
	fi
	[ "$$(grep -c '^FAIL' $(G12_CHECKS)/floorplan_selftest.log)" = 1 ] && grep '^FAIL utilization:' $(G12_CHECKS)/floorplan_selftest.log \
	  || { grep '^FAIL' $(G12_CHECKS)/floorplan_selftest.log; echo "floorplan check failed for another reason"; exit 1; }
	echo "floorplan check failed the grade's placement under a 50% ceiling, on utilization alone"

g12-early: $(G12_RESULTS)/3_3_place_gp.odb
	signoff run signoff/dms_g12.toml --early $(G12_RESULTS)/3_3_place_gp.def

# PATH CLASSES
# The release's classes, and the result port into the lost flag of ECO 1,
# on the grade's placed design at SS in the functional mode, or on its
# final layout with sign-off's parasitics in both modes at SS and FF.
# The grade's retiming registers the lane sum in two halves. Its lane_sum
# replaces the release's, whose row* finds only row_sum here, and ends at
# the upper and low carry registers. lane_upper_add times the flight
# cycle's upper add into row_sum.

G12_CLASS_EXTRA = name result_in_lost from "ports res_ready" to "pins u_issue.lost_seen*/D" \
  | name lane_sum from "cells g_lane*.u_row_lane.partial*" \
    to "pins g_lane*.u_row_lane.upper*/D g_lane*.u_row_lane.low_carry*/D" cells 1 \
  | name lane_upper_add from "cells g_lane*.u_row_lane.upper* g_lane*.u_row_lane.low_carry*" \
    to "pins g_lane*.u_row_lane.row_sum*/D" cells 1
G12_CHECKS = build/checks_g12

.PHONY: g12-path-classes-placed g12-path-classes

g12-path-classes-placed: $(G12_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory path-classes PATH_CLASSES=$(G12_CHECKS)/path_classes_placed \
	  PATH_CLASSES_LAYOUT=$(G12_RESULTS)/3_place.odb PATH_CLASSES_SPEF=placement PATH_CLASSES_RUNS=slow:func \
	  PATH_CLASSES_FUNC_SDC=$(G12_SDC) PATH_CLASS_EXTRA='$(G12_CLASS_EXTRA)'

g12-path-classes:
	$(MAKE) --no-print-directory path-classes PATH_CLASSES=$(G12_CHECKS)/path_classes \
	  PATH_CLASSES_LAYOUT=$(G12_FINAL)/dms.odb PATH_CLASSES_SPEF=$(SIGNOFF_G12)/parasitics \
	  PATH_CLASSES_FUNC_SDC=$(G12_SDC) PATH_CLASS_EXTRA='$(G12_CLASS_EXTRA)'

# VIEWS
# Written as the release's are, from the grade's routed database and its
# own SDC. The committed copies in views/g12/ are held to these by
# sign-off's rebuilt check of dms-g12.

VIEWS_G12 = build/views_g12
VIEW_FILES_G12 = $(patsubst $(VIEWS)/%,$(VIEWS_G12)/%,$(VIEW_FILES))
VIEW_NOTE_G12 = Written by make views-g12 (flow/views.tcl) from the routed database of the 1.2 GHz grade; do not edit.

.PHONY: views-g12

$(VIEW_FILES_G12) &: $(G12_ECO)/6_final.odb $(call content,$(G12_SDC) flow/views.tcl)
	$(call write_views,$(VIEWS_G12),$(G12_ECO),g12_eco,$(VIEW_NOTE_G12),$(G12_SDC))

views-g12: $(VIEW_FILES_G12)

# SIGN-OFF
# The whole run of signoff/dms_g12.toml, then the own checks on the grade's
# layout, netlist and scan chains, with the grade's flow settings, and the
# equivalence of its final netlist with its RTL.

SIGNOFF_G12 = build/signoff/dms-g12
SIGNOFF_OWN_G12 = $(MAKE) --no-print-directory -k own-checks CHECKS=$(G12_CHECKS) \
	FLOW_EXTRA="$(G12_FLOW_CONFIG) FLOW_VARIANT=g12_checks" CLOCK_SDC=$(G12_SDC) CHECK_FLOORPLAN_NEEDS=$(G12_FINAL)/dms.gds \
	CHECK_LAYOUT=$(G12_FINAL)/dms.def CHECK_DEF=$(G12_FINAL)/dms.def \
	XRESET_NETLIST=$(G12_CHECKS)/netlists/dms.def.v XRESET_RTL="$(G12_RTL_FILES)" \
	SCAN_RECORD=$(G12_FINAL)/scan_chains.txt CHECK_GDS=$(G12_FINAL)/dms.gds

.PHONY: signoff-g12

signoff-g12: $(G12_FINAL)/dms.gds $(VIEW_FILES_G12) $(G12_SRC)/applied $(ECO1_FINAL)/dms.gds $(ECO1_SRC)/applied
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/dms_g12.toml --out $(SIGNOFF_G12) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) > $(SIGNOFF_G12).log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN) ' $(SIGNOFF_G12).log; \
	tail -n 1 $(SIGNOFF_G12).log; \
	$(SIGNOFF_OWN_G12) > build/signoff/own_checks_g12.log 2>&1 || status=1; \
	grep -h '^FAIL' build/signoff/own_checks_g12.log; \
	echo "own checks of the grade: $$(grep -c '^PASS' build/signoff/own_checks_g12.log) items passed," \
	  "$$(grep -c '^FAIL' build/signoff/own_checks_g12.log) failed (build/signoff/own_checks_g12.log)"; \
	if $(MAKE) --no-print-directory g12-equivalence-final > build/signoff/equivalence_g12.log 2>&1; then \
	  echo "equivalence of the grade's final netlist: proved (build/signoff/equivalence_g12.log)"; \
	else \
	  status=1; echo "equivalence of the grade's final netlist: FAILED (build/signoff/equivalence_g12.log)"; \
	fi; \
	exit $$status

# The grade's final netlist against its RTL, as CI proves the placed one.
.PHONY: g12-equivalence-final
g12-equivalence-final: $(G12_FINAL)/dms.gds
	$(MAKE) --no-print-directory g12-equivalence G12_EQCHECK_NETLIST=$(G12_ECO)/6_final.v

# CHECKS IN CI
# The grade's bench from random starts, each test at ten seeds, and
# sign-off's lock, design, bench, coverage and mutants checks of dms-g12.

.PHONY: g12-bench-random g12-signoff-ci g12-bench-early-clear

g12-bench-random: $(G12_SRC)/applied
	$(MAKE) --no-print-directory bench-random BENCH_DESIGN=$(G12_DESIGN) BENCH_RANDOM=$(G12)/bench_random

g12-signoff-ci: $(G12_SRC)/applied
	mkdir -p build/signoff
	signoff run signoff/dms_g12.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/dms-g12-ci -j 8 \
	  > build/signoff/dms-g12-ci.log 2>&1; status=$$?; \
	cat build/signoff/dms-g12-ci.log; exit $$status

# BENCH CLEAR BOUND SELF-TEST
# The grade's RTL with tests/cases/early_clear.patch, which sends the STATUS
# clear at A and takes it through one flop, so that the flags clear on the
# third clk edge after A. The status_race run at 0.833 ns must fail on a flag
# read that the interface's bound of four edges expects as 0, not only on
# the trials' own stimulus check.

G12_EARLY_CLEAR = $(G12)/early_clear

g12-bench-early-clear: BENCH_DESIGN = $(G12_DESIGN)
g12-bench-early-clear: SIM_TIMEOUT = 60
g12-bench-early-clear: $(G12_SRC)/applied
	rm -rf $(G12_EARLY_CLEAR)
	mkdir -p $(G12_EARLY_CLEAR)
	cp -r $(G12_SRC)/rtl $(G12_EARLY_CLEAR)/rtl
	patch -s -p1 --no-backup-if-mismatch -d $(G12_EARLY_CLEAR) < tests/cases/early_clear.patch
	{ $(call design_field,["files"]) | sed 's|^$(G12_SRC)/rtl/|$(G12_EARLY_CLEAR)/rtl/|'; printf '%s\n' $(TB_MODELS); \
	  $(call design_field,["bench"]["files"]); } > $(G12_EARLY_CLEAR)/files.f
	log=$(G12_EARLY_CLEAR)/status_race.log; \
	$(SIMULATE) -f $(G12_EARLY_CLEAR)/files.f --top dms_tb --seed 1 +test=malformed,status_race +period_ns=$(BENCH_PERIOD) \
	  > $$log 2>&1; \
	grep -m 2 '^ERROR' $$log; \
	if [ "$$(tail -n 1 $$log)" != "BENCH FAIL" ] || ! grep -q -E '^ERROR .*(lost|orphan_fill|no_slot) reads 1, expected 0' $$log; then \
	  echo "the bench did not fail a flag read on the copy that clears on the third edge after A"; exit 1; \
	fi
	echo "the bench failed a flag read on the copy that clears on the third edge after A"

# The clear-bound and power-up proofs on the grade's crossing.
.PHONY: g12-status-proofs
g12-status-proofs: $(G12_SRC)/applied
	$(MAKE) --no-print-directory proof-status-bound proof-bias-powerup STATUS_PROOF_RTL=$(G12_SRC)/rtl \
	  STATUS_PROOF_DIR=build/proof/status_faults_g12

# GLOBAL ROUTE TRACE
# The grade's global route from its clock-tree database, stopped after one,
# two and three extra iterations, with the congestion report of each.

G12_GRT_TRACE = $(G12)/grt_trace

.PHONY: g12-grt-trace
g12-grt-trace: | $(G12_RESULTS)/4_cts.odb
	mkdir -p $(G12_GRT_TRACE)
	for iterations in 1 2 3; do \
	  TRACE_ITERATIONS=$$iterations TRACE_REPORT=$(CURDIR)/$(G12_GRT_TRACE)/congestion_$$iterations.rpt \
	    $(call g12_run,scripts/grt_trace.tcl,grt_trace_$$iterations) NUM_CORES=8 \
	    > $(G12_GRT_TRACE)/trace_$$iterations.log 2>&1 || { tail -n 20 $(G12_GRT_TRACE)/trace_$$iterations.log; exit 1; }; \
	  echo "after $$iterations extra iterations: $$(grep '^Total ' $(G12_GRT_TRACE)/trace_$$iterations.log | tail -n 1)"; \
	done
	cat $(G12_GRT_TRACE)/congestion_2.rpt

# HAND-OFF OF RELEASE 2.1
# The bundle of the grade, from its layout, views and sign-off run, into
# build/handoff_2.1, with the grade's functional SDC behind the integration
# constraints. The self-tests of the integration constraints and the pin
# table run on this bundle's inputs.

HANDOFF_2_1 = HANDOFF=build/handoff_2.1 SIGNOFF_RUN=$(SIGNOFF_G12) HANDOFF_FINAL=$(G12_FINAL) \
	HANDOFF_RESULTS=$(G12_ECO) HANDOFF_VIEW_FILES="$(VIEW_FILES_G12)" \
	HANDOFF_SCAN=$(G12_FINAL)/scan_chains.txt RESOLVE_WORK=build/integration_2.1/constraints \
	RESOLVE_FUNC_SDC=$(G12_SDC) PIN_TABLE_WORK=build/integration_2.1/pins

.PHONY: handoff-2.1

handoff-2.1:
	$(MAKE) --no-print-directory handoff-bundle $(HANDOFF_2_1)
	$(MAKE) --no-print-directory -k handoff-constraints-selftest handoff-pins-selftest $(HANDOFF_2_1)

# The views of 2.0 against sign-off's extraction, as for release 1.0, into
# build/views_compare_2.0.
.PHONY: views-compare-2.0
views-compare-2.0:
	$(MAKE) --no-print-directory views-compare VIEWS_COMPARE=build/views_compare_2.0 \
	  COMPARE_RESULTS=$(G12_ECO) COMPARE_VARIANT=g12_eco COMPARE_VIEW_FILES="$(VIEW_FILES_G12)" \
	  SIGNOFF_RUN=$(SIGNOFF_G12) FLOW_SDC=$(G12_SDC)

# PICTURE
# The grade's routed layout, as the release's route picture is drawn.

G12_PICTURE = build/pictures/g12_route.png

$(G12_PICTURE): $(G12_FINAL)/dms.gds $(call content,scripts/pictures.tcl)
	mkdir -p build/pictures
	PICTURE_DEF=$(CURDIR)/$(G12_FINAL)/dms.def PICTURE=$(CURDIR)/$@ PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  $(call flow_run,scripts/pictures.tcl,pictures_g12) OPENROAD_EXE=$(OPENROAD)

.PHONY: g12-picture
g12-picture: $(G12_PICTURE)

# LANDING CHECKS IN MAKE SIGNOFF
# The grade's synthesis, placement, floorplan check, equivalence and early
# run, as CI ran them up to release 2.1, now in make signoff.

.PHONY: g12-landing-checks
g12-landing-checks:
	status=0; \
	for target in g12-synth g12-gpl g12-check-floorplan g12-check-floorplan-selftest g12-equivalence \
	    g12-equivalence-selftest g12-early; do \
	  if $(MAKE) --no-print-directory $$target; then echo "PASS $$target"; else echo "FAIL $$target"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "all passed"; else echo "some FAILED"; fi; \
	exit $$status
