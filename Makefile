SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow

# CONTENT STAMPS
# A stage depends on the stamps of its input files, not on the files. A
# stamp is rewritten only when its file's content differs from the one the
# last build saw, so a fresh checkout, which dates every file anew, redoes no
# stage whose inputs are unchanged, and a netlist synthesised again to the
# same text starts no layout. content names the stamps of a list of files,
# each given relative to the project's root.

STAMPS = build/stamps
content = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))

# Each make writes its own temporary file, since make signoff runs several
# at once over the same stamps.
$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: FORCE
FORCE: ;

# ECO 1 works on copies of the sources under ECO1_SRC (eco/eco1/eco1.mk).
ECO1 = build/eco1
ECO1_SRC = $(ECO1)/src

include flow/tech/tech.mk
include tools/tools.mk

# FLOW_EXTRA adds settings to every flow call, so that a sub-make can run
# the checks with another design's flow settings.
FLOW_EXTRA ?=
FLOW += $(FLOW_EXTRA)

NETLIST = $(SYNTH_NETLIST)
FLOW_SDC = constraints/dms_func.sdc
SETTINGS = flow/config.mk
RESULTS = build/flow/results/asap7/dms/base
SELFTEST = build/flow/selftest
ECO = build/flow/results/asap7/dms/eco
FINAL = build/flow/final
VIEWS = build/views
SIGNOFF_CONFIG = signoff/dms.toml
OPENROAD = $(shell command -v openroad)


.PHONY: floorplan gpl place cts route final eco views signoff signoff-release record layout-check gds-check gds-check-selftest \
	pictures check-floorplan check-floorplan-selftest early clean ci

floorplan: $(RESULTS)/2_floorplan.odb
gpl: $(RESULTS)/3_3_place_gp.checked
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
eco: $(ECO)/5_route.odb
final: $(FINAL)/dms.gds
pictures: build/pictures/place.png build/pictures/route.png

ci:
	bash scripts/ci.sh

# FLOW STAGES
# The release's stages from the levels' template (flow/stages.mk), in the
# default variant base. The ECO reads the routed database and writes its
# own into the variant eco, where the final stages run. ECO_SPEF names,
# corner by corner, the parasitics of a layout check to repair against.

ECO_SPEF ?=

BASE_RESULTS = $(RESULTS)
BASE_ECO = $(ECO)
BASE_FINAL = $(FINAL)
BASE_NETLIST = $(NETLIST)
BASE_SDC = $(FLOW_SDC)
BASE_SETTINGS = $(SETTINGS)
BASE_FLOW = $(FLOW)
BASE_ECO_FLOW = $(FLOW) FLOW_VARIANT=eco
BASE_SCAN_RECORD =

include flow/stages.mk
$(eval $(call flow_stages,BASE))

gds-check: $(FINAL)/dms.gds
	python3 scripts/check_gds_layers.py $< $(PLATFORM_KIT)/KLayout/asap7.lyp 7

# VIEWS
# Liberty for each corner, each in a session of its own, and the abstract
# and the constraints with the slow one, from the routed database and the
# flow's own extraction. The committed copies in views/ are held to these
# by sign-off's rebuilt check. The tool's first line is replaced by one that
# names this target, so the built and committed files stay equal.

VIEW_CORNERS = ss:WC tt:TC ff:BC
VIEW_FILES = $(VIEWS)/dms.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dms_$(firstword $(subst :, ,$(corner))).lib)
VIEW_NOTE = Written by make views (flow/views.tcl) from the routed database; do not edit.

# view_run: corner name, its library set, the output folder, the SPEF, and
# the results folder and variant of the layout (the release's by default).
view_run = VIEW_CORNER=$(1) VIEW_LIB_SET=$(2)_NLDM_LIB_FILES VIEW_SOURCE=$(CURDIR)/$(or $(5),$(ECO)) VIEW_DIR=$(CURDIR)/$(3) \
	VIEW_SDC=$(CURDIR)/$(3)/dms_no_drivers.sdc VIEW_SPEF=$(4) \
	$(FLOW) FLOW_VARIANT=$(or $(6),eco) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$(1)

