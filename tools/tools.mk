# Commands of synthesis, layout and pictures, one place for the whole flow.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTH_TOOL   ?= gatesyn
LAYOUT_TOOL  ?= laypnr
PICTURE_TOOL ?= openroad

# Synthesis reads its settings from the environment.
define synthesize
	mkdir -p $(dir $@) $(BUILD)/logs
	SYNTH_OUT=$(dir $@) SYNTH_VT="$(SYNTH_VT)" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_SDC=$(SYNTH_SDC) RTL_FILES="$(RTL_FILES)" \
	$(SYNTH_TOOL) --run-record $(BUILD)/logs/synth.run.json tools/synth.tcl > $(BUILD)/logs/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/synth.log; exit 1; }
endef

# One layout stage: the script reads the previous database and writes its own.
# $(1) is the stage script.
define layout_stage
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	BUILD_DIR=$(BUILD) THREADS=$(THREADS) NETLIST=$(NETLIST) \
	$(LAYOUT_TOOL) -exit $(1) > $(BUILD)/logs/$(notdir $(basename $(1))).log 2>&1 \
	  || { tail -30 $(BUILD)/logs/$(notdir $(basename $(1))).log; exit 1; }
endef

# A layout session on another build's folder: $(1) is the script, $(2) the folder, $(3) names
# the log and $(4) holds settings.
define layout_session
	mkdir -p $(2)/logs
	BUILD_DIR=$(2) THREADS=$(THREADS) $(4) \
	$(LAYOUT_TOOL) -exit $(1) > $(2)/logs/$(3).log 2>&1 \
	  || { tail -30 $(2)/logs/$(3).log; exit 1; }
endef

# A picture from a DEF, with no display.
define picture
	BUILD_DIR=$(BUILD) THREADS=$(THREADS) PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
	$(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/picture.log; exit 1; }
endef

# Equivalence of the last netlist with the RTL.
include tools/equiv.mk
