# PICTURE
# The whole die of the ECO with the spare cells the patch uses in red, the
# instances it reconnects in orange and the wiring of the nets it routes,
# added, removed and kept against release 2.3's DEF, with an inset of each
# island.

ECO2_PICTURE = build/pictures/eco2_cells.png

$(ECO2_PICTURE): $(ECO2_FINAL)/dms.gds $(CR_FINAL)/dms.gds $(call content,eco/eco2/picture.py eco/eco2/patch.txt)
	mkdir -p build/pictures
	$(PYTHON_EXE) eco/eco2/picture.py --def $(ECO2_FINAL)/dms.def --release-def $(CR_FINAL)/dms.def \
	  --patch eco/eco2/patch.txt --tech-lef $(PLATFORM_M7)/lef/asap7_tech_1x_201209.lef --lef $(PICTURE_LEFS) \
	  --out $@

.PHONY: eco2-picture
eco2-picture: $(ECO2_PICTURE)