# write_views: the views folder, the results folder and variant of the
# layout, the note on the files' first line (VIEW_NOTE by default), and the
# functional SDC (FLOW_SDC by default).
define write_views
	rm -rf $(1)
	mkdir -p $(1)/raw
	grep -v '^set_driving_cell' $(or $(5),$(FLOW_SDC)) > $(1)/raw/dms_no_drivers.sdc
	for corner in $(VIEW_CORNERS); do \
	  log=$(1)/raw/views_$${corner%%:*}.log; \
	  $(call view_run,$${corner%%:*},$${corner##*:},$(1)/raw,$(CURDIR)/$(2)/6_final.spef,$(2),$(3)) > $$log 2>&1 \
	    || { tail -n 20 $$log; exit 1; }; \
	done
	head -n 1 $(1)/raw/dms.lef | grep -q '^#' || { echo "no comment line to replace in dms.lef"; exit 1; }
	{ echo '# $(or $(4),$(VIEW_NOTE))'; tail -n +2 $(1)/raw/dms.lef; } > $(1)/dms.lef
	for corner in $(VIEW_CORNERS); do \
	  lib=dms_$${corner%%:*}.lib; \
	  head -n 1 $(1)/raw/$$lib | grep -q '^/\*.*\*/$$' || { echo "no comment line to replace in $$lib"; exit 1; }; \
	  { echo '/* $(or $(4),$(VIEW_NOTE)) */'; tail -n +2 $(1)/raw/$$lib; } > $(1)/$$lib; \
	done
	mv $(1)/raw/dms.sdc $(1)/dms.sdc
endef

$(VIEW_FILES) &: $(ECO)/6_final.odb $(call content,$(FLOW_SDC) flow/views.tcl)
	$(call write_views,$(VIEWS),$(ECO),eco)

views: $(VIEW_FILES)

# VIEWS AGAINST SIGN-OFF
# The views are timed on the flow's extraction, sign-off on its own. This
# writes each corner's view again on sign-off's SPEF of that corner, and
# times the port paths on both, for the comparison in the hand-off record.
# It needs a sign-off run in SIGNOFF_RUN and is not part of the bundle.

VIEWS_COMPARE ?= build/views_compare
COMPARE_RESULTS ?= $(ECO)
COMPARE_VARIANT ?= eco
COMPARE_VIEW_FILES ?= $(VIEW_FILES)
COMPARE_VIEWS = $(patsubst %/,%,$(dir $(firstword $(COMPARE_VIEW_FILES))))
port_slack = SLACK_LIB_SET=$(2)_NLDM_LIB_FILES SLACK_SOURCE=$(CURDIR)/$(COMPARE_RESULTS) SLACK_SPEF=$(3) \
	SLACK_SDC=$(CURDIR)/$(FLOW_SDC) SLACK_REPORT=$(CURDIR)/$(VIEWS_COMPARE)/$(1)_$(4).txt \
	$(FLOW) FLOW_VARIANT=$(COMPARE_VARIANT) NUM_CORES=4 run RUN_SCRIPT=$(CURDIR)/scripts/port_slack.tcl RUN_LOG_NAME_STEM=port_slack_$(1)_$(4)

.PHONY: views-compare
views-compare: $(COMPARE_VIEW_FILES)
	rm -rf $(VIEWS_COMPARE)
	mkdir -p $(VIEWS_COMPARE)/views
	cp $(COMPARE_VIEWS)/raw/dms_no_drivers.sdc $(VIEWS_COMPARE)/views/
	for corner in $(VIEW_CORNERS); do \
	  name=$${corner%%:*}; libs=$${corner##*:}; upper=$$(echo $$name | tr a-z A-Z); \
	  spef=$(CURDIR)/$(SIGNOFF_RUN)/parasitics/$$upper.spef; \
	  test -f $$spef || { echo "no $$spef"; exit 1; }; \
	  $(call view_run,$${name},$${libs},$(VIEWS_COMPARE)/views,$$spef,$(COMPARE_RESULTS),$(COMPARE_VARIANT)) \
	    > $(VIEWS_COMPARE)/views_$$name.log 2>&1 || { tail -n 20 $(VIEWS_COMPARE)/views_$$name.log; exit 1; }; \
	  $(call port_slack,$${name},$${libs},$$spef,signoff_spef) > $(VIEWS_COMPARE)/slack_$$name.log 2>&1 \
	    || { tail -n 20 $(VIEWS_COMPARE)/slack_$$name.log; exit 1; }; \
	  $(call port_slack,$${name},$${libs},$(CURDIR)/$(COMPARE_RESULTS)/6_final.spef,flow_spef) >> $(VIEWS_COMPARE)/slack_$$name.log 2>&1 \
	    || { tail -n 20 $(VIEWS_COMPARE)/slack_$$name.log; exit 1; }; \
	done
	python3 scripts/compare_views.py --views $(COMPARE_VIEWS) --signoff-views $(VIEWS_COMPARE)/views \
	  --slack $(VIEWS_COMPARE) --signoff $(SIGNOFF_RUN) > $(VIEWS_COMPARE)/comparison.txt \
	  || { cat $(VIEWS_COMPARE)/comparison.txt; exit 1; }
	cat $(VIEWS_COMPARE)/comparison.txt

# HAND-OFF
# The bundle for chip integration, from the signed-off layout: its GDS,
# netlist and views as built here, sign-off's parasitics and reports as
# that run wrote them, and a manifest. HANDOFF_ITEMS lists what must be
# there, and each handoff-* target in HANDOFF_TARGETS makes its own items.
# The manifest fails on a missing item, on a sign-off verdict other than
# PASS, and on a GDS other than the one that sign-off read.

HANDOFF ?= build/handoff
SIGNOFF_RUN ?= build/signoff/dms
HANDOFF_FINAL ?= $(FINAL)
HANDOFF_RESULTS ?= $(ECO)
HANDOFF_VIEW_FILES ?= $(VIEW_FILES)
HANDOFF_SCAN ?= $(SCAN_RECORD)
HANDOFF_ITEMS = dms.gds dms.lef dms.v scan_chains.txt lib/dms_ss.lib lib/dms_tt.lib lib/dms_ff.lib \
	spef/dms_ss.spef spef/dms_tt.spef spef/dms_ff.spef reports/layout reports/timing reports/grid reports/ir \
	$(foreach mode,func shift,$(foreach corner,ss tt ff,constraints/dms_$(mode)_$(corner).sdc)) \
	constraints/insertion.csv constraints/port_slacks.txt pin_order.rst
HANDOFF_TARGETS = handoff-layout handoff-views handoff-parasitics handoff-reports handoff-constraints handoff-pins
HANDOFF_FROM_SIGNOFF = 'spef/*' 'reports/timing/*' 'reports/ir/*' 'reports/grid/V*.log'

.PHONY: handoff handoff-1.0 handoff-1.1 handoff-bundle $(HANDOFF_TARGETS)

# make handoff (or handoff-1.1) builds the bundle of release 1.1 from the
# layout of ECO 1 (HANDOFF_1_1 in eco/eco1/eco1.mk), make handoff-1.0 that
# of release 1.0, and make handoff-2.1 that of the 1.2 GHz grade
# (grade/g12/g12.mk).

handoff:
	$(MAKE) --no-print-directory handoff-bundle $(HANDOFF_1_1)

handoff-1.0:
	$(MAKE) --no-print-directory handoff-bundle

handoff-1.1: handoff

handoff-bundle: $(HANDOFF_TARGETS)
	python3 scripts/handoff.py manifest --bundle $(HANDOFF) --signoff $(SIGNOFF_RUN) --items "$(HANDOFF_ITEMS)" \
	  --gds dms.gds --signed-gds $(HANDOFF_FINAL)/dms.gds $(foreach pattern,$(HANDOFF_FROM_SIGNOFF),--source $(pattern)=signoff)

handoff-layout: $(HANDOFF_FINAL)/dms.gds
	rm -rf $(HANDOFF)/reports/layout
	mkdir -p $(HANDOFF)/reports/layout
	$(PYTHON_EXE) scripts/check_gds_layers.py $(HANDOFF_FINAL)/dms.gds $(KIT_LAYERS) 7 > $(HANDOFF)/reports/layout/gds_layers.txt \
	  || { cat $(HANDOFF)/reports/layout/gds_layers.txt; exit 1; }
	cp $(HANDOFF_FINAL)/dms.gds $(HANDOFF)/dms.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/dms.v
	cp $(HANDOFF_SCAN) $(HANDOFF)/scan_chains.txt

handoff-views: $(HANDOFF_VIEW_FILES)
	rm -rf $(HANDOFF)/lib
	mkdir -p $(HANDOFF)/lib
	cp $(filter %.lef,$(HANDOFF_VIEW_FILES)) $(HANDOFF)/dms.lef
	cp $(filter %.lib,$(HANDOFF_VIEW_FILES)) $(HANDOFF)/lib/

handoff-parasitics:
	rm -rf $(HANDOFF)/spef
	mkdir -p $(HANDOFF)/spef
	for corner in SS TT FF; do \
	  cp $(SIGNOFF_RUN)/parasitics/$$corner.spef $(HANDOFF)/spef/dms_$$(echo $$corner | tr A-Z a-z).spef || exit 1; \
	done

# The grid folder of a sign-off run holds only its connectivity logs, so
# the straps and vias are listed here from the routed database.
handoff-reports: $(HANDOFF_FINAL)/dms.gds
	rm -rf $(HANDOFF)/reports/timing $(HANDOFF)/reports/ir $(HANDOFF)/reports/grid
	mkdir -p $(HANDOFF)/reports/grid
	python3 scripts/handoff.py timing --signoff $(SIGNOFF_RUN) --out $(HANDOFF)/reports/timing
	python3 scripts/handoff.py ir --signoff $(SIGNOFF_RUN) --netlist $(HANDOFF_RESULTS)/6_final.v --out $(HANDOFF)/reports/ir \
	  $(if $(HANDOFF_MACROS),--macros $(HANDOFF_MACROS))
	cp $(SIGNOFF_RUN)/grid/VDD.log $(SIGNOFF_RUN)/grid/VSS.log $(HANDOFF)/reports/grid/
	GRID_LAYOUT=$(CURDIR)/$(HANDOFF_RESULTS)/6_final.odb GRID_REPORT=$(CURDIR)/$(HANDOFF)/reports/grid/straps.txt \
	  $(call flow_run,scripts/grid_report.tcl,grid_report) NUM_CORES=4 > $(HANDOFF)/reports/grid/straps.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/reports/grid/straps.log; exit 1; }
	rm $(HANDOFF)/reports/grid/straps.log

# SIGN-OFF
# Each level's target runs the flow to GDS, the whole sign-off run in both
# modes at every corner, whose record check compares its main figures with
# runs/signoff.csv, and then the own checks on the routed layout: release
# 1.0 here, ECO 1 (eco/eco1/eco1.mk), the 1.2 GHz grade (grade/g12/g12.mk),
# its low-power level (grade/g12lp/g12lp.mk), the cost-reduced outline
# (grade/g12cr/g12cr.mk), ECO 2 on it (eco/eco2/eco2.mk) and the derivative
# with other memories (deriv/lite/lite.mk). make signoff, at the end of this
# file, runs them all. After a change that moves the figures, make record
# runs the same with --record, which rewrites runs/signoff.csv to be
# committed; CI can't record. The layout check times the design and checks
# its electrical limits and clocks only.

SIGNOFF_RECORD ?=
SIGNOFF_THREADS ?= 8
SIGNOFF_OWN = $(MAKE) --no-print-directory -k own-checks CHECK_LAYOUT=$(FINAL)/dms.def \
	CHECK_DEF=$(FINAL)/dms.def XRESET_NETLIST=$(CHECKS)/netlists/dms.def.v

signoff-release: $(FINAL)/dms.gds $(VIEW_FILES)
	mkdir -p build/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/dms -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) > build/signoff/dms.log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN) ' build/signoff/dms.log; \
	tail -n 1 build/signoff/dms.log; \
	$(SIGNOFF_OWN) > build/signoff/own_checks.log 2>&1 || status=1; \
	grep -h '^FAIL' build/signoff/own_checks.log; \
	echo "own checks: $$(grep -c '^PASS' build/signoff/own_checks.log) items passed," \
	  "$$(grep -c '^FAIL' build/signoff/own_checks.log) failed (build/signoff/own_checks.log)"; \
	exit $$status

record:
	$(MAKE) --no-print-directory signoff SIGNOFF_RECORD=--record

# LANDING CHECKS IN MAKE SIGNOFF
# Release 1.0's synthesis, placement, floorplan check, equivalence and early
# run, each with its self-test where it has one, as CI ran them up to
# release 2.1.

