# SOURCES OF DMS-LITE
# Release 2.4's RTL and bench with the patches of deriv/lite on top, in
# copies under build/lite/src. The bench patch may not exist yet, and is
# applied only where it does.

LITE = build/lite
LITE_SRC = $(LITE)/src
LITE_PATCHES = $(ECO2_PATCHES) deriv/lite/rtl.patch $(wildcard deriv/lite/tb.patch)
LITE_RTL_FILES = $(addprefix $(LITE_SRC)/,$(RTL_FILES) rtl/dms_macro_clock_gate.sv)
LITE_TB_MODELS = tb/models/ICGx2_ASAP7_75t_L.sv grade/g12lp/models/ICGx4_ASAP7_75t_L.sv \
	deriv/lite/models/fakeram7_128x64.sv deriv/lite/models/fakeregfile_64x64.sv

.PHONY: lite-sources lite-lint

lite-sources: $(LITE_SRC)/applied

$(LITE_SRC)/applied: $(call content,$(LITE_PATCHES) $(RTL_FILES) $(TB_FILES))
	rm -rf $(LITE_SRC)
	mkdir -p $(LITE_SRC)
	cp -r rtl tb $(LITE_SRC)/
	for patch in $(LITE_PATCHES); do \
	  if [ -s $$patch ]; then patch -s -p1 --no-backup-if-mismatch -d $(LITE_SRC) < $$patch || exit 1; fi; \
	done
	touch $@

# LINT
# The simulator's lint of the patched RTL with the models of the cells and
# macros that it instantiates. SIM_LINT is the lint command, from
# tools/tools.mk. An error fails the target, and warnings are listed.

lite-lint: $(LITE_SRC)/applied
	$(if $(SIM_LINT),,$(error SIM_LINT, the simulator's lint command, is not defined (tools/tools.mk)))
	$(SIM_LINT) --top dms $(LITE_RTL_FILES) $(LITE_TB_MODELS) > $(LITE)/lint.log 2>&1 \
	  || { cat $(LITE)/lint.log; echo "lint of the dms-lite RTL failed ($(LITE)/lint.log)"; exit 1; }
	cat $(LITE)/lint.log
	echo "lint of the dms-lite RTL: no errors, $$(grep -c -i 'warning' $(LITE)/lint.log) warnings ($(LITE)/lint.log)"
