# ECO 1: STATUS FLAGS CLEARED BY A WRITE
# Release 1.0's RTL and bench stay in rtl/ and tb/. Their copies under
# build/eco1/src take the patches of eco/eco1, and eco/eco1/design.json
# names the copies. An empty patch is skipped. ECO1 and ECO1_SRC are set
# in the Makefile, ahead of tools/tools.mk.

ECO1_PATCHES = eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_DESIGN = eco/eco1/design.json
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
TB_FILES = $(sort $(wildcard tb/*.sv tb/models/*.sv))

.PHONY: eco1-sources

eco1-sources: $(ECO1_SRC)/applied

$(ECO1_SRC)/applied: $(call content,$(ECO1_PATCHES) $(RTL_FILES) $(TB_FILES))
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  if [ -s $$patch ]; then patch -s -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; fi; \
	done
	touch $@

# LAYOUT
# The patched RTL on release 1.0's settings, outline and pins
# (eco/eco1/config.mk), in the flow variant eco1 from the levels' template
# (flow/stages.mk). The routed
# database is repaired in the variant eco1_eco, where fill, reports and GDS
# follow.

ECO1_SCAN_EXCLUDE = u_core_reset.* u_apb_reset.* u_apb_regs.u_core_reset_sync.* u_apb_regs.u_sync.* \
	u_cdc_core.u_sync.* u_cdc_core.u_clear_sync.*
ECO1_RESULTS = build/flow/results/asap7/dms/eco1
ECO1_REPORTS = build/flow/reports/asap7/dms/eco1
ECO1_FINAL = build/flow/final_eco1

E1_RESULTS = $(ECO1_RESULTS)
E1_ECO = build/flow/results/asap7/dms/eco1_eco
E1_FINAL = $(ECO1_FINAL)
E1_NETLIST = $(ECO1_SYNTH_NETLIST)
E1_SDC = $(FLOW_SDC)
E1_SETTINGS = $(SETTINGS) eco/eco1/config.mk
E1_FLOW_CONFIG = DESIGN_CONFIG=$(CURDIR)/eco/eco1/config.mk
E1_FLOW = $(FLOW) $(E1_FLOW_CONFIG) FLOW_VARIANT=eco1
E1_ECO_FLOW = $(FLOW) $(E1_FLOW_CONFIG) FLOW_VARIANT=eco1_eco
E1_SCAN_RECORD = $(ECO1_REPORTS)/3_1_scan_chains.txt

$(eval $(call flow_stages,E1))

.PHONY: eco1-gpl eco1-route eco1-final

eco1-gpl: $(ECO1_RESULTS)/3_3_place_gp.odb
eco1-route: $(ECO1_RESULTS)/5_route.odb
eco1-final: $(ECO1_FINAL)/dms.gds

# The level's routed netlist, for the equivalence proof.
ECO1_NETLIST = $(E1_ECO)/6_final.v
$(ECO1_NETLIST): $(E1_ECO)/6_final.odb ;

# VIEWS
# Written as the release's are, from the ECO's routed database. The
# committed copies in views/eco1/ are held to these by sign-off's rebuilt
# check of dms-eco1.

VIEWS_ECO1 = build/views_eco1
VIEW_FILES_ECO1 = $(patsubst $(VIEWS)/%,$(VIEWS_ECO1)/%,$(VIEW_FILES))
VIEW_NOTE_ECO1 = Written by make views-eco1 (flow/views.tcl) from the routed database of ECO 1; do not edit.

.PHONY: views-eco1

$(VIEW_FILES_ECO1) &: $(E1_ECO)/6_final.odb $(call content,$(FLOW_SDC) flow/views.tcl)
	$(call write_views,$(VIEWS_ECO1),$(E1_ECO),eco1_eco,$(VIEW_NOTE_ECO1))

views-eco1: $(VIEW_FILES_ECO1)

# SIGN-OFF
# As the release's: the whole run of signoff/dms_eco1.toml, then the own
# checks on the level's layout, its netlist and its scan chains.

SIGNOFF_ECO1 = build/signoff/dms-eco1
SIGNOFF_OWN_ECO1 = $(MAKE) --no-print-directory -k own-checks CHECKS=build/checks_eco1 FLOW_EXTRA="$(E1_FLOW_CONFIG) FLOW_VARIANT=eco1_checks" \
	CHECK_LAYOUT=$(ECO1_FINAL)/dms.def CHECK_DEF=$(ECO1_FINAL)/dms.def \
	XRESET_NETLIST=build/checks_eco1/netlists/dms.def.v XRESET_RTL="$(ECO1_RTL_FILES)" \
	SCAN_RECORD=$(ECO1_FINAL)/scan_chains.txt CHECK_GDS=$(ECO1_FINAL)/dms.gds \
	CHECK_SCAN_EXCLUDE="$(ECO1_SCAN_EXCLUDE)"

.PHONY: signoff-eco1

signoff-eco1: $(ECO1_FINAL)/dms.gds $(VIEW_FILES_ECO1) $(ECO1_SRC)/applied
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/dms_eco1.toml --out $(SIGNOFF_ECO1) -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) > $(SIGNOFF_ECO1).log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN) ' $(SIGNOFF_ECO1).log; \
	tail -n 1 $(SIGNOFF_ECO1).log; \
	$(SIGNOFF_OWN_ECO1) > build/signoff/own_checks_eco1.log 2>&1 || status=1; \
	grep -h '^FAIL' build/signoff/own_checks_eco1.log; \
	echo "own checks of release 1.1: $$(grep -c '^PASS' build/signoff/own_checks_eco1.log) items passed," \
	  "$$(grep -c '^FAIL' build/signoff/own_checks_eco1.log) failed (build/signoff/own_checks_eco1.log)"; \
	exit $$status

# HAND-OFF OF RELEASE 1.1
# The variables with which make handoff builds the bundle from the ECO's
# layout, views and sign-off run, into build/handoff_1.1.

HANDOFF_1_1 = HANDOFF=build/handoff_1.1 SIGNOFF_RUN=$(SIGNOFF_ECO1) HANDOFF_FINAL=$(ECO1_FINAL) \
	HANDOFF_RESULTS=$(E1_ECO) HANDOFF_VIEW_FILES="$(VIEW_FILES_ECO1)" \
	HANDOFF_SCAN=$(ECO1_FINAL)/scan_chains.txt RESOLVE_WORK=build/integration_1.1/constraints \
	PIN_TABLE_WORK=build/integration_1.1/pins

# CHECKS IN CI
# The patched bench from random starts, each of its tests at ten seeds,
# and sign-off's source checks of dms-eco1 (SIGNOFF_CI_CHECKS).

.PHONY: eco1-synth eco1-bench-random eco1-signoff-ci

eco1-synth: $(ECO1_SYNTH_NETLIST)

eco1-bench-random: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory bench-random BENCH_DESIGN=$(ECO1_DESIGN) BENCH_RANDOM=$(ECO1)/bench_random

eco1-signoff-ci: $(ECO1_SRC)/applied
	mkdir -p build/signoff
	signoff run signoff/dms_eco1.toml --only $(SIGNOFF_CI_CHECKS) --out build/signoff/dms-eco1-ci -j 8 \
	  > build/signoff/dms-eco1-ci.log 2>&1; status=$$?; \
	cat build/signoff/dms-eco1-ci.log; exit $$status

# VIEWS AGAINST RELEASE 1.0
# The largest change of each kind of port arc from the committed views of
# release 1.0 to those of 1.1, for the integration notes.

.PHONY: views-diff-1.1
views-diff-1.1:
	python3 scripts/diff_views.py --before views --after views/eco1

# The views of 1.1 against sign-off's extraction, as make views-compare
# does for release 1.0, into build/views_compare_1.1.

.PHONY: views-compare-1.1
views-compare-1.1:
	$(MAKE) --no-print-directory views-compare VIEWS_COMPARE=build/views_compare_1.1 \
	  COMPARE_RESULTS=$(E1_ECO) COMPARE_VARIANT=eco1_eco COMPARE_VIEW_FILES="$(VIEW_FILES_ECO1)" \
	  SIGNOFF_RUN=$(SIGNOFF_ECO1)