.PHONY: release-landing-checks
release-landing-checks:
	status=0; \
	for target in synth gpl check-floorplan check-floorplan-selftest equivalence equivalence-selftest early; do \
	  if $(MAKE) --no-print-directory $$target; then echo "PASS $$target"; else echo "FAIL $$target"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "all passed"; else echo "some FAILED"; fi; \
	exit $$status

# Sign-off's checks that need only the sources, as CI runs them for each
# level (SIGNOFF_CI_CHECKS in eco/eco1/eco1.mk and grade/g12/g12.mk too).
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: signoff-ci
signoff-ci:
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/dms-ci -j 8 \
	  > build/signoff/dms-ci.log 2>&1; status=$$?; \
	cat build/signoff/dms-ci.log; exit $$status

layout-check: $(FINAL)/dms.gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff/layout_check \
	    > build/signoff/layout_check.log 2>&1

# LANDING CHECKS

$(RESULTS)/3_3_place_gp.checked: $(RESULTS)/3_3_place_gp.odb $(call content,$(FLOW_SDC) scripts/check_global_place.tcl)
	$(call flow_run,scripts/check_global_place.tcl,3_3_checks)
	touch $@

CHECK_DEF ?= $(RESULTS)/3_3_place_gp.def

# CHECK_SCAN_EXCLUDE, where given, replaces the flow's list of the flops that
# stay out of scan. CHECK_FLOORPLAN_NEEDS names what the check waits for, so
# that a check of another design's layout starts none of this design's stages.
CHECK_FLOORPLAN_NEEDS ?= $(RESULTS)/3_3_place_gp.odb

check-floorplan: $(CHECK_FLOORPLAN_NEEDS)
	CHECK_DEF=$(abspath $(CHECK_DEF)) $(call flow_run,scripts/check_floorplan.tcl,check_floorplan) \
	  $(if $(CHECK_SCAN_EXCLUDE),SCAN_EXCLUDE='$(CHECK_SCAN_EXCLUDE)')

