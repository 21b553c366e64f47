SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow

include flow/tech/tech.mk
include tools/tools.mk

NETLIST = $(SYNTH_NETLIST)
FLOW_SDC = constraints/dms_func.sdc
SETTINGS = flow/config.mk
RESULTS = build/flow/results/asap7/dms/base
SELFTEST = build/flow/selftest
OPENROAD = $(shell command -v openroad)

.PHONY: floorplan gpl place pictures check-floorplan check-floorplan-selftest early clean ci

floorplan: $(RESULTS)/2_floorplan.odb
gpl: $(RESULTS)/3_3_place_gp.checked
place: $(RESULTS)/3_place.odb
pictures: build/pictures/place.png

ci:
	bash scripts/ci.sh

# FLOW STAGES
# Each stage runs again only when its input database or its own scripts
# and settings change.

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(RESULTS)
	cp $< $@

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(SETTINGS)
	$(FLOW) do-1_synth

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(SETTINGS) flow/floorplan.tcl \
		flow/scan_flops.tcl flow/pins.tcl flow/pin_order.txt flow/scan_swap.tcl
	$(FLOW) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb $(SETTINGS) flow/macros.tcl flow/regions.tcl
	$(FLOW) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb $(SETTINGS) flow/taps.tcl
	$(FLOW) do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(SETTINGS) flow/pdn.tcl
	$(FLOW) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/2_floorplan.odb $(SETTINGS) flow/scan_stitch.tcl
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb $(SETTINGS) flow/global_place.tcl
	$(FLOW) do-3_3_place_gp

# Written beside the database by the global placement hook.
$(RESULTS)/3_3_place_gp.v $(RESULTS)/3_3_place_gp.def: $(RESULTS)/3_3_place_gp.odb ;

$(RESULTS)/3_4_place_resized.odb: $(RESULTS)/3_3_place_gp.odb $(SETTINGS)
	$(FLOW) do-3_4_place_resized

$(RESULTS)/3_place.odb: $(RESULTS)/3_4_place_resized.odb $(SETTINGS) flow/detail_place.tcl
	$(FLOW) do-3_5_place_dp do-3_place do-3_place.sdc

# LANDING CHECKS

$(RESULTS)/3_3_place_gp.checked: $(RESULTS)/3_3_place_gp.odb $(FLOW_SDC) scripts/check_global_place.tcl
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

build/pictures/place.png: $(RESULTS)/3_place.odb scripts/pictures.tcl
	mkdir -p build/pictures
	PICTURE_DEF=$(CURDIR)/$(RESULTS)/3_5_place_dp.def PICTURE=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	  $(call flow_run,scripts/pictures.tcl,pictures) OPENROAD_EXE=$(OPENROAD)

clean:
	rm -rf build/flow build/pictures
