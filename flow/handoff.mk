HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_COPIES := $(addprefix $(HANDOFF)/$(DESIGN).,odb def gds v spef) $(HANDOFF)/rule_report.txt
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_LISTS := $(HANDOFF)/spare_cells.csv $(HANDOFF)/revision_ties.csv
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF)/$(DESIGN).lef $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_LISTS)
HANDOFF_SCRIPT := python3 scripts/handoff_manifest.py
HANDOFF_SET := --modes $(HANDOFF_MODES) --corners $(VIEW_CORNERS)
HANDOFF_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
HANDOFF_CHECK_INPUTS := --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --cell-lef $(HANDOFF_CELL_LEFS) \
  --interface doc/interface.rst --floorplan flow/settings/floorplan.tcl --package rtl/penticton_pkg.sv

.PHONY: handoff handoff-selftest
handoff: $(HANDOFF)/manifest.rst

# One layout session with a log of its own: $(1) is the script, $(2) the log and $(3) settings.
define handoff_session
	mkdir -p $(BUILD)/logs
	BUILD_DIR=$(BUILD) THREADS=$(THREADS) $(3) \
	$(LAYOUT_TOOL) -exit $(1) > $(BUILD)/logs/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/logs/$(2).log; exit 1; }
endef

define handoff_copy
	@mkdir -p $(@D)
	cp $< $@
endef

# COPIES
# The finish writes the parasitics with the DEF.
$(FINAL_DIR)/$(DESIGN).spef: $(FINAL_DEF) ;

# check-rules writes the rule report by hand, outside the build.
$(FINAL_DIR)/rule_report.txt: $(FINAL_DEF)
	@echo "$@ is missing or older than $<: run make check-rules first"; exit 1

$(HANDOFF)/$(DESIGN).odb: $(FINISHED)
	$(handoff_copy)

$(addprefix $(HANDOFF)/$(DESIGN).,def gds v spef): $(HANDOFF)/%: $(FINAL_DIR)/%
	$(handoff_copy)

$(HANDOFF)/rule_report.txt: $(FINAL_DIR)/rule_report.txt
	$(handoff_copy)

# VIEWS
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF)/$(DESIGN).odb $(COMMON) flow/handoff.tcl
	$(call handoff_session,flow/handoff.tcl,handoff_abstract)

$(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF)/$(DESIGN).odb $(HANDOFF)/$(DESIGN).spef $(CONSTRAINTS) $(COMMON) \
  flow/settings/cts.tcl flow/handoff_sdc.tcl
	$(call handoff_session,flow/handoff_sdc.tcl,handoff_sdc_$*,VIEW_MODE=$*)

# Each mode and corner has a session of its own, so that no other corner's delays leak into it.
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN).odb $(HANDOFF)/$(DESIGN).spef $(CONSTRAINTS) $(COMMON) \
  flow/handoff_view.tcl
	$(call handoff_session,flow/handoff_view.tcl,handoff_view_$*,\
	  VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)))

# LISTS
# The spare cells and the revision tie pairs as the hand-off DEF and netlist hold them. The lists
# are written even with a bad tie pair, which the check then fails on.
$(HANDOFF_LISTS) &: $(HANDOFF)/$(DESIGN).def $(HANDOFF)/$(DESIGN).v scripts/handoff_manifest.py
	$(HANDOFF_SCRIPT) lists $(HANDOFF) --cell-lef $(HANDOFF_CELL_LEFS)

# CHECK AND MANIFEST
$(HANDOFF)/view_check.txt: $(HANDOFF_VIEWS) scripts/handoff_manifest.py doc/interface.rst flow/settings/floorplan.tcl \
  rtl/penticton_pkg.sv
	@mkdir -p $(BUILD)/logs
	$(HANDOFF_SCRIPT) check $(HANDOFF) $(HANDOFF_SET) $(HANDOFF_CHECK_INPUTS) --report $(BUILD)/logs/handoff_check.txt \
	  > $(BUILD)/logs/handoff_check.log 2>&1 || { cat $(BUILD)/logs/handoff_check.log; exit 1; }
	cp $(BUILD)/logs/handoff_check.txt $@

$(HANDOFF)/manifest.rst: $(HANDOFF)/view_check.txt
	$(HANDOFF_SCRIPT) manifest $(HANDOFF) $(HANDOFF_SET) --build $(BUILD) --database $(FINISHED) --output $@

# Bad copies of the views, each of which must fail its own check and no other, then bad copies of
# the DEF, netlist and lists for the spare and revision items. About seven minutes.
handoff-selftest: $(HANDOFF)/view_check.txt
	$(HANDOFF_SCRIPT) selftest $(HANDOFF) $(HANDOFF_SET) $(HANDOFF_CHECK_INPUTS) --work $(BUILD)/checks/handoff_selftest
	HANDOFF_DIR=$(HANDOFF) LISTS_WORK=$(BUILD)/checks/handoff_lists \
	  CHECK_OPTIONS="$(HANDOFF_SET) $(HANDOFF_CHECK_INPUTS)" bash tests/checks/handoff_lists.sh