# The floorplan check must fail on each damaged copy of the placed design,
# and for the damage done to it.
check-floorplan-selftest: $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(SELFTEST)
	tclsh scripts/floorplan_mutants.tcl $(CHECK_DEF) $(SELFTEST)
	for mutant in moved_pin:pin_order flipped_bank:macro_orientation; do \
	  name=$${mutant%%:*}; item=$${mutant##*:}; \
	  if CHECK_DEF=$(CURDIR)/$(SELFTEST)/$$name.def \
	      $(call flow_run,scripts/check_floorplan.tcl,selftest_$$name) > $(SELFTEST)/$$name.log 2>&1; then \
	    echo "floorplan check passed the $$name copy"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$item" $(SELFTEST)/$$name.log || { echo "floorplan check missed $$item on the $$name copy"; exit 1; }; \
	  echo "floorplan check failed the $$name copy on $$item"; \
	done

EARLY_DEF ?= $(RESULTS)/3_3_place_gp.def

early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/dms.toml --early $(EARLY_DEF)

# PICTURES

build/pictures/place.png: $(RESULTS)/3_place.odb $(call content,scripts/pictures.tcl)
	mkdir -p build/pictures
	PICTURE_DEF=$(CURDIR)/$(RESULTS)/3_5_place_dp.def PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	  $(call flow_run,scripts/pictures.tcl,pictures) OPENROAD_EXE=$(OPENROAD)

build/pictures/route.png: $(FINAL)/dms.gds $(call content,scripts/pictures.tcl)
	mkdir -p build/pictures
	PICTURE_DEF=$(CURDIR)/$(FINAL)/dms.def PICTURE=$(CURDIR)/$@ PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  $(call flow_run,scripts/pictures.tcl,pictures_route) OPENROAD_EXE=$(OPENROAD)

clean:
	rm -rf build/flow build/pictures $(VIEWS) $(VIEWS_COMPARE) $(HANDOFF)

# OWN CHECKS
# Checks that the sign-off command does not make, listed in doc/checks.rst.
# Each exits 1 when it fails or can't run. Inputs are variables, so the same
# checks run on the placed design now and on the routed one with
# CHECK_LAYOUT=build/flow/final/dms.def. A -selftest target passes only where
# its check fails on each damaged input for the damage done.

CHECKS = build/checks
CHECK_LAYOUT ?= $(RESULTS)/3_place.odb
LAYOUT_NETLIST = $(CHECKS)/netlists/$(notdir $(CHECK_LAYOUT)).v
CHECK_NETLIST ?= $(LAYOUT_NETLIST)
SCAN_RECORD ?= build/flow/reports/asap7/dms/base/3_1_scan_chains.txt
XRESET_NETLIST ?= $(SYNTH_NETLIST)
SLVT_INPUT ?= $(CHECK_NETLIST)
CHECK_GDS ?= build/flow/final/dms.gds
CLOCK_LAYOUT ?= $(CHECK_LAYOUT)
SELFTEST_DEF ?= $(RESULTS)/3_5_place_dp.def
PYTHON_EXE ?= python3

.PHONY: bench-random own-checks own-checks-selftest check-scan-shift check-scan-shift-selftest \
	check-x-after-reset check-x-after-reset-selftest check-slvt-share check-slvt-share-selftest \
	check-grid-share check-grid-share-selftest check-gds-layers check-gds-layers-selftest gds-cases \
	check-clock-skew check-clock-skew-selftest

own-checks: check-floorplan check-scan-shift check-x-after-reset check-slvt-share check-grid-share \
	check-gds-layers check-clock-skew

own-checks-selftest: check-floorplan-selftest check-scan-shift-selftest check-x-after-reset-selftest check-slvt-share-selftest \
	check-grid-share-selftest check-gds-layers-selftest check-clock-skew-selftest

# CELL MODELS AND NETLISTS
# Functional models of the kit's cells from its Liberty. The clock gate is
# left out there and comes from tb/models, and the macro clock gates'
# ICGx4 from grade/g12lp/models. The checks name no flow product
# as a prerequisite, so that they never start the flow, and the netlist of
# the layout is written afresh each time.

CELL_LIBERTY = $(foreach vt,LVT SLVT RVT,$(foreach group,SEQ SIMPLE AO OA INVBUF, \
	$(wildcard $(PLATFORM_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
TB_MODELS = tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv \
	grade/g12lp/models/ICGx4_ASAP7_75t_L.sv

$(CHECKS)/cells.v:
	test -n "$(CELL_LIBERTY)"
	mkdir -p $(@D)
	yosys -q -p '$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

.PHONY: $(LAYOUT_NETLIST)
$(LAYOUT_NETLIST):
	mkdir -p $(@D)
	NETLIST_LAYOUT=$(abspath $(CHECK_LAYOUT)) NETLIST_OUT=$(abspath $@) \
	  $(call flow_run,scripts/check_scan_netlist.tcl,check_scan_netlist) NUM_CORES=4

# SCAN SHIFT

SCAN_WORK = $(CHECKS)/scan_shift
SCAN_PREPARE = python3 scripts/check_scan_shift.py prepare --record $(SCAN_RECORD) \
	--bench tests/cases/scan_shift_tb.sv --models $(CHECKS)/cells.v $(TB_MODELS)
SCAN_JUDGE = python3 scripts/check_scan_shift.py judge --record $(SCAN_RECORD)

check-scan-shift: $(CHECKS)/cells.v $(filter $(LAYOUT_NETLIST),$(CHECK_NETLIST))
	$(SCAN_PREPARE) --netlist $(CHECK_NETLIST) --work $(SCAN_WORK)
	$(call simulate,$(SCAN_WORK)/files.f,scan_shift_tb,$(SCAN_WORK)/sim.log)
	$(SCAN_JUDGE) --log $(SCAN_WORK)/sim.log

# Only the damaged chain may fail: chain 3 fed from scan_in[4], and chain 2
# with one flop taken out of the shift path.
check-scan-shift-selftest: $(CHECKS)/cells.v $(filter $(LAYOUT_NETLIST),$(CHECK_NETLIST))
	python3 tests/cases/scan_mutants.py $(CHECK_NETLIST) $(SCAN_RECORD) $(SCAN_WORK)/selftest
	for mutant in crossed:3 bypassed:2; do \
	  name=$${mutant%%:*}; chain=$${mutant##*:}; work=$(SCAN_WORK)/selftest/$$name; \
	  $(SCAN_PREPARE) --netlist $(SCAN_WORK)/selftest/$$name.v --work $$work || exit 1; \
	  $(call simulate,$$work/files.f,scan_shift_tb,$$work/sim.log); \
	  if $(SCAN_JUDGE) --log $$work/sim.log > $$work/judge.log; then \
	    echo "scan-shift check passed the $$name netlist"; exit 1; \
	  fi; \
	  if [ "$$(grep '^FAIL' $$work/judge.log)" != "$$(grep "^FAIL chain $$chain:" $$work/judge.log)" ] \
	      || ! grep -q "^FAIL chain $$chain:" $$work/judge.log; then \
	    echo "scan-shift check failed the $$name netlist elsewhere than chain $$chain"; exit 1; \
	  fi; \
	  echo "scan-shift check failed the $$name netlist on chain $$chain only"; \
	done

# X AFTER RESET
# Physical cells have no model and are dropped from a layout netlist.

XRESET_WORK = $(CHECKS)/x_after_reset
XRESET_RTL ?= $(RTL_FILES)
XRESET_ID ?=
xreset_files = printf '%s\n' $(if $(XRESET_ID),+define+ID_HEX=$(XRESET_ID)) $(TB_MODELS) $(1) tests/cases/reset_x_tb.sv > $(2)

check-x-after-reset: $(CHECKS)/cells.v $(filter $(LAYOUT_NETLIST),$(XRESET_NETLIST))
	test -f $(XRESET_NETLIST) || { echo "no netlist $(XRESET_NETLIST)"; exit 1; }
	mkdir -p $(XRESET_WORK)
	$(call xreset_files,$(XRESET_RTL),$(XRESET_WORK)/rtl.f)
	$(call simulate,$(XRESET_WORK)/rtl.f,reset_x_tb,$(XRESET_WORK)/rtl.log)
	grep -q '^XRESET PASS' $(XRESET_WORK)/rtl.log || { echo "RTL run ended without its pass line"; exit 1; }
	grep -v -E '^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;' $(XRESET_NETLIST) > $(XRESET_WORK)/netlist.v
	$(call xreset_files,$(CHECKS)/cells.v $(XRESET_WORK)/netlist.v,$(XRESET_WORK)/netlist.f)
	$(call simulate,$(XRESET_WORK)/netlist.f,reset_x_tb,$(XRESET_WORK)/netlist.log)
	grep -q '^XRESET PASS' $(XRESET_WORK)/netlist.log || { echo "netlist run ended without its pass line"; exit 1; }

# The result buffer loses the reset of res_valid.
check-x-after-reset-selftest:
	mkdir -p $(XRESET_WORK)/selftest
	sed '/if (!rst_n) begin/{n;s/^\( *\)res_valid <= 1.b0;/\1\/\/ reset removed/;}' rtl/dms_result_buf.sv \
	  > $(XRESET_WORK)/selftest/dms_result_buf.sv
	! cmp -s rtl/dms_result_buf.sv $(XRESET_WORK)/selftest/dms_result_buf.sv \
	  || { echo "no reset of res_valid found to remove"; exit 1; }
	$(call xreset_files,$(subst rtl/dms_result_buf.sv,$(XRESET_WORK)/selftest/dms_result_buf.sv,$(RTL_FILES)), \
	  $(XRESET_WORK)/selftest/rtl.f)
	if $(SIMULATE) -f $(XRESET_WORK)/selftest/rtl.f --top reset_x_tb > $(XRESET_WORK)/selftest/rtl.log 2>&1; then \
	  echo "x-after-reset check passed the RTL without the reset of res_valid"; exit 1; \
	fi
	grep -q 'unknown core output.*res_valid x' $(XRESET_WORK)/selftest/rtl.log \
	  || { echo "x-after-reset check failed, but not on res_valid"; exit 1; }
	echo "x-after-reset check failed the RTL without the reset of res_valid"

# BENCH FROM A RANDOM START
# Bench runs with every variable of the design started at random values,
# each test at each seed. A run passes on exit 0 with BENCH PASS as its last
# line. Files, tops, tests and the core clock's period come from design.json,
# as sign-off takes them.

BENCH_RANDOM = build/bench_random
BENCH_DESIGN ?= design.json
design_field = python3 -c 'import json; v = json.load(open("$(BENCH_DESIGN)"))$(1); print(v if isinstance(v, (str, int, float)) else "\n".join(v))'
BENCH_RANDOM_TESTS ?= $(patsubst +test=%,%,$(filter +test=%,$(shell $(call design_field,["bench"]["plusargs"]))))
BENCH_RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
BENCH_PERIOD = $(shell $(call design_field,["clocks"][0]["period_ns"]))

bench-random: SIM_TIMEOUT = 60
bench-random:
	mkdir -p $(BENCH_RANDOM)
	{ $(call design_field,["files"]); printf '%s\n' $(TB_MODELS); $(call design_field,["bench"]["files"]); } \
	  > $(BENCH_RANDOM)/files.f
	dut=$$($(call design_field,["top"])); top=$$($(call design_field,["bench"]["top"])); runs=0; failed=0; \
	for test in $(BENCH_RANDOM_TESTS); do \
	  for seed in $(BENCH_RANDOM_SEEDS); do \
	    log=$(BENCH_RANDOM)/$$test.seed$$seed.log; runs=$$((runs + 1)); \
	    if $(call simulate_random,$(BENCH_RANDOM)/files.f,$$top,$$dut,$$seed) +test=$$test +period_ns=$(BENCH_PERIOD) \
	        > $$log 2>&1 \
	        && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "PASS $$test seed $$seed"; \
	    else \
	      failed=$$((failed + 1)); \
	      echo "FAIL $$test seed $$seed, $$(grep -c '^ERROR' $$log) errors:" \
	        "$$(grep -m 1 -A 1 '^ERROR' $$log | tr -s ' \n' ' ' || tail -n 1 $$log)"; \
	    fi; \
	  done; \
	done; \
	echo "bench-random: $$((runs - failed)) of $$runs runs passed ($(BENCH_RANDOM))"; \
	test $$failed -eq 0

# SLVT SHARE

check-slvt-share: $(filter $(LAYOUT_NETLIST),$(SLVT_INPUT))
	python3 scripts/check_slvt_share.py $(SLVT_INPUT) $(SLVT_LIMIT_PCT)

# Three of six logic cells are SLVT, and the four taps don't count.
check-slvt-share-selftest:
	mkdir -p $(CHECKS)
	if python3 scripts/check_slvt_share.py tests/cases/slvt_over.v $(SLVT_LIMIT_PCT) > $(CHECKS)/slvt_over.log; then \
	  echo "slvt-share check passed tests/cases/slvt_over.v"; exit 1; \
	fi
	grep -q '^FAIL slvt_share: 3 SLVT of 6 cells' $(CHECKS)/slvt_over.log \
	  || { cat $(CHECKS)/slvt_over.log; echo "slvt-share check failed for another reason"; exit 1; }
	echo "slvt-share check failed tests/cases/slvt_over.v"

# GRID SHARE

GRID_LIMIT_M6 ?= 20
GRID_LIMIT_M7 ?= 25
grid_share = GRID_LAYOUT=$(abspath $(1)) GRID_M6_PCT=$(GRID_LIMIT_M6) GRID_M7_PCT=$(GRID_LIMIT_M7) \
	$(call flow_run,scripts/check_grid_share.tcl,check_grid_share) NUM_CORES=4

check-grid-share:
	$(call grid_share,$(CHECK_LAYOUT))

# The M6 straps widened to 0.8 um.
check-grid-share-selftest:
	mkdir -p $(CHECKS)/grid_share
	sed -E '/^SPECIALNETS/,/^END SPECIALNETS/ s/( M6 )[0-9]+ /\1800 /' $(SELFTEST_DEF) > $(CHECKS)/grid_share/wide_m6.def
	! cmp -s $(SELFTEST_DEF) $(CHECKS)/grid_share/wide_m6.def || { echo "no M6 strap found to widen"; exit 1; }
	if $(call grid_share,$(CHECKS)/grid_share/wide_m6.def) > $(CHECKS)/grid_share/wide_m6.log 2>&1; then \
	  echo "grid-share check passed the wide M6 straps"; exit 1; \
	fi
	grep -q '^FAIL M6:' $(CHECKS)/grid_share/wide_m6.log && grep -q '^PASS M7:' $(CHECKS)/grid_share/wide_m6.log \
	  || { echo "grid-share check failed, but not on M6 alone"; exit 1; }
	echo "grid-share check failed the wide M6 straps"

# GDS LAYERS
# The kit's layer properties still name the layers above M7.

KIT_LAYERS = $(PLATFORM_KIT)/KLayout/asap7.lyp

check-gds-layers:
	$(PYTHON_EXE) scripts/check_gds_layers.py $(CHECK_GDS) $(KIT_LAYERS) 7

# The bad case adds a V7 and an M8 shape to the good one. Both are written
# into the build folder by tests/cases/gds_cases.py.

GDS_CASES = $(CHECKS)/gds_cases

check-gds-layers-selftest: gds-cases
	$(PYTHON_EXE) scripts/check_gds_layers.py $(GDS_CASES)/gds_good.gds $(KIT_LAYERS) 7
	if $(PYTHON_EXE) scripts/check_gds_layers.py $(GDS_CASES)/gds_bad.gds $(KIT_LAYERS) 7 > $(CHECKS)/gds_bad.log; then \
	  echo "gds-layers check passed gds_bad.gds"; exit 1; \
	fi
	[ "$$(grep -c '^FAIL' $(CHECKS)/gds_bad.log)" = 2 ] && grep -q '^FAIL layer 75/0' $(CHECKS)/gds_bad.log \
	  && grep -q '^FAIL layer 80/0' $(CHECKS)/gds_bad.log || { echo "gds-layers check failed on other layers"; exit 1; }
	echo "gds-layers check failed gds_bad.gds on V7 and M8 alone"

gds-cases:
	rm -rf $(GDS_CASES)
	mkdir -p $(GDS_CASES)
	$(PYTHON_EXE) tests/cases/gds_cases.py $(GDS_CASES)

# CLOCK SKEW
# Judged one corner and one mode a session, the functional mode from
# CLOCK_SDC and scan shift from CLOCK_SHIFT_SDC. A tree's nets drive at most
# CLOCK_FANOUT_LIMIT pins. Each macro clock pin leads its pin registers by
# MACRO_LEAD_BAR ps or more at the fast corner and by 0 or more at the slow
# one. Releases 1.0 and 1.1 and the grade keep a bar of 0, and the
# low-power grade passes its own. BANK_LEAD_MIN, the bar's former name,
# still sets it.

CLOCK_FANOUT_LIMIT ?= 64
BANK_LEAD_MIN ?= 0
MACRO_LEAD_BAR ?= $(BANK_LEAD_MIN)
CLOCK_TRIAL = $(CHECKS)/clock_trial
CLOCK_TRIAL_START ?= $(RESULTS)/3_place.odb
CLOCK_SDC ?= $(FLOW_SDC)
CLOCK_SHIFT_SDC ?= constraints/dms_shift.sdc
clock_skew = mkdir -p $(CHECKS)/clock_skew && SKEW_WORK=$(CURDIR)/$(CHECKS)/clock_skew \
	SKEW_LAYOUT=$$(realpath $(1)) SKEW_CORNER=$(2) SKEW_MODE=$(3) \
	SKEW_FUNC_SDC=$(CURDIR)/$(CLOCK_SDC) SKEW_SHIFT_SDC=$(CURDIR)/$(CLOCK_SHIFT_SDC) \
	SKEW_FANOUT=$(CLOCK_FANOUT_LIMIT) SKEW_LEAD_BAR=$(MACRO_LEAD_BAR) \
	$(call flow_run,scripts/check_clock_skew.tcl,check_clock_skew_$(2)_$(3)) NUM_CORES=4

.PHONY: check-clock-skew-bar-selftest

check-clock-skew:
	status=0; \
	$(call clock_skew,$(CLOCK_LAYOUT),slow,func) || status=1; \
	$(call clock_skew,$(CLOCK_LAYOUT),fast,func) || status=1; \
	$(call clock_skew,$(CLOCK_LAYOUT),slow,shift) || status=1; \
	$(call clock_skew,$(CLOCK_LAYOUT),fast,shift) || status=1; \
	exit $$status

# The same check at the corners in SKEW_CORNERS, in both modes.
.PHONY: clock-skew-corner
clock-skew-corner:
	status=0; \
	for corner in $(SKEW_CORNERS); do \
	  for mode in func shift; do \
	    $(call clock_skew,$(CLOCK_LAYOUT),$${corner},$${mode}) || status=1; \
	  done; \
	done; \
	exit $$status

# The placed design has no tree. A stock tree built on it leaves the macros
# among the registers, and the same tree with the macros on branches of
# their own passes.
check-clock-skew-selftest:
	mkdir -p $(CLOCK_TRIAL)
	TRIAL_LAYOUT=$(abspath $(CLOCK_TRIAL_START)) TRIAL_SDC=$(CURDIR)/$(FLOW_SDC) TRIAL_OUT=$(CURDIR)/$(CLOCK_TRIAL) \
	  $(call flow_run,tests/cases/clock_tree_trial.tcl,check_clock_trial) NUM_CORES=4 > $(CLOCK_TRIAL)/trial.log 2>&1
	for case in $(SELFTEST_DEF):tree $(CLOCK_TRIAL)/stock_tree.def:macro_lead; do \
	  layout=$${case%%:*}; item=$${case##*:}; log=$(CLOCK_TRIAL)/$$(basename $$layout .def).log; \
	  if $(call clock_skew,$$layout,slow,func) > $$log 2>&1; then echo "clock-skew check passed $$layout"; exit 1; fi; \
	  grep -q "^FAIL $$item:" $$log || { echo "clock-skew check missed $$item on $$layout"; exit 1; }; \
	  echo "clock-skew check failed $$layout on $$item"; \
	done
	$(call clock_skew,$(CLOCK_TRIAL)/early_macros.def,slow,func) > $(CLOCK_TRIAL)/early_macros.log 2>&1 \
	  || { grep '^FAIL' $(CLOCK_TRIAL)/early_macros.log; echo "clock-skew check failed the tree with early macros"; exit 1; }
	echo "clock-skew check passed the tree with early macros"

# The grade's layout of run G2 leads its macros by 32 to 47 ps at the fast
# corner. With a bar above that, the check fails in both modes on the lead
# alone and at each of the 12 macro clock pins, and still passes at the slow
# corner.
CLOCK_BAR_LAYOUT ?= build/flow/final_g12/dms.def
CLOCK_BAR_TRIAL = 60
CLOCK_BAR_PINS = $(foreach bank,0 1 2 3 4 5 6 7,'u_texel_store.g_bank[$(bank)].u_bank.u_ram/clk') \
	$(foreach half,low high,$(foreach pin,wclk rclk,'u_vertex_queue.u_ram_$(half).u_ram/$(pin)'))

check-clock-skew-bar-selftest: override MACRO_LEAD_BAR = $(CLOCK_BAR_TRIAL)
check-clock-skew-bar-selftest: override CLOCK_SDC = constraints/dms_g12_func.sdc
check-clock-skew-bar-selftest:
	test -f $(CLOCK_BAR_LAYOUT)
	mkdir -p $(CLOCK_TRIAL)
	for mode in func shift; do \
	  log=$(CLOCK_TRIAL)/bar_$$mode.log; \
	  if $(call clock_skew,$(CLOCK_BAR_LAYOUT),fast,$${mode}) > $$log 2>&1; then \
	    echo "clock-skew check passed a bar of $(CLOCK_BAR_TRIAL) ps in $$mode mode"; exit 1; \
	  fi; \
	  for pin in $(CLOCK_BAR_PINS); do \
	    grep -qF "FAIL macro_lead: $$pin:" $$log || { echo "clock-skew check missed $$pin in $$mode mode"; exit 1; }; \
	  done; \
	  [ "$$(grep -c '^FAIL' $$log)" = 12 ] || { grep '^FAIL' $$log; echo "clock-skew check failed other items in $$mode mode"; exit 1; }; \
	  echo "clock-skew check failed the 12 macro clock pins in $$mode mode"; \
	done
	$(call clock_skew,$(CLOCK_BAR_LAYOUT),slow,func) > $(CLOCK_TRIAL)/bar_slow.log 2>&1 \
	  || { grep '^FAIL' $(CLOCK_TRIAL)/bar_slow.log; echo "clock-skew check held the bar at the slow corner"; exit 1; }
	echo "clock-skew check passed the slow corner, where the bar is 0"

# INTEGRATION CONSTRAINTS
# The SDC of each mode with its port budgets resolved to plain delays, one
# file a mode and corner, each written in a session of its own from the
# routed layout and sign-off's parasitics of that corner. Each file is then
# timed port by port against the project SDC, and the target fails where a
# port's slack differs by more than RESOLVE_TOLERANCE ps.

HANDOFF_SDC = $(HANDOFF)/constraints
RESOLVE_WORK ?= build/integration/constraints
SIGNOFF_PARASITICS ?= $(SIGNOFF_RUN)/parasitics
RESOLVE_TOLERANCE ?= 0.5
RESOLVE_CORNERS = SS:WC TT:TC FF:BC
RESOLVE_MODES = func shift
RESOLVE_FUNC_SDC ?= $(FLOW_SDC)

resolve_env = RESOLVE_LIB_SET=$(1)_NLDM_LIB_FILES RESOLVE_LAYOUT=$(CURDIR)/$(HANDOFF_FINAL)/dms.odb \
	RESOLVE_SPEF=$(abspath $(SIGNOFF_PARASITICS))/$(2).spef
port_slacks = $(call resolve_env,$(1),$(2)) SLACK_SDC=$(abspath $(3)) SLACK_OUT=$(abspath $(4)) \
	$(call flow_run,scripts/port_slacks.tcl,$(5)) NUM_CORES=4 > $(4:.tsv=.log) 2>&1 \
	|| { tail -n 5 $(4:.tsv=.log); exit 1; }

.PHONY: handoff-constraints handoff-constraints-selftest

handoff-constraints:
	test -f $(HANDOFF_FINAL)/dms.odb || { echo "no routed layout $(HANDOFF_FINAL)/dms.odb"; exit 1; }
	rm -rf $(HANDOFF_SDC) $(RESOLVE_WORK)
	mkdir -p $(HANDOFF_SDC) $(RESOLVE_WORK)
	status=0; \
	for corner in $(RESOLVE_CORNERS); do \
	  name=$${corner%%:*}; libs=$${corner##*:}; lower=$$(echo $$name | tr A-Z a-z); \
	  test -f $(SIGNOFF_PARASITICS)/$$name.spef || { echo "no parasitics $(SIGNOFF_PARASITICS)/$$name.spef"; exit 1; }; \
	  for mode in $(RESOLVE_MODES); do \
	    stem=$${mode}_$$lower; sdc=constraints/dms_$$mode.sdc; [ $$mode = shift ] || sdc=$(RESOLVE_FUNC_SDC); \
	    $(call resolve_env,$${libs},$$name) RESOLVE_CORNER=$$name RESOLVE_MODE=$$mode \
	      RESOLVE_SDC=$(CURDIR)/$$sdc RESOLVE_OUT=$(CURDIR)/$(RESOLVE_WORK) \
	      $(call flow_run,scripts/integration_sdc.tcl,resolve_$$stem) NUM_CORES=4 > $(RESOLVE_WORK)/resolve_$$stem.log 2>&1 \
	      || { tail -n 5 $(RESOLVE_WORK)/resolve_$$stem.log; exit 1; }; \
	    $(call port_slacks,$${libs},$$name,$$sdc,$(RESOLVE_WORK)/project_$$stem.tsv,slacks_project_$$stem); \
	    $(call port_slacks,$${libs},$$name,$(RESOLVE_WORK)/dms_$$stem.sdc,$(RESOLVE_WORK)/resolved_$$stem.tsv,slacks_resolved_$$stem); \
	    python3 scripts/compare_port_slacks.py $(RESOLVE_WORK)/project_$$stem.tsv $(RESOLVE_WORK)/resolved_$$stem.tsv \
	      --tolerance $(RESOLVE_TOLERANCE) --label "$$mode $$name" >> $(HANDOFF_SDC)/port_slacks.txt || status=1; \
	    cp $(RESOLVE_WORK)/dms_$$stem.sdc $(HANDOFF_SDC)/; \
	  done; \
	done; \
	( echo "corner,mode,clock,clock_pins,mean_ps,lowest_ps,highest_ps,early_ps,late_ps,reference"; \
	  for corner in $(RESOLVE_CORNERS); do for mode in $(RESOLVE_MODES); do \
	    cat $(RESOLVE_WORK)/insertion_$${mode}_$$(echo $${corner%%:*} | tr A-Z a-z).csv; \
	  done; done ) > $(HANDOFF_SDC)/insertion.csv; \
	cat $(HANDOFF_SDC)/insertion.csv; \
	grep -E '^(PASS|FAIL)' $(HANDOFF_SDC)/port_slacks.txt; \
	exit $$status

# One wrong number: the fill inputs' minimum delay at FF raised by 1 ps. Only
# the hold of those inputs may fail.
handoff-constraints-selftest:
	test -f $(RESOLVE_WORK)/dms_func_ff.sdc || { echo "run make handoff-constraints first"; exit 1; }
	mkdir -p $(RESOLVE_WORK)/selftest
	awk '/^set_input_delay -clock clk -min [0-9.]+ \$$fill_inputs$$/ { $$5 = sprintf("%.2f", $$5 + 1); found = 1 } { print } \
	  END { exit !found }' $(RESOLVE_WORK)/dms_func_ff.sdc > $(RESOLVE_WORK)/selftest/wrong_fill_min.sdc \
	  || { echo "no minimum delay of the fill inputs found to change"; exit 1; }
	$(call port_slacks,BC,FF,$(RESOLVE_WORK)/selftest/wrong_fill_min.sdc,$(RESOLVE_WORK)/selftest/wrong_fill_min.tsv,slacks_selftest)
	if python3 scripts/compare_port_slacks.py $(RESOLVE_WORK)/project_func_ff.tsv $(RESOLVE_WORK)/selftest/wrong_fill_min.tsv \
	    --tolerance $(RESOLVE_TOLERANCE) --label "func FF, wrong fill minimum" > $(RESOLVE_WORK)/selftest/compare.log; then \
	  echo "port slack comparison passed the wrong fill minimum"; exit 1; \
	fi
	grep -m 3 -E '^FAIL' $(RESOLVE_WORK)/selftest/compare.log
	items=$$(grep -E '^FAIL ' $(RESOLVE_WORK)/selftest/compare.log | grep -v -c '^FAIL port slacks'); \
	fill=$$(grep -c -E '^FAIL fill_(req_ready|rsp_valid|rsp_data\[[0-9]+\]) hold:' $(RESOLVE_WORK)/selftest/compare.log); \
	[ $$fill -gt 0 ] && [ $$fill = $$items ] || { echo "port slack comparison failed elsewhere than the hold of the fill inputs"; exit 1; }; \
	echo "$$fill items failed"
	echo "port slack comparison failed the wrong fill minimum on the fill inputs' hold alone"

# PIN TABLE
# doc/pin_order.rst is generated from the routed DEF and committed. The
# table is written afresh into the hand-off folder, and the target fails
# where the DEF breaks the pin order or the Pin plan, or where the committed
# copy differs.

PIN_TABLE_DEF ?= $(HANDOFF_FINAL)/dms.def
PIN_TABLE_WORK ?= build/integration/pins
PIN_TABLE_COMMITTED ?= doc/pin_order.rst
PIN_TABLE_TITLE ?= Pin order
pin_table = python3 scripts/pin_table.py --def $(1) --order flow/pin_order.txt --spec doc/specification.rst --out $(2) \
	--title "$(PIN_TABLE_TITLE)"

.PHONY: handoff-pins handoff-pins-selftest

handoff-pins:
	test -f $(PIN_TABLE_DEF) || { echo "no routed DEF $(PIN_TABLE_DEF)"; exit 1; }
	mkdir -p $(HANDOFF)
	$(call pin_table,$(PIN_TABLE_DEF),$(HANDOFF)/pin_order.rst)
	cmp -s $(HANDOFF)/pin_order.rst $(PIN_TABLE_COMMITTED) || { diff $(PIN_TABLE_COMMITTED) $(HANDOFF)/pin_order.rst | head; \
	  echo "$(PIN_TABLE_COMMITTED) differs from the table of $(PIN_TABLE_DEF)"; exit 1; }
	echo "$(PIN_TABLE_COMMITTED) equals the table of $(PIN_TABLE_DEF)"

# fill_rsp_data[10] and fill_rsp_data[12] swap places, on the same layer, so
# the order alone may fail, and at those two pins.
handoff-pins-selftest:
	test -f $(PIN_TABLE_DEF) || { echo "no routed DEF $(PIN_TABLE_DEF)"; exit 1; }
	mkdir -p $(PIN_TABLE_WORK)
	sed -E -e 's/^( +- )fill_rsp_data\[10\] \+ NET /\1swapped + NET /' \
	  -e 's/^( +- )fill_rsp_data\[12\] \+ NET /\1fill_rsp_data[10] + NET /' \
	  -e 's/^( +- )swapped \+ NET /\1fill_rsp_data[12] + NET /' $(PIN_TABLE_DEF) > $(PIN_TABLE_WORK)/swapped.def
	[ "$$(cmp -l $(PIN_TABLE_DEF) $(PIN_TABLE_WORK)/swapped.def | wc -l)" -gt 0 ] || { echo "no pins found to swap"; exit 1; }
	if $(call pin_table,$(PIN_TABLE_WORK)/swapped.def,$(PIN_TABLE_WORK)/swapped.rst) > $(PIN_TABLE_WORK)/swapped.log; then \
	  echo "pin table passed the DEF with two pins swapped"; exit 1; \
	fi
	cat $(PIN_TABLE_WORK)/swapped.log
	[ "$$(grep -c '^FAIL' $(PIN_TABLE_WORK)/swapped.log)" = 3 ] \
	  && grep -q '^FAIL fill_rsp_data\[10\]: pin [0-9]* of the south edge .* fill_rsp_data\[12\] is there' $(PIN_TABLE_WORK)/swapped.log \
	  && grep -q '^FAIL fill_rsp_data\[12\]: pin [0-9]* of the south edge .* fill_rsp_data\[10\] is there' $(PIN_TABLE_WORK)/swapped.log \
	  && [ ! -e $(PIN_TABLE_WORK)/swapped.rst ] \
	  || { echo "pin table failed the swapped DEF for another reason"; exit 1; }
	echo "pin table failed the DEF with fill_rsp_data[10] and [12] swapped, at those two pins alone"

# PATH CLASSES
# The worst setup paths at SS and hold paths at FF of each path class, in
# both modes, on the final layout with the parasitics that sign-off
# extracted for the corner, one session each. A class that matches no path
# fails the target. PATH_CLASS_EXTRA adds classes in the script's own form,
# separated by "|".
# PATH_CLASSES_SPEF = placement times a placed design with estimated wires
# and ideal clocks. Not part of CI or of the own checks.

PATH_CLASSES = $(CHECKS)/path_classes
PATH_CLASSES_LAYOUT ?= $(FINAL)/dms.odb
PATH_CLASSES_SPEF ?= build/signoff/dms/parasitics
PATH_CLASSES_RUNS ?= slow:func slow:shift fast:func fast:shift
PATH_CLASSES_FUNC_SDC ?= constraints/dms_func.sdc
PATH_CLASS_EXTRA ?=
path_classes_spef = $(if $(filter placement,$(PATH_CLASSES_SPEF)),placement,$(abspath $(PATH_CLASSES_SPEF))/$(1).spef)

.PHONY: path-classes
path-classes:
	mkdir -p $(PATH_CLASSES)
	status=0; \
	for run in $(PATH_CLASSES_RUNS); do \
	  corner=$${run%%:*}; mode=$${run##*:}; log=$(PATH_CLASSES)/$${mode}_$$corner.log; \
	  case $$corner in slow) spef=SS ;; fast) spef=FF ;; *) echo "no corner $$corner"; exit 1 ;; esac; \
	  sdc=constraints/dms_$$mode.sdc; [ $$mode = shift ] || sdc=$(PATH_CLASSES_FUNC_SDC); \
	  PATHS_CORNER=$$corner PATHS_MODE=$$mode PATHS_SDC=$(CURDIR)/$$sdc \
	    PATHS_LAYOUT=$(abspath $(PATH_CLASSES_LAYOUT)) PATHS_SPEF=$(call path_classes_spef,$$spef) \
	    PATHS_OUT=$(CURDIR)/$(PATH_CLASSES) PATHS_EXTRA_CLASS='$(PATH_CLASS_EXTRA)' \
	    $(call flow_run,scripts/report_path_classes.tcl,path_classes_$${mode}_$$corner) NUM_CORES=4 \
	    > $$log 2>&1 || { status=1; tail -n 5 $$log; }; \
	  grep -E '^(CLASS|FAIL|WORST|path classes)' $$log; \
	done; \
	exit $$status

# PATH CLASSES SELF-TEST
# Two bad classes beside the level's own on the cost-reduced outline's layout at SS in the
# functional mode: one whose end pins match nothing and one whose ends no
# path from its start reaches. Each must fail, and nothing else.

PATH_CLASSES_BAD = name bad_pattern to "pins u_no_such_unit.*/D" \
  | name bad_path from "cells u_apb_regs.apb_prdata*" to "pins u_tile_loader.inflight*/D"

.PHONY: path-classes-selftest
path-classes-selftest:
	rm -rf $(CR_CHECKS)/path_classes_selftest
	if $(MAKE) --no-print-directory path-classes PATH_CLASSES=$(CR_CHECKS)/path_classes_selftest PATH_CLASSES_RUNS=slow:func \
	    PATH_CLASSES_LAYOUT=$(CR_FINAL)/dms.odb PATH_CLASSES_SPEF=$(SIGNOFF_CR)/parasitics \
	    PATH_CLASSES_FUNC_SDC=$(CR_SDC) PATH_CLASS_EXTRA='$(CR_CLASS_EXTRA) | $(PATH_CLASSES_BAD)' \
	    > $(CR_CHECKS)/path_classes_selftest.log 2>&1; then \
	  echo "path classes passed two bad classes"; exit 1; \
	fi
	log=$(CR_CHECKS)/path_classes_selftest/func_slow.log; \
	grep -q '^FAIL bad_pattern: pins u_no_such_unit.\*/D matches nothing' $$log \
	  && grep -q '^FAIL bad_path: no setup path in func at the slow corner' $$log \
	  && [ "$$(grep -c '^FAIL' $$log)" = 2 ] \
	  || { grep '^FAIL' $$log; echo "path classes failed for other reasons"; exit 1; }
	sed -n 's/^FAIL/  expected: FAIL/p' $(CR_CHECKS)/path_classes_selftest/func_slow.log
	echo "path classes failed the two bad classes and nothing else"

# PROOF OF MUTANT 15
# The corner-clamp fault of mutant 15 is proved equal to the RTL at the
# units' outputs, and the same proof must find the fault one bit higher.

.PHONY: proof-corner-clamp proof-corner-clamp-selftest

proof-corner-clamp:
	python3 tests/proofs/corner_clamp.py --stuck-bit 2 --out build/proof/corner_clamp

proof-corner-clamp-selftest:
	mkdir -p build/proof
	python3 tests/proofs/corner_clamp.py --stuck-bit 4 --out build/proof/corner_clamp_bit4 \
	  > build/proof/corner_clamp_bit4.log 2>&1; status=$$?; tail -n 3 build/proof/corner_clamp_bit4.log; \
	  if [ $$status -ne 1 ]; then echo "corner-clamp proof gave exit $$status on the fault at bit 4, not 1"; exit 1; fi
	echo "corner-clamp proof found the fault at bit 4"

# ECO 1
# Its rules follow every variable that they name.

include eco/eco1/eco1.mk

# PROOFS OF THE STATUS CLEAR
# Its rules need ECO 1's sources.

include tests/proofs/proofs.mk

# THE 1.2 GHZ GRADE
# Its rules follow ECO 1's, whose patches it applies first.

include grade/g12/g12.mk

# THE LOW-POWER GRADE
# Its rules follow the grade's, whose patches it applies first.

include grade/g12lp/g12lp.mk

# THE COST-REDUCED OUTLINE
# Its rules follow the low-power grade's, whose sources and netlist it uses.

include grade/g12cr/g12cr.mk

# ECO 2 ON THE COST-REDUCED OUTLINE
# Its rules follow the outline's, whose layout it changes.

include eco/eco2/eco2.mk

# PROOFS OF THE MACRO CLOCK GATES
# Their rules need the grade's and the low-power grade's sources.

include tests/proofs/macro_gates.mk

# THE DERIVATIVE WITH OTHER MEMORIES
# Its rules follow ECO 2's, whose sources it patches.

include scripts/spares.mk
include deriv/lite/lite.mk
include deriv/lite/bench.mk
include tests/reset_cases.mk

# RANDOM STARTS
# The bench runs of each level with RTL of its own from random starts at
# seeds 1 to 50, each at its own clock: 0.952 ns for releases 1.0 and 1.1
# and 0.833 ns for the grade, its low-power level, ECO 2 and the
# derivative, as their design descriptions give it. ECO 2 adds its
# fill-limit test to the twelve. Each level is a target of its own, so that
# make -j runs them side by side. Part of make signoff.

RANDOM_STARTS = build/random_starts
RANDOM_START_SEEDS = $(shell seq 1 50)
RANDOM_START_LEVELS = dms:design.json dms-eco1:$(ECO1_DESIGN) dms-g12:$(G12_DESIGN) dms-g12-lp:$(LP_DESIGN) \
	dms-eco2:$(ECO2_DESIGN) dms-lite:$(LITE_DESIGN)
RANDOM_START_NAMES = $(foreach level,$(RANDOM_START_LEVELS),$(firstword $(subst :, ,$(level))))

.PHONY: random-starts $(addprefix random-starts-,$(RANDOM_START_NAMES))

random-starts: $(addprefix random-starts-,$(RANDOM_START_NAMES))
	for name in $(RANDOM_START_NAMES); do \
	  grep '^FAIL' $(RANDOM_STARTS)/$$name.log; echo "$$name: $$(tail -n 1 $(RANDOM_STARTS)/$$name.log)"; \
	done

random-starts-dms-eco1: $(ECO1_SRC)/applied
random-starts-dms-g12: $(G12_SRC)/applied
random-starts-dms-g12-lp: $(LP_SRC)/applied
random-starts-dms-eco2: $(ECO2_SRC)/applied
random-starts-dms-lite: $(LITE_SRC)/applied
random-starts-dms-lite: RANDOM_START_MODELS = TB_MODELS="$(LITE_TB_MODELS)"

$(addprefix random-starts-,$(RANDOM_START_NAMES)):
	mkdir -p $(RANDOM_STARTS)
	name=$(patsubst random-starts-%,%,$@); \
	$(MAKE) -j 1 --no-print-directory bench-random BENCH_DESIGN=$(patsubst $(patsubst random-starts-%,%,$@):%,%,$(filter \
	  $(patsubst random-starts-%,%,$@):%,$(RANDOM_START_LEVELS))) BENCH_RANDOM=$(RANDOM_STARTS)/$$name \
	  BENCH_RANDOM_SEEDS="$(RANDOM_START_SEEDS)" $(RANDOM_START_MODELS) > $(RANDOM_STARTS)/$$name.log 2>&1 \
	  || { tail -n 1 $(RANDOM_STARTS)/$$name.log; exit 1; }

# ALL LEVELS
# The layouts, views, sources and equivalence references of every level
# are built first, in one make, so that no two levels build one file. The seven sign-offs then run SIGNOFF_JOBS at a time with
# SIGNOFF_THREADS threads each, every level followed by its landing checks,
# and the checks on frozen RTL and the random starts follow, one level a
# job: two sign-offs of seven threads fill the 15 cores of the build
# machine, and each random start is one simulation.

SIGNOFF_JOBS ?= 2
SIGNOFF_LEVELS = release eco1 g12 g12lp g12cr eco2 lite
SIGNOFF_LOGS = build/signoff/levels

.PHONY: signoff signoff-inputs frozen-rtl-landing-checks $(addprefix signoff-level-,$(SIGNOFF_LEVELS))

signoff:
	mkdir -p $(SIGNOFF_LOGS)
	start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-inputs > $(SIGNOFF_LOGS)/inputs.log 2>&1 \
	  || { status=1; tail -n 20 $(SIGNOFF_LOGS)/inputs.log; echo "layouts and sources: FAILED ($(SIGNOFF_LOGS)/inputs.log)"; }; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) SIGNOFF_THREADS=7 $(addprefix signoff-level-,$(SIGNOFF_LEVELS)) \
	  > $(SIGNOFF_LOGS)/make.log 2>&1 || status=1; \
	for level in $(SIGNOFF_LEVELS); do cat $(SIGNOFF_LOGS)/$$level.log; done; \
	$(MAKE) --no-print-directory -k frozen-rtl-landing-checks > build/signoff/frozen_landing.log 2>&1 || status=1; \
	echo "landing checks on released RTL: $$(tail -n 1 build/signoff/frozen_landing.log) (build/signoff/frozen_landing.log)"; \
	$(MAKE) --no-print-directory -j 6 random-starts || status=1; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes, $$([ $$status -eq 0 ] && echo passed || echo FAILED)"; \
	exit $$status

signoff-inputs: $(FINAL)/dms.gds $(VIEW_FILES) $(ECO1_FINAL)/dms.gds $(VIEW_FILES_ECO1) $(ECO1_SRC)/applied \
	$(G12_FINAL)/dms.gds $(VIEW_FILES_G12) $(G12_SRC)/applied $(LP_FINAL)/dms.gds $(VIEW_FILES_LP) $(LP_SRC)/applied \
	$(CR_FINAL)/dms.gds $(VIEW_FILES_CR) $(CR_SPARES)/spares.csv $(ECO2_FINAL)/dms.gds $(VIEW_FILES_ECO2) \
	$(ECO2_SPARES)/spares.csv $(ECO2_SRC)/applied $(LITE_FINAL)/dms.gds $(VIEW_FILES_LITE) \
	$(LITE_SPARES)/spares.csv $(LITE_SRC)/applied $(EQCHECK_REFERENCE) $(G12_EQCHECK_REFERENCE) $(LP_EQCHECK_REFERENCE) \
	$(LITE_EQCHECK_REFERENCE)

# One level's sign-off and landing checks, with the lines that matter in
# its log. Each runs its own steps in order, so that only the levels run
# side by side.
signoff_level = { $(MAKE) -j 1 --no-print-directory signoff-$(2) || status=1; \
	  $(MAKE) -j 1 --no-print-directory -k $(3) > build/signoff/$(4).log 2>&1 || status=1; \
	  echo "landing checks of $(5): $$(tail -n 1 build/signoff/$(4).log) (build/signoff/$(4).log)"; } \
	  > $(SIGNOFF_LOGS)/$(1).log 2>&1

signoff-level-release:
	status=0; $(call signoff_level,release,release,release-landing-checks,release_landing,release 1.0); exit $$status
signoff-level-eco1:
	status=0; { $(MAKE) -j 1 --no-print-directory signoff-eco1 || status=1; } > $(SIGNOFF_LOGS)/eco1.log 2>&1; exit $$status
signoff-level-g12:
	status=0; $(call signoff_level,g12,g12,g12-landing-checks,g12_landing,the grade); exit $$status
signoff-level-g12lp:
	status=0; $(call signoff_level,g12lp,g12lp,g12lp-landing-checks,g12lp_landing,the low-power grade); exit $$status
signoff-level-g12cr:
	status=0; $(call signoff_level,g12cr,g12cr,g12cr-landing-checks,g12cr_landing,the cost-reduced outline); exit $$status
signoff-level-eco2:
	status=0; $(call signoff_level,eco2,eco2,eco2-landing-checks,eco2_landing,release 2.4); exit $$status
signoff-level-lite:
	status=0; $(call signoff_level,lite,lite,lite-landing-checks,lite_landing,the derivative); exit $$status

# LANDING CHECKS ON RELEASED RTL
# The proofs of ECO 1's status logic and of the power-up order, and of the
# low-power grade's macro clock gates, with their self-tests, and the
# grade's gate checks.

FROZEN_RTL_CHECKS = proof-status-clear proof-status-reach proof-status-clear-selftest proof-status-bound \
	proof-status-bound-selftest proof-bias-powerup proof-bias-powerup-short proof-bias-powerup-selftest \
	proof-macro-gates \
	proof-macro-gates-selftest g12lp-gate-assertion-selftest g12lp-needed-banks-selftest g12lp-duty macro-duty-selftest

frozen-rtl-landing-checks:
	status=0; \
	for target in $(FROZEN_RTL_CHECKS); do \
	  if $(MAKE) --no-print-directory $$target; then echo "PASS $$target"; else echo "FAIL $$target"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "all passed"; else echo "some FAILED"; fi; \
	exit $$status
