# PATCHED SOURCES
# An ECO keeps the frozen RTL and the locked bench as they are. make copies them, applies the ECO's patches to the
# copies, and rewrites a copy only when its content changes, so that synthesis and the bench rerun only then.
# Each call patches in a folder of its own and replaces a copy by renaming, so that two calls at once can't
# meet halfway.
# An ECO carries the changes of the ECOs before it, so ECO_PARTS_name lists every change that it applies, oldest
# first, each with its RTL patch and its bench patch where one exists.
# A derivative built on an ECO's RTL names that ECO in SOURCE_ECO, its own folder in SOURCE_DIR, and the patches
# that go on after the ECO's in SOURCE_PATCHES (lp/lp.mk).
ECO_PARTS_flush_order := flush_order
ECO_PARTS_slot_writeback := flush_order slot_writeback
SOURCE_ECO ?= $(ECO)
ECO_PARTS := $(ECO_PARTS_$(SOURCE_ECO))
ECO_SOURCES := $(or $(SOURCE_DIR),$(BUILD)/eco/$(SOURCE_ECO))
ECO_RTL_PATCH := $(foreach part,$(ECO_PARTS),eco/$(part)/rtl.patch)
ECO_BENCH_PATCH := $(wildcard $(foreach part,$(ECO_PARTS),eco/$(part)/bench.patch))
ECO_PATCHES := $(foreach part,$(ECO_PARTS),eco/$(part)/rtl.patch $(wildcard eco/$(part)/bench.patch))

.PHONY: eco-sources
eco-sources:
	@test -n "$(ECO_PARTS)" || { echo "eco-sources: no ECO named $(SOURCE_ECO)"; exit 1; }
	@mkdir -p $(ECO_SOURCES) && new=$$(mktemp -d $(abspath $(ECO_SOURCES))/new.XXXXXX) && \
	  cp -r rtl tb $$new/ && \
	  for file in $(ECO_PATCHES) $(SOURCE_PATCHES); do patch -s -d $$new -p1 --no-backup-if-mismatch < $$file || exit 1; done && \
	  ( cd $$new && find rtl tb -type f | while read -r file; do mkdir -p ../$$(dirname $$file); \
	    cmp -s $$file ../$$file || { cp $$file ../$$file.$$$$ && mv ../$$file.$$$$ ../$$file; } || exit 1; done ) && \
	  rm -rf $$new
	@echo "eco-sources: $(strip $(ECO_PATCHES))$(if $(SOURCE_PATCHES), and $(SOURCE_PATCHES)) patched into $(ECO_SOURCES)"

