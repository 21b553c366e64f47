# ECO 2: SIXTEEN FILL REQUESTS OUTSTANDING (RELEASE 2.4)
# Release 2.3's RTL and bench (the low-power grade's sources) with the
# patches of eco/eco2 on top, in copies under build/eco2/src, and release
# 2.3's routed layout changed in metal only with its spare cells.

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

# THE PATCH
# Derived by function from release 2.3's final DEF and its spare list. The
# committed eco/eco2/patch.txt is held to it by sign-off's rebuilt check.

ECO2_START = $(CR_FINAL)/dms.def
ECO2_WORK = $(ECO2)/patch
ECO2_LIBERTY = $(foreach vt,LVT SLVT RVT,$(foreach group,SIMPLE INVBUF AO OA SEQ, \
	$(wildcard $(PLATFORM_M7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
ECO2_TECH_LEF = $(PLATFORM_M7)/lef/asap7_tech_1x_201209.lef
ECO2_CELL_LEFS = $(PLATFORM_M7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_M7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: eco2-patch

eco2-patch: $(ECO2_WORK)/patch.txt

$(ECO2_WORK)/patch.txt: $(CR_FINAL)/dms.gds $(call content,eco/eco2/derive_patch.py views/g12cr/spares.csv)
	mkdir -p $(ECO2_WORK)
	python3 eco/eco2/derive_patch.py --def $(ECO2_START) --liberty $(ECO2_LIBERTY) \
	  --spares views/g12cr/spares.csv --out $@

# LAYOUT
# From release 2.3's final DEF: the patch's tails trimmed, its branches and
# new nets routed on M2 to M4 in a scratch session that holds every other
# net as special wiring, and the new wiring spliced into the DEF. None of
# the closing ECO's repair, placement or filler steps runs. Fill, reports
# and GDS then follow as for the release, in the flow variant g12cr_eco2.

ECO2_VARIANT = g12cr_eco2
ECO2_RESULTS = build/flow/results/asap7/dms/$(ECO2_VARIANT)
ECO2_REPORTS = build/flow/reports/asap7/dms/$(ECO2_VARIANT)
ECO2_FINAL = build/flow/final_eco2
ECO2_THREADS = 8
FLOW_ECO2 = $(FLOW) $(CR_FLOW_CONFIG) FLOW_VARIANT=$(ECO2_VARIANT)
eco2_run = $(FLOW_ECO2) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2)
ECO2_SPLICE_INPUTS = --def $(ECO2_START) --patch eco/eco2/patch.txt \
	--tech-lef $(ECO2_TECH_LEF) --lef $(ECO2_CELL_LEFS)

.PHONY: eco2-route eco2-final

eco2-route: $(ECO2_WORK)/spliced.def
eco2-final: $(ECO2_FINAL)/dms.gds

$(ECO2_WORK)/trimmed.def: $(CR_FINAL)/dms.gds $(call content,eco/eco2/patch.txt eco/eco2/splice.py)
	mkdir -p $(ECO2_WORK)
	python3 eco/eco2/splice.py trim $(ECO2_SPLICE_INPUTS) --out $@ --targets $(ECO2_WORK)/targets.txt --report $(ECO2_WORK)/trim.txt

$(ECO2_WORK)/routed.def: $(ECO2_WORK)/trimmed.def $(call content,eco/eco2/route.tcl)
	ECO2_TRIMMED=$(CURDIR)/$< ECO2_PATCH=$(CURDIR)/eco/eco2/patch.txt ECO2_TARGETS=$(CURDIR)/$(ECO2_WORK)/targets.txt \
	  ECO2_WORK=$(CURDIR)/$(ECO2_WORK) ECO2_THREADS=$(ECO2_THREADS) $(call eco2_run,eco/eco2/route.tcl,5_4_eco2_route)

$(ECO2_WORK)/spliced.def: $(ECO2_WORK)/routed.def $(call content,tools/eco2_check_route.tcl)
	python3 eco/eco2/splice.py splice $(ECO2_SPLICE_INPUTS) --routed $< --out $@ --report $(ECO2_WORK)/splice.txt
	ECO2_DEF=$(CURDIR)/$@ ECO2_DRC=$(CURDIR)/$(ECO2_WORK)/spliced_drc.rpt ECO2_THREADS=$(ECO2_THREADS) \
	  $(call eco2_run,tools/eco2_check_route.tcl,5_5_eco2_check)
	count=$$(grep -c 'violation type' $(ECO2_WORK)/spliced_drc.rpt); \
	echo "router's check of the patched layout: $$count violations ($(ECO2_WORK)/spliced_drc.rpt)"; \
	[ $$count -eq 0 ] || { rm -f $@; exit 1; }

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_WORK)/spliced.def $(call content,eco/eco2/final.tcl)
	mkdir -p $(ECO2_RESULTS)
	cp $(CR_ECO)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(CR_ECO)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc
	ECO2_DEF=$(CURDIR)/$< $(call eco2_run,eco/eco2/final.tcl,5_6_eco2_import)

$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/6_1_fill.odb $(call content,$(CR_SETTINGS) flow/final_report.tcl)
	$(FLOW_ECO2) do-6_report

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.odb
	$(FLOW_ECO2) do-gds

$(ECO2_FINAL)/dms.gds: $(ECO2_RESULTS)/6_final.gds $(ECO2_SYNTH_NETLIST)
	mkdir -p $(ECO2_FINAL)
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL)/dms.def
	cp $(ECO2_RESULTS)/6_final.odb $(ECO2_FINAL)/dms.odb
	cp $(ECO2_SYNTH_NETLIST) $(ECO2_FINAL)/dms_synth.v
	cp $(CR_FINAL)/scan_chains.txt $(ECO2_FINAL)/scan_chains.txt
	cp $< $@

# VIEWS
# Written as release 2.3's are, from the ECO's routed database. The
# committed copies in views/eco2/ are held to these by sign-off's rebuilt
# check of dms-eco2.

VIEWS_ECO2 = build/views_eco2
VIEW_FILES_ECO2 = $(patsubst $(VIEWS)/%,$(VIEWS_ECO2)/%,$(VIEW_FILES))
VIEW_NOTE_ECO2 = Written by make views-eco2 (flow/views.tcl) from the routed database of ECO 2; do not edit.

.PHONY: views-eco2

$(VIEW_FILES_ECO2) &: $(ECO2_RESULTS)/6_final.odb $(call content,$(ECO2_SDC) flow/views.tcl)
	$(call write_views,$(VIEWS_ECO2),$(ECO2_RESULTS),$(ECO2_VARIANT),$(VIEW_NOTE_ECO2),$(ECO2_SDC))

views-eco2: $(VIEW_FILES_ECO2)

# SPARE LIST AFTER THE ECO
# Release 2.3's list with the spares that the patch uses marked, and the
# coverage of those left against the same reach, for the next change. A
# kind out of reach is a figure of the list here, not a failure of it, but
# each kind must be reported.

ECO2_SPARES = $(ECO2)/spares

.PHONY: eco2-spares

eco2-spares: $(ECO2_SPARES)/spares.csv

$(ECO2_SPARES)/spares.csv: $(ECO2_FINAL)/dms.gds $(call content,scripts/spare_coverage.py eco/eco2/patch.txt)
	mkdir -p $(ECO2_SPARES)
	awk '$$1 == "spare" { print $$2 }' eco/eco2/patch.txt > $(ECO2_SPARES)/used.txt
	$(CR_SPARE_CHECK) --def $(ECO2_FINAL)/dms.def --used $(ECO2_SPARES)/used.txt \
	  --list $(ECO2_SPARES)/list.csv --report $(ECO2_SPARES)/reach.tsv > $(ECO2_SPARES)/coverage.txt 2>&1 || true
	cat $(ECO2_SPARES)/coverage.txt
	[ "$$(grep -c -E '^(PASS|FAIL) ($(subst $(space),|,$(CR_SPARE_KINDS))):' $(ECO2_SPARES)/coverage.txt)" = $(words $(CR_SPARE_KINDS)) ] \
	  || { echo "spare coverage did not report each of its $(words $(CR_SPARE_KINDS)) kinds"; exit 1; }
	[ "$$(grep -c ',yes$$' $(ECO2_SPARES)/list.csv)" = "$$(wc -l < $(ECO2_SPARES)/used.txt)" ] \
	  || { echo "the list does not mark each spare of the patch"; exit 1; }
	mv $(ECO2_SPARES)/list.csv $@

# SIGN-OFF
# The whole run of signoff/dms_eco2.toml, then the own checks on the
# level's layout, netlist and scan chains with release 2.3's settings and
# lead bar, and the spare list after the ECO.

SIGNOFF_ECO2 = build/signoff/dms-eco2
ECO2_CHECKS = build/checks_eco2
SIGNOFF_OWN_ECO2 = $(MAKE) --no-print-directory -k own-checks CHECKS=$(ECO2_CHECKS) \
	FLOW_EXTRA="$(CR_FLOW_CONFIG) FLOW_VARIANT=$(ECO2_VARIANT)_checks" CLOCK_SDC=$(LP_SDC) CHECK_FLOORPLAN_NEEDS=$(ECO2_FINAL)/dms.gds \
	CHECK_LAYOUT=$(ECO2_FINAL)/dms.def CHECK_DEF=$(ECO2_FINAL)/dms.def \
	XRESET_NETLIST=$(ECO2_CHECKS)/netlists/dms.def.v XRESET_RTL="$(ECO2_RTL_FILES)" XRESET_ID=444D5302 \
	SCAN_RECORD=$(ECO2_FINAL)/scan_chains.txt CHECK_GDS=$(ECO2_FINAL)/dms.gds \
	MACRO_LEAD_BAR=$(CR_MACRO_LEAD_BAR)

.PHONY: signoff-eco2 eco2-own-checks

eco2-own-checks: $(ECO2_FINAL)/dms.gds
	$(SIGNOFF_OWN_ECO2)


signoff-eco2: $(ECO2_FINAL)/dms.gds $(VIEW_FILES_ECO2) $(ECO2_SPARES)/spares.csv $(ECO2_WORK)/patch.txt $(ECO2_SRC)/applied
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/dms_eco2.toml --out $(SIGNOFF_ECO2) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) > $(SIGNOFF_ECO2).log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN) ' $(SIGNOFF_ECO2).log; \
	tail -n 1 $(SIGNOFF_ECO2).log; \
	$(MAKE) --no-print-directory eco2-own-checks > build/signoff/own_checks_eco2.log 2>&1 || status=1; \
	grep -h '^FAIL' build/signoff/own_checks_eco2.log; \
	echo "own checks of ECO 2: $$(grep -c '^PASS' build/signoff/own_checks_eco2.log) items passed," \
	  "$$(grep -c '^FAIL' build/signoff/own_checks_eco2.log) failed (build/signoff/own_checks_eco2.log)"; \
	exit $$status

