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

$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE: ;

include flow/tech/tech.mk
include tools/tools.mk

NETLIST = $(SYNTH_NETLIST)
FLOW_SDC = constraints/dms_func.sdc
SETTINGS = flow/config.mk
RESULTS = build/flow/results/asap7/dms/base
SELFTEST = build/flow/selftest
ECO = build/flow/results/asap7/dms/eco
FINAL = build/flow/final
VIEWS = build/flow/views
SIGNOFF_CONFIG = signoff/dms.toml
OPENROAD = $(shell command -v openroad)

.PHONY: floorplan gpl place cts route final eco views signoff record layout-check gds-check gds-check-selftest \
	pictures check-floorplan check-floorplan-selftest early clean ci

floorplan: $(RESULTS)/2_floorplan.odb
gpl: $(RESULTS)/3_3_place_gp.checked
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
eco: $(ECO)/5_route.odb
final: $(FINAL)/dms.gds
views: $(VIEWS)/dms_ff.lib
pictures: build/pictures/place.png build/pictures/route.png

ci:
	bash scripts/ci.sh

# FLOW STAGES
# Each stage runs again only when its input database changes, or the
# content of its own scripts and settings.

$(RESULTS)/1_2_yosys.v: $(call content,$(NETLIST))
	mkdir -p $(RESULTS)
	cp $(NETLIST) $@

$(RESULTS)/1_2_yosys.sdc: $(call content,$(FLOW_SDC))
	mkdir -p $(RESULTS)
	cp $(FLOW_SDC) $@

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(call content,$(SETTINGS))
	$(FLOW) do-1_synth

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(call content,$(SETTINGS) flow/floorplan.tcl \
		flow/scan_flops.tcl flow/pins.tcl flow/pin_order.txt flow/scan_swap.tcl)
	$(FLOW) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb $(call content,$(SETTINGS) flow/macros.tcl flow/regions.tcl)
	$(FLOW) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb $(call content,$(SETTINGS) flow/taps.tcl)
	$(FLOW) do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(call content,$(SETTINGS) flow/pdn.tcl)
	$(FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/2_floorplan.odb $(call content,$(SETTINGS) flow/scan_stitch.tcl)
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb $(call content,$(SETTINGS) flow/global_place.tcl)
	$(FLOW) do-3_3_place_gp

# Written beside the database by the global placement hook.
$(RESULTS)/3_3_place_gp.v $(RESULTS)/3_3_place_gp.def: $(RESULTS)/3_3_place_gp.odb ;

$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb $(call content,$(SETTINGS))
	$(FLOW) do-3_4_place_resized

$(RESULTS)/3_place.odb: $(RESULTS)/3_4_place_resized.odb $(call content,$(SETTINGS) flow/detail_place.tcl)
	$(FLOW) do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call content,$(SETTINGS) $(FLOW_SDC) flow/cts.tcl flow/post_cts.tcl \
		flow/timing_report.tcl tools/tools.mk $(PNR_SETTINGS))
	$(FLOW) do-4_1_cts do-4_cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(call content,$(SETTINGS) flow/global_route_setup.tcl flow/global_route.tcl)
	$(FLOW) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(call content,$(SETTINGS) flow/detail_route.tcl flow/route_report.tcl)
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO AND FINAL STAGES
# The ECO reads the routed database and writes its own into the variant
# eco, where the final stages run. ECO_SPEF names, corner by corner, the
# parasitics of a layout check to repair against.

ECO_SPEF ?=

$(ECO)/5_route.odb: $(RESULTS)/5_route.odb $(call content,$(SETTINGS) flow/eco.tcl flow/timing_report.tcl \
		$(PNR_SETTINGS))
	mkdir -p $(ECO)
	ECO_SOURCE=$(CURDIR)/$(RESULTS) ECO_SPEF="$(ECO_SPEF)" \
	  $(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

$(ECO)/6_final.odb: $(ECO)/5_route.odb $(call content,$(SETTINGS) flow/final_report.tcl)
	$(FLOW) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO)/6_final.gds: $(ECO)/6_final.odb
	$(FLOW) FLOW_VARIANT=eco do-gds

