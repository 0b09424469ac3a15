# AREA BY UNIT
# Sums the cell area of a DEF by unit, and gives how much of each unit lies in the band under the macro columns.
# It reads the same cell abstracts as the placement pictures.
UNIT_AREA_DEF ?= $(LAYOUT)/place/placed.def

.PHONY: unit-area
unit-area: $(UNIT_AREA_DEF)
	$(PYTHON_EXE) scripts/unit_area.py --def $(UNIT_AREA_DEF) $(addprefix --lef ,$(PICTURE_LEF)) --below-macros