# TOUCHED PATHS
# Release 2.3's path classes with two of the patch's own: from the inflight
# counter through the request enable into the tile loader's registers, and
# from the APB address into the read data registers. make
# eco2-path-classes-before runs the same on release 2.3's layout with its
# sign-off parasitics.

ECO2_CLASS_EXTRA = $(CR_CLASS_EXTRA) \
  | name fill_limit from "cells u_tile_loader.inflight*" to "pins u_tile_loader.*/D" \
  | name id_read from "ports apb_paddr*" to "pins u_apb_regs.apb_prdata*/D"

.PHONY: eco2-path-classes eco2-path-classes-before

eco2-path-classes:
	$(MAKE) --no-print-directory path-classes PATH_CLASSES=$(ECO2_CHECKS)/path_classes \
	  PATH_CLASSES_LAYOUT=$(ECO2_FINAL)/dms.odb PATH_CLASSES_SPEF=$(SIGNOFF_ECO2)/parasitics \
	  PATH_CLASSES_FUNC_SDC=$(ECO2_SDC) PATH_CLASS_EXTRA='$(ECO2_CLASS_EXTRA)'

eco2-path-classes-before:
	$(MAKE) --no-print-directory path-classes PATH_CLASSES=$(ECO2_CHECKS)/path_classes_before \
	  PATH_CLASSES_LAYOUT=$(CR_FINAL)/dms.odb PATH_CLASSES_SPEF=$(SIGNOFF_CR)/parasitics \
	  PATH_CLASSES_FUNC_SDC=$(CR_SDC) PATH_CLASS_EXTRA='$(ECO2_CLASS_EXTRA)'

