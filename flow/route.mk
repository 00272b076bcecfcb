CLOCKED := $(BUILD)/7_cts.odb
GROUTED := $(BUILD)/8_groute.odb
ROUTED := $(BUILD)/9_route.odb
FINISHED := $(BUILD)/10_final.odb
FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
VIEW_CORNERS := slow typical fast
VIEWS := $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(DESIGN)_$(corner).lib)

ROUTE_SETTINGS := $(COMMON) flow/settings/cts.tcl flow/settings/route.tcl flow/settings/spares.tcl
INPUTS_cts := $(SWAPPED) $(CONSTRAINTS) $(COMMON) flow/settings/cts.tcl flow/settings/scan.tcl flow/settings/spares.tcl \
  flow/cts.tcl
INPUTS_groute := $(CLOCKED) $(CONSTRAINTS) $(ROUTE_SETTINGS) flow/settings/floorplan.tcl flow/global_route.tcl
INPUTS_droute := $(GROUTED) $(CONSTRAINTS) $(ROUTE_SETTINGS) flow/detail_route.tcl
INPUTS_finish := $(ROUTED) $(CONSTRAINTS) $(ROUTE_SETTINGS) flow/finish.tcl

$(BUILD)/stamps/cts.sum: $(SWAPPED)
$(BUILD)/stamps/groute.sum: $(CLOCKED)
$(BUILD)/stamps/droute.sum: $(GROUTED)
$(BUILD)/stamps/finish.sum: $(ROUTED)

.PHONY: cts groute route finish gds views
cts: $(CLOCKED)
groute: $(GROUTED)
route: $(ROUTED)
finish: $(FINAL_DEF)
gds: $(FINAL_GDS)
views: $(VIEWS)

$(CLOCKED): $(BUILD)/stamps/cts.sum
	$(call layout_stage,flow/cts.tcl)

$(GROUTED): $(BUILD)/stamps/groute.sum
	$(call layout_stage,flow/global_route.tcl)

$(ROUTED): $(BUILD)/stamps/droute.sum
	$(call layout_stage,flow/detail_route.tcl)

$(FINISHED) $(FINAL_DEF) &: $(BUILD)/stamps/finish.sum
	$(call layout_stage,flow/finish.tcl)

# Each corner's timing view comes from a session of its own on the finished database.
$(FINAL_DIR)/$(DESIGN)_%.lib: export VIEW_CORNER = $*
$(FINAL_DIR)/$(DESIGN)_%.lib: $(FINISHED)
	$(call layout_stage,flow/finish.tcl)

# GDS
# The platform's technology file gives the layer map; the cells' layouts are merged in, and
# the SRAMs, which have none, stay black boxes.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
STREAM_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
PYTHON_EXE ?= python3

$(FINAL_GDS): $(FINAL_DEF) scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $< $(PLATFORM_DIR)/KLayout/asap7.lyt $@ \
	  --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --empty 'fakeram7_*' > $(BUILD)/logs/stream_gds.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/stream_gds.log; exit 1; }

# PICTURE
.PHONY: routed-picture
routed-picture: $(FINAL_DIR)/routed.png
$(FINAL_DIR)/routed.png: $(FINAL_DEF) flow/picture.tcl $(COMMON)
	$(call picture,$<,$@)

# The README's picture: the full-size one cut to 600 pixels and 64 colours. Made by hand and
# committed, with ImageMagick's convert.
.PHONY: readme-picture
readme-picture: $(FINAL_DIR)/routed.png
	convert $< -resize 600x -colors 64 PNG8:doc/images/routed.png
