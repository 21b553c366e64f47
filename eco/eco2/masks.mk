# ECO 2: CHANGED MASKS
# Release 2.3's routed layout against the ECO's, layer by layer under the
# names of the kit's layer properties, and the library cells' placements,
# which a metal-only change keeps.

MASKS_BEFORE ?= $(CR_FINAL)/dms.gds
MASKS_AFTER ?= $(ECO2_FINAL)/dms.gds
MASKS_OUT ?= $(ECO2)/masks
MASKS_CASES = $(ECO2)/masks_selftest
compare_masks = $(PYTHON_EXE) scripts/compare_masks.py $(MASKS_BEFORE) $(1) $(KIT_LAYERS)
mask_case = if $(call compare_masks,$(MASKS_CASES)/$(1).gds) > $(MASKS_CASES)/$(1).txt 2>&1; then \
	  cat $(MASKS_CASES)/$(1).txt; echo "mask comparison passed $(1).gds"; exit 1; \
	fi; \
	[ "$$(grep -c '^FAIL' $(MASKS_CASES)/$(1).txt)" = 1 ] && grep -q '^FAIL $(2)' $(MASKS_CASES)/$(1).txt \
	  || { cat $(MASKS_CASES)/$(1).txt; echo "mask comparison failed $(1).gds on other items"; exit 1; }; \
	sed -n 's/^FAIL/  expected: FAIL/p' $(MASKS_CASES)/$(1).txt

.PHONY: masks-compare masks-compare-selftest

masks-compare:
	mkdir -p $(MASKS_OUT)
	status=0; $(call compare_masks,$(MASKS_AFTER)) > $(MASKS_OUT)/masks.txt 2>&1 || status=1; \
	cat $(MASKS_OUT)/masks.txt; exit $$status

# Altered copies of MASKS_BEFORE from eco/eco2/mask_cases.py, an empty
# file and a missing one must each fail on their own item alone, and an
# extra M3 box must leave M3 the only changed mask.

masks-compare-selftest:
	rm -rf $(MASKS_CASES)
	mkdir -p $(MASKS_CASES)
	$(PYTHON_EXE) eco/eco2/mask_cases.py $(MASKS_BEFORE) $(MASKS_CASES)
	: > $(MASKS_CASES)/empty.gds
	$(call mask_case,unnamed_layer,layer 999/0: a layer/datatype that .* does not name)
	tail -n 1 $(MASKS_CASES)/unnamed_layer.txt | grep -qx 'changed masks: 999/0' \
	  || { cat $(MASKS_CASES)/unnamed_layer.txt; echo "mask comparison did not list 999/0 alone"; exit 1; }
	$(call mask_case,renamed_top,top cell: .* dms_renamed in )
	$(call mask_case,moved_flop,placements: 1 of [0-9]* only before. 1 of [0-9]* only after)
	$(call mask_case,empty,gds: .*/empty.gds is empty)
	$(call mask_case,missing,gds: no GDS at .*/missing.gds)
	$(call compare_masks,$(MASKS_CASES)/m3_shape.gds) > $(MASKS_CASES)/m3_shape.txt 2>&1 \
	  || { cat $(MASKS_CASES)/m3_shape.txt; echo "mask comparison failed m3_shape.gds"; exit 1; }
	tail -n 1 $(MASKS_CASES)/m3_shape.txt | grep -qx 'changed masks: M3' \
	  || { cat $(MASKS_CASES)/m3_shape.txt; echo "mask comparison did not list M3 alone"; exit 1; }
	echo "mask comparison failed each bad case on its own item and listed M3 alone for m3_shape.gds"