# CHECKS IN CI
# Sign-off's source checks of the level, its synthesis, and its early run
# on release 2.3's placement, on which the patch is made.

.PHONY: eco2-synth eco2-signoff-ci eco2-early

eco2-synth: $(ECO2_SYNTH_NETLIST)

eco2-signoff-ci: $(ECO2_SRC)/applied
	mkdir -p build/signoff
	signoff run signoff/dms_eco2.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/dms-eco2-ci -j 8 \
	  > build/signoff/dms-eco2-ci.log 2>&1; status=$$?; \
	cat build/signoff/dms-eco2-ci.log; exit $$status

eco2-early: $(CR_RESULTS)/3_3_place_gp.odb $(ECO2_SRC)/applied
	signoff run signoff/dms_eco2.toml --early $(CR_RESULTS)/3_3_place_gp.def

# LANDING CHECKS IN MAKE SIGNOFF
# The patch against its generator, the bench's self-test on release 2.3's
# RTL, the fill times, the changed masks with their self-test, and the
# touched paths before and after.

.PHONY: eco2-landing-checks
eco2-landing-checks:
	status=0; \
	for target in eco2-synth eco2-patch-check eco2-bench-selftest eco2-fill-time \
	    masks-compare masks-compare-selftest eco2-path-classes-before eco2-path-classes; do \
	  if $(MAKE) --no-print-directory $$target; then echo "PASS $$target"; else echo "FAIL $$target"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "all passed"; else echo "some FAILED"; fi; \
	exit $$status

