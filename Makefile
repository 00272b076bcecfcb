DESIGN := penticton
BUILD ?= build/$(DESIGN)
THREADS ?= 8

SYNTH_VT ?= L
SYNTH_EFFORT ?= medium
SYNTH_SDC := constraints/penticton_func.sdc

RTL_FILES := rtl/penticton_pkg.sv $(filter-out rtl/penticton_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(BUILD)/1_floorplan.odb
GRID := $(BUILD)/2_pdn.odb
SCAN := $(BUILD)/3_scan.odb
GLOBAL := $(BUILD)/4_global.odb
STITCH := $(BUILD)/5_stitch.odb
PLACED := $(BUILD)/6_place.odb

include tools/tools.mk

.PHONY: all synth floorplan pdn scan place picture clean FORCE
all: place

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
pdn: $(GRID)
scan: $(SCAN)
place: $(PLACED) $(BUILD)/placed.def

# STAMPS
# A stage runs again only when the content of its inputs changes, not their dates: its
# stamp holds their checksums and is rewritten only when these differ.
INPUTS_synth := $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk
SETTINGS_synth := $(SYNTH_VT) $(SYNTH_EFFORT)
COMMON := flow/settings/common.tcl
INPUTS_floorplan := $(NETLIST) $(CONSTRAINTS) $(COMMON) flow/settings/floorplan.tcl flow/floorplan.tcl
INPUTS_pdn := $(FLOORPLAN) $(COMMON) flow/settings/floorplan.tcl flow/settings/pdn.tcl flow/pdn.tcl
INPUTS_scan := $(GRID) $(COMMON) flow/settings/scan.tcl flow/scan_insert.tcl
INPUTS_global := $(SCAN) $(CONSTRAINTS) $(COMMON) flow/settings/place.tcl flow/global_place.tcl
INPUTS_stitch := $(GLOBAL) $(COMMON) flow/settings/scan.tcl flow/scan_stitch.tcl
INPUTS_place := $(STITCH) $(CONSTRAINTS) $(COMMON) flow/settings/place.tcl flow/place.tcl

$(BUILD)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); echo "$(SETTINGS_$*)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/stamps/floorplan.sum: $(NETLIST)
$(BUILD)/stamps/pdn.sum: $(FLOORPLAN)
$(BUILD)/stamps/scan.sum: $(GRID)
$(BUILD)/stamps/global.sum: $(SCAN)
$(BUILD)/stamps/stitch.sum: $(GLOBAL)
$(BUILD)/stamps/place.sum: $(STITCH)

# SYNTHESIS
$(NETLIST): $(BUILD)/stamps/synth.sum
	$(synthesize)
	python3 scripts/cell_counts.py $@ > $(BUILD)/cells_by_unit.txt

# LAYOUT
$(FLOORPLAN): $(BUILD)/stamps/floorplan.sum
	$(call layout_stage,flow/floorplan.tcl)

$(GRID): $(BUILD)/stamps/pdn.sum
	$(call layout_stage,flow/pdn.tcl)

$(SCAN): $(BUILD)/stamps/scan.sum
	$(call layout_stage,flow/scan_insert.tcl)

$(GLOBAL): $(BUILD)/stamps/global.sum
	$(call layout_stage,flow/global_place.tcl)

$(STITCH): $(BUILD)/stamps/stitch.sum
	$(call layout_stage,flow/scan_stitch.tcl)

$(PLACED) $(BUILD)/placed.def &: $(BUILD)/stamps/place.sum
	$(call layout_stage,flow/place.tcl)

picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.def flow/picture.tcl $(COMMON)
	$(call picture,$<,$@)

clean:
	rm -rf $(BUILD)
