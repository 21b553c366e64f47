# ECO 1: STATUS FLAGS CLEARED BY A WRITE
# Release 1.0's RTL and bench stay in rtl/ and tb/. Their copies under
# build/eco1/src take the patches of eco/eco1, and eco/eco1/design.json
# names the copies. An empty patch is skipped.

ECO1 = build/eco1
ECO1_SRC = $(ECO1)/src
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