.PHONY: eco2-patch-check
eco2-patch-check: $(ECO2_WORK)/patch.txt
	cmp $(ECO2_WORK)/patch.txt eco/eco2/patch.txt && echo "eco/eco2/patch.txt is what its generator writes"

# HAND-OFF OF RELEASE 2.4
# Release 2.3's bundle made from the ECO's layout, views and sign-off run,
# with the patch, the list of changed masks and the spare list after the
# ECO beside the layout, and the pin table of 2.3, whose pins it keeps.

HANDOFF_2_4 = HANDOFF=build/handoff_2.4 SIGNOFF_RUN=$(SIGNOFF_ECO2) HANDOFF_FINAL=$(ECO2_FINAL) \
	HANDOFF_RESULTS=$(ECO2_RESULTS) HANDOFF_VIEW_FILES="$(VIEW_FILES_ECO2)" \
	HANDOFF_SCAN=$(ECO2_FINAL)/scan_chains.txt RESOLVE_WORK=build/integration_2.4/constraints \
	RESOLVE_FUNC_SDC=$(ECO2_SDC) PIN_TABLE_WORK=build/integration_2.4/pins PIN_TABLE_COMMITTED=doc/pin_order_2_3.rst \
	PIN_TABLE_TITLE="Pin order of release 2.3" \
	HANDOFF_ITEMS="$(HANDOFF_ITEMS) spares.csv patch.txt masks.txt" HANDOFF_TARGETS="$(HANDOFF_TARGETS) handoff-eco2"

.PHONY: handoff-2.4 handoff-eco2

handoff-2.4:
	$(MAKE) --no-print-directory handoff-bundle $(HANDOFF_2_4)
	$(MAKE) --no-print-directory -k handoff-constraints-selftest handoff-pins-selftest $(HANDOFF_2_4)

handoff-eco2: eco2-spares
	mkdir -p $(HANDOFF)
	$(MAKE) --no-print-directory masks-compare
	cp $(ECO2_SPARES)/spares.csv $(HANDOFF)/spares.csv
	cp eco/eco2/patch.txt $(HANDOFF)/patch.txt
	cp $(MASKS_OUT)/masks.txt $(HANDOFF)/masks.txt

include eco/eco2/bench.mk
include eco/eco2/masks.mk
include eco/eco2/picture.mk