# The final files and the netlist that the layout was built from, for the
# sign-off configuration.
$(FINAL)/dms.gds: $(ECO)/6_final.gds
	mkdir -p $(FINAL)
	cp $(ECO)/6_final.def $(FINAL)/dms.def
	cp $(ECO)/6_final.odb $(FINAL)/dms.odb
	cp $(RESULTS)/1_2_yosys.v $(FINAL)/dms_synth.v
	cp $< $@

gds-check: $(FINAL)/dms.gds
	python3 scripts/check_gds_layers.py $< $(PLATFORM_KIT)/KLayout/asap7.lyp 7

# VIEWS
# Liberty for each corner, each in a session of its own, then the layout,
# netlist, parasitics and constraints.

$(VIEWS)/dms_ff.lib: $(ECO)/6_final.gds $(call content,$(FLOW_SDC) flow/views.tcl)
	mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $(FLOW_SDC) > $(VIEWS)/dms_no_drivers.sdc
	for corner in ss:WC tt:TC ff:BC; do \
	  name=$${corner%%:*}; libs=$${corner##*:}_NLDM_LIB_FILES; \
	  VIEW_CORNER=$$name VIEW_LIB_SET=$$libs VIEW_SOURCE=$(CURDIR)/$(ECO) VIEW_DIR=$(CURDIR)/$(VIEWS) \
	    VIEW_SDC=$(CURDIR)/$(VIEWS)/dms_no_drivers.sdc \
	    $(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$name \
	    || exit 1; \
	done
	cp $(ECO)/6_final.gds $(VIEWS)/dms.gds
	cp $(ECO)/6_final.v $(VIEWS)/dms.v
	cp $(ECO)/6_final.spef $(VIEWS)/dms.spef
	rm $(VIEWS)/dms_no_drivers.sdc

# SIGN-OFF
# The flow to GDS, the whole sign-off run in both modes at every corner,
# whose record check compares its main figures with runs/signoff.csv, and
# then the own checks on the routed layout. It fails where either fails.
# After a change that moves the figures, make record runs the same with
# --record, which rewrites runs/signoff.csv to be committed; CI can't record. The whole run takes 10 to
# 40 minutes and up to 36 GB: start it alone. The layout check times the
# design and checks its electrical limits and clocks only.

SIGNOFF_RECORD ?=
SIGNOFF_OWN = $(MAKE) --no-print-directory -k own-checks CHECK_LAYOUT=$(FINAL)/dms.def \
	CHECK_DEF=$(FINAL)/dms.def XRESET_NETLIST=$(CHECKS)/netlists/dms.def.v

signoff: $(FINAL)/dms.gds
	mkdir -p build/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/dms -j 8 $(SIGNOFF_RECORD) > build/signoff/dms.log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN) ' build/signoff/dms.log; \
	tail -n 1 build/signoff/dms.log; \
	$(SIGNOFF_OWN) > build/signoff/own_checks.log 2>&1 || status=1; \
	grep -h '^FAIL' build/signoff/own_checks.log; \
	echo "own checks: $$(grep -c '^PASS' build/signoff/own_checks.log) items passed," \
	  "$$(grep -c '^FAIL' build/signoff/own_checks.log) failed (build/signoff/own_checks.log)"; \
	exit $$status

record:
	$(MAKE) --no-print-directory signoff SIGNOFF_RECORD=--record

layout-check: $(FINAL)/dms.gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out build/signoff/layout_check \
	    > build/signoff/layout_check.log 2>&1

# LANDING CHECKS

$(RESULTS)/3_3_place_gp.checked: $(RESULTS)/3_3_place_gp.odb $(call content,$(FLOW_SDC) scripts/check_global_place.tcl)
	$(call flow_run,scripts/check_global_place.tcl,3_3_checks)
	touch $@

CHECK_DEF ?= $(RESULTS)/3_3_place_gp.def

check-floorplan: $(RESULTS)/3_3_place_gp.odb
	CHECK_DEF=$(abspath $(CHECK_DEF)) $(call flow_run,scripts/check_floorplan.tcl,check_floorplan)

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
	rm -rf build/flow build/pictures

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

.PHONY: own-checks own-checks-selftest check-scan-shift check-scan-shift-selftest \
	check-x-after-reset check-x-after-reset-selftest check-slvt-share check-slvt-share-selftest \
	check-grid-share check-grid-share-selftest check-gds-layers check-gds-layers-selftest gds-cases \
	check-clock-skew check-clock-skew-selftest

own-checks: check-floorplan check-scan-shift check-x-after-reset check-slvt-share check-grid-share \
	check-gds-layers check-clock-skew

own-checks-selftest: check-floorplan-selftest check-scan-shift-selftest check-x-after-reset-selftest check-slvt-share-selftest \
	check-grid-share-selftest check-gds-layers-selftest check-clock-skew-selftest

# CELL MODELS AND NETLISTS
# Functional models of the kit's cells from its Liberty. The clock gate is
# left out there and comes from tb/models. The checks name no flow product
# as a prerequisite, so that they never start the flow, and the netlist of
# the layout is written afresh each time.

CELL_LIBERTY = $(foreach vt,LVT SLVT RVT,$(foreach group,SEQ SIMPLE AO OA INVBUF, \
	$(wildcard $(PLATFORM_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
TB_MODELS = tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv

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
xreset_files = printf '%s\n' $(TB_MODELS) $(1) tests/cases/reset_x_tb.sv > $(2)

check-x-after-reset: $(CHECKS)/cells.v $(filter $(LAYOUT_NETLIST),$(XRESET_NETLIST))
	test -f $(XRESET_NETLIST) || { echo "no netlist $(XRESET_NETLIST)"; exit 1; }
	mkdir -p $(XRESET_WORK)
	$(call xreset_files,$(RTL_FILES),$(XRESET_WORK)/rtl.f)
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

# The bad case adds a V7 and an M8 shape to the good one.
check-gds-layers-selftest:
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/check_gds_layers.py tests/cases/gds_good.gds $(KIT_LAYERS) 7
	if $(PYTHON_EXE) scripts/check_gds_layers.py tests/cases/gds_bad.gds $(KIT_LAYERS) 7 > $(CHECKS)/gds_bad.log; then \
	  echo "gds-layers check passed tests/cases/gds_bad.gds"; exit 1; \
	fi
	[ "$$(grep -c '^FAIL' $(CHECKS)/gds_bad.log)" = 2 ] && grep -q '^FAIL layer 75/0' $(CHECKS)/gds_bad.log \
	  && grep -q '^FAIL layer 80/0' $(CHECKS)/gds_bad.log || { echo "gds-layers check failed on other layers"; exit 1; }
	echo "gds-layers check failed tests/cases/gds_bad.gds on V7 and M8 alone"

gds-cases:
	$(PYTHON_EXE) tests/cases/gds_cases.py tests/cases

# CLOCK SKEW
# Judged one corner a session. A tree's nets drive at most
# CLOCK_FANOUT_LIMIT pins, and BANK_LEAD_MIN is in ps.

CLOCK_FANOUT_LIMIT ?= 64
BANK_LEAD_MIN ?= 0
CLOCK_TRIAL = $(CHECKS)/clock_trial
CLOCK_TRIAL_START ?= $(RESULTS)/3_place.odb
clock_skew = mkdir -p $(CHECKS)/clock_skew && SKEW_WORK=$(CURDIR)/$(CHECKS)/clock_skew \
	SKEW_LAYOUT=$$(realpath $(1)) SKEW_CORNER=$(2) SKEW_SDC=$(CURDIR)/$(FLOW_SDC) \
	SKEW_FANOUT=$(CLOCK_FANOUT_LIMIT) SKEW_BANK_LEAD=$(BANK_LEAD_MIN) \
	$(call flow_run,scripts/check_clock_skew.tcl,check_clock_skew_$(2)) NUM_CORES=4

check-clock-skew:
	status=0; \
	$(call clock_skew,$(CLOCK_LAYOUT),slow) || status=1; \
	$(call clock_skew,$(CLOCK_LAYOUT),fast) || status=1; \
	exit $$status

# The placed design has no tree. A stock tree built on it leaves the banks
# among the registers, and the same tree with the banks on branches of their
# own passes.
check-clock-skew-selftest:
	mkdir -p $(CLOCK_TRIAL)
	TRIAL_LAYOUT=$(abspath $(CLOCK_TRIAL_START)) TRIAL_SDC=$(CURDIR)/$(FLOW_SDC) TRIAL_OUT=$(CURDIR)/$(CLOCK_TRIAL) \
	  $(call flow_run,tests/cases/clock_tree_trial.tcl,check_clock_trial) NUM_CORES=4 > $(CLOCK_TRIAL)/trial.log 2>&1
	for case in $(SELFTEST_DEF):tree $(CLOCK_TRIAL)/stock_tree.def:bank_lead; do \
	  layout=$${case%%:*}; item=$${case##*:}; log=$(CLOCK_TRIAL)/$$(basename $$layout .def).log; \
	  if $(call clock_skew,$$layout,slow) > $$log 2>&1; then echo "clock-skew check passed $$layout"; exit 1; fi; \
	  grep -q "^FAIL $$item:" $$log || { echo "clock-skew check missed $$item on $$layout"; exit 1; }; \
	  echo "clock-skew check failed $$layout on $$item"; \
	done
	$(call clock_skew,$(CLOCK_TRIAL)/early_banks.def,slow) > $(CLOCK_TRIAL)/early_banks.log 2>&1 \
	  || { grep '^FAIL' $(CLOCK_TRIAL)/early_banks.log; echo "clock-skew check failed the tree with early banks"; exit 1; }
	echo "clock-skew check passed the tree with early banks"

# PATH CLASSES
# The worst setup paths at SS and hold paths at FF of each path class, in
# both modes, on the final layout with the parasitics that sign-off
# extracted for the corner, one session each. A class that matches no path
# fails the target. PATH_CLASS_EXTRA adds a class, in the script's own form.
# Not part of CI or of the own checks.

PATH_CLASSES = $(CHECKS)/path_classes
PATH_CLASSES_LAYOUT ?= $(FINAL)/dms.odb
PATH_CLASSES_SPEF ?= build/signoff/dms/parasitics
PATH_CLASSES_RUNS ?= slow:func slow:shift fast:func fast:shift
PATH_CLASS_EXTRA ?=

.PHONY: path-classes
path-classes:
	mkdir -p $(PATH_CLASSES)
	status=0; \
	for run in $(PATH_CLASSES_RUNS); do \
	  corner=$${run%%:*}; mode=$${run##*:}; log=$(PATH_CLASSES)/$${mode}_$$corner.log; \
	  case $$corner in slow) spef=SS ;; fast) spef=FF ;; *) echo "no corner $$corner"; exit 1 ;; esac; \
	  PATHS_CORNER=$$corner PATHS_MODE=$$mode PATHS_SDC=$(CURDIR)/constraints/dms_$$mode.sdc \
	    PATHS_LAYOUT=$(abspath $(PATH_CLASSES_LAYOUT)) PATHS_SPEF=$(abspath $(PATH_CLASSES_SPEF))/$$spef.spef \
	    PATHS_OUT=$(CURDIR)/$(PATH_CLASSES) PATHS_EXTRA_CLASS='$(PATH_CLASS_EXTRA)' \
	    $(call flow_run,scripts/report_path_classes.tcl,path_classes_$${mode}_$$corner) NUM_CORES=4 \
	    > $$log 2>&1 || { status=1; tail -n 5 $$log; }; \
	  grep -E '^(CLASS|FAIL|WORST|path classes)' $$log; \
	done; \
	exit $$status
