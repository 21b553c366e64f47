# RELEASE 2.4: SYNTHESIS
# The patched RTL by the release's script against the grade's constraints.

ECO2_SYNTH_DIR := build/eco2/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/dms.v

$(ECO2_SYNTH_NETLIST): $(ECO2_SRC)/applied $(call content,tools/synth.tcl $(ECO2_SDC)) $(PLATFORM_M7)/derived.txt
	rm -f $@
	mkdir -p $(ECO2_SYNTH_DIR)
	gatesyn tools/synth.tcl $(ECO2_SYNTH_DIR) $(PLATFORM_M7) dms $(ECO2_SDC) $(ECO2_RTL_FILES) \
	    > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO2_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	cat $(ECO2_SYNTH_DIR)/summary.txt
	awk -v limit=$(SLVT_LIMIT_PCT) '/^SLVT share of cells/ { found = 1; share = $$5 + 0 } \
	    END { if (!found || share > limit) { print "SLVT share of cells " share "%, limit " limit "%"; exit 1 } }' \
	    $(ECO2_SYNTH_DIR)/summary.txt || { rm -f $@; exit 1; }