# The synthesis of the patched RTL reads the copies, which eco-sources rewrites only where they change.
ECO_RTL_FILES := $(filter $(ECO_SOURCES)/%,$(SYNTH_RTL))
ifneq ($(ECO_RTL_FILES),)
$(ECO_RTL_FILES) &: $(ECO_RTL_PATCH) $(wildcard $(ECO_BENCH_PATCH)) $(SOURCE_PATCHES) $(wildcard rtl/*.sv rtl/sim/*.sv tb/*.sv)
	$(MAKE) eco-sources
endif

ifneq ($(ECO),none)
# RELEASED DATABASE
# The ECO starts from the released layout, which is built from the released synthesis as before.
$(LAYOUT_NETLIST): FORCE
	$(MAKE) ECO=none $@

# ECO STAGES
# edit connects the ECO's cells on a copy of the released database, route draws the nets whose pins changed
# while every other wire is held, and finish writes the views from the released DEF with those nets spliced in.
# The stage scripts are those of the first ECO, and each change of the ECO adds the edits of its settings file.
ECO_STAGE_DIR := eco/flush_order
ECO_SETTINGS := $(foreach part,$(ECO_PARTS),eco/$(part)/$(VARIANT).tcl)
ECO_STAMPS := $(foreach file,flow/setup.tcl flow/libraries.tcl $(LAYOUT_SETTINGS) $(ECO_SETTINGS) $(LAYOUT_SDC) \
  $(LAYOUT_DONT_USE) $(LAYOUT)/final/corinna_zc.gds,$(call layout_stamp,$(file)))

define eco_stage
	@mkdir -p $(FINAL)/logs
	@echo "eco: $(1)"
	@FLOW_DIR=$(abspath flow) ECO_DIR=$(abspath $(FINAL)) ECO_SETTINGS="$(abspath $(ECO_SETTINGS))" \
	  LAYOUT_DIR=$(abspath $(LAYOUT)) LAYOUT_OUTLINE=$(VARIANT) LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) \
	  LAYOUT_DONT_USE=$(abspath $(LAYOUT_DONT_USE)) LAYOUT_INPUT_DB=$(abspath $(LAYOUT)/final/corinna_zc.odb) \
	  PYTHON_EXE=$(PYTHON_EXE) $(PNR) $(ECO_STAGE_DIR)/$(1).tcl > $(FINAL)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(FINAL)/logs/$(1).log; rm -f $(2); exit 1; }
endef

$(FINAL)/edited.def $(FINAL)/changed_nets.txt $(FINAL)/slack_estimate.txt $(FINAL)/scan_chains.txt &: $(ECO_STAMPS) \
    $(call layout_stamp,$(ECO_STAGE_DIR)/edit.tcl) $(call layout_stamp,$(LAYOUT)/scan/scan_chains.txt)
	$(call eco_stage,edit,$(FINAL)/edited.def)

$(FINAL)/routed.def: $(ECO_STAMPS) $(call layout_stamp,$(ECO_STAGE_DIR)/route.tcl) $(call layout_stamp,$(FINAL)/edited.def)
	$(call eco_stage,route,$@)

$(FINAL)/spliced.def: $(call layout_stamp,$(FINAL)/routed.def) $(call layout_stamp,scripts/def_splice.py)
	$(PYTHON) scripts/def_splice.py --into $(FINAL)/edited.def --from $(FINAL)/routed.def \
	  --nets $(FINAL)/changed_nets.txt --out $@

$(FINAL)/corinna_zc.def $(FINAL)/corinna_zc.v $(FINAL)/corinna_zc.gds &: $(call layout_stamp,$(FINAL)/spliced.def) \
    $(call layout_stamp,$(ECO_STAGE_DIR)/finish.tcl) $(call layout_stamp,scripts/gds_merge.py)
	$(call eco_stage,finish,$(FINAL)/corinna_zc.gds)

.PHONY: layout
layout: $(FINAL)/corinna_zc.gds

# EQUIVALENCE
# The flop that holds the marker wait bit takes its RTL name in the final netlist's copy, to guide the proof.
ECO_REGISTER_base := flush_order_wait_reg
ECO_REGISTER_compact := spare_x6y2_flop_0
ECO_REGISTER_fast := spare_x6y2_flop_0
EQUIV_RENAME := '$(ECO_REGISTER_$(VARIANT))=u_tag.marker_wait$$_DFF_P_'

# PICTURE
# The wires that the ECO added, over the cells around them, with the ECO's cells in red.
ECO_CELLS_flush_order_base := ^flush_order_
ECO_CELLS_flush_order_compact := ^spare_x6y2_(flop_0|nor2|aoi22|nand2|inv)
ECO_CELLS_flush_order_fast := $(ECO_CELLS_flush_order_compact)
ECO_CELLS_slot_writeback_base := ^(flush_order|slot_writeback)_
ECO_CELLS_slot_writeback_compact := $(ECO_CELLS_flush_order_compact)|^spare_x6y2_oai22_0|^spare_x6y3_(aoi22|nor2|nand2|inv_0|oai22)|^spare_x6y1_(nor2|inv_0|aoi22)|^spare_x5y3_nor2_0
ECO_CELLS_slot_writeback_fast := $(ECO_CELLS_flush_order_compact)|^slot_writeback_
ECO_PICTURE := doc/eco_$(ECO)$(SUFFIX_$(VARIANT)).png

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)
$(ECO_PICTURE): $(FINAL)/corinna_zc.def scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py --def $< --start $(LAYOUT)/final/corinna_zc.def \
	  $(addprefix --lef ,$(ECO_DRC_LEF)) --cells '$(ECO_CELLS_$(ECO)_$(VARIANT))' --out $@

# SIGN-OFF INPUTS
# The ECO's configuration reads the patched copies and their synthesis. The compact outline's is fed at the
# outline's worst bump phase, whose feed file the drop-phase search writes from the grid stage's DEF.
signoff: eco-sources $(SYNTH_DIR)/corinna_zc.v
ifeq ($(VARIANT),compact)
ECO_FEED_PHASE := 1.2,28.6
signoff: $(DROP_DIR)/phase_01.20_28.60.toml
$(DROP_DIR)/phase_01.20_28.60.toml: $(LAYOUT)/pdn/pdn.def scripts/feed_phases.py
	$(MAKE) drop-phases DROP_PHASE=$(ECO_FEED_PHASE)
endif
endif
