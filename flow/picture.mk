# PLACEMENT PICTURES
# Cells are coloured by unit, macros are outlined with their pin edge, and ports are marked by interface. The
# script needs only the DEF and the cell abstracts, so it runs with the Python that has KLayout's module.
PICTURE_LEF := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)

# $(call layout_picture,DEF,PNG,WIDTH,LOG) draws DEF into PNG, WIDTH pixels wide with the colour key below.
define layout_picture
	@mkdir -p $(LAYOUT)/logs $(dir $(2))
	@$(PYTHON_EXE) scripts/layout_picture.py --def $(1) $(addprefix --lef ,$(PICTURE_LEF)) --out $(2) \
	  --pixels $(3) --legend > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }
	@head -n 1 $(4)
endef

# An outline with spares is drawn after its spares stage, so that the islands show.
$(LAYOUT)/place/layout.png: $(call layout_stamp,$(LAYOUT)/$(PLACED_STAGE).def) \
    $(call layout_stamp,scripts/layout_picture.py)
	$(call layout_picture,$(LAYOUT)/$(PLACED_STAGE).def,$@,1920,$(LAYOUT)/logs/picture.log)

$(FINAL)/layout.png: $(call layout_stamp,$(FINAL)/corinna_zc.def) \
    $(call layout_stamp,scripts/layout_picture.py)
	$(call layout_picture,$(FINAL)/corinna_zc.def,$@,1920,$(LAYOUT)/logs/final_picture.log)

# The final layout at 960 pixels, committed as doc/layout.png for the 1.0 outline and as doc/layout_compact.png,
# doc/layout_fast.png and doc/layout_lp.png for the other configurations.
doc/layout$(SUFFIX).png: $(FINAL)/corinna_zc.def scripts/layout_picture.py
	$(call layout_picture,$(FINAL)/corinna_zc.def,$@,960,$(LAYOUT)/logs/doc_picture.log)

.PHONY: layout-picture final-picture doc-picture
layout-picture: $(LAYOUT)/place/layout.png
final-picture: $(FINAL)/layout.png
doc-picture: doc/layout$(SUFFIX).png
