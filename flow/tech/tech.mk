# SEVEN-LAYER PLATFORM

PLATFORM_KIT ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_M7 := $(CURDIR)/build/platform/asap7_m7
TECH_CHECK_DIR ?= $(PLATFORM_M7)

.PHONY: tech tech-check

tech: $(PLATFORM_M7)/derived.txt

$(PLATFORM_M7)/derived.txt: $(call content,flow/tech/asap7_m7.tcl)
	tclsh flow/tech/asap7_m7.tcl $(PLATFORM_KIT) $(PLATFORM_M7)

# Passes only where grep finds nothing (status 1); a missing file gives 2.
# The DRC deck and the GDS stay as the kit ships them and are not searched.
tech-check:
	grep -n -E '\b(M8|M9|V7|V8|V9|Pad)\b|^Metal (8|9|10) ' \
	    $(TECH_CHECK_DIR)/lef/asap7_tech_1x_201209.lef $(TECH_CHECK_DIR)/setRC.tcl \
	    $(TECH_CHECK_DIR)/rcx_patterns.rules $(TECH_CHECK_DIR)/config.mk \
	    $(TECH_CHECK_DIR)/openRoad/make_tracks.tcl $(TECH_CHECK_DIR)/openRoad/pdn/*.tcl \
	    $(TECH_CHECK_DIR)/KLayout/asap7.lyt $(TECH_CHECK_DIR)/KLayout/asap7.lyp \
	    $(TECH_CHECK_DIR)/openlane/config.tcl; \
	test $$? -eq 1
