EQUIV_TOOL ?= eqcheck
EQUIV_NETLIST ?= $(BUILD)/final/$(DESIGN).v
EQUIV_WORK := $(BUILD)/equiv
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900
EQUIV_MEMORY_GB ?= 8

# The libraries of synthesis and the RVT ones that the threshold-voltage swap brings in, the
# macros last.
EQUIV_VT = $(SYNTH_VT) $(filter-out $(SYNTH_VT),R)
EQUIV_LIBERTY = $(foreach vt,$(EQUIV_VT),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    SEQ_$(vt)VT_SS_nldm_220123.lib INVBUF_$(vt)VT_SS_nldm_220122.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
    AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The routed netlist is written beside the DEF of the finishing stage.
$(BUILD)/final/$(DESIGN).v: $(BUILD)/final/$(DESIGN).def ;

# REFERENCE
# Under golden_x: free an unknown of the RTL cannot hide a difference. Any other kind of finding
# (z, undriven, latch, full_case and the like) changes what the proof means, so it stops the step.
$(EQUIV_WORK)/in/ref.v: $(RTL_FILES) tools/equiv.mk
	mkdir -p $(@D) $(BUILD)/logs
	$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $@ $(RTL_FILES) > $(BUILD)/logs/equiv_ref.log 2>&1 \
	  || { rm -f $@; tail -30 $(BUILD)/logs/equiv_ref.log; exit 1; }
	@grep -Ev '^(file|module|wire|memory|box|warning|x) ' $(@D)/ref.findings; status=$$?; \
	  if [ $$status -ne 1 ]; then rm -f $@; echo "$(@D)/ref.findings: findings not covered by tools/equiv.yaml"; exit 1; fi

# CANDIDATE
# The scan outputs are dropped from both sides, and scan_en is held low by the job.
$(EQUIV_WORK)/in/net.v: $(EQUIV_NETLIST) tools/equiv_netlist.py
	mkdir -p $(@D)
	python3 tools/equiv_netlist.py $< $@ --remove-output scan_out

# Stages of synthesis guide the search.
$(EQUIV_WORK)/in/stages/ladder.txt: $(NETLIST)
	rm -rf $(@D)
	mkdir -p $(dir $(@D))
	cp -R $(dir $(NETLIST))stages $(@D)

# JOB
# $(1) is the candidate, $(2) names the job, its report, log and trace.
define equiv_job
	realpath -e $(EQUIV_LIBERTY) > $(EQUIV_WORK)/$(2).liberty.txt
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@NETLIST@|$(1)|" -e "s|@NAME@|$(2)|g" \
	  -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(EQUIV_WORK)/$(2).liberty.txt | paste -sd, - | sed 's/,/, /g')|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" -e "s|@MEMORY_GB@|$(EQUIV_MEMORY_GB)|" \
	  tools/equiv.yaml > $(EQUIV_WORK)/$(2).yaml
endef

# The checker refuses a path through a symbolic link (build/ is one) and inputs beside its job,
# so it runs in the resolved work folder with every input in in/.
EQUIV_INPUTS := $(EQUIV_WORK)/in/ref.v $(EQUIV_WORK)/in/net.v $(EQUIV_WORK)/in/stages/ladder.txt tools/equiv.yaml

# CI builds the inputs once before it starts both jobs side by side, which would otherwise copy the
# stages into the same folder at once.
.PHONY: equiv equiv-selftest equiv-inputs
equiv-inputs: $(EQUIV_INPUTS)

equiv: $(EQUIV_INPUTS)
	$(call equiv_job,in/net.v,final)
	cd $$(realpath $(EQUIV_WORK)) && $(EQUIV_TOOL) --config final.yaml > final.out 2>&1; \
	  status=$$?; grep -E 'Verdict|diagnosis' final.out || tail -20 final.out; exit $$status

# One AND gate of the datapath turned into an OR must give a counterexample.
equiv-selftest: $(EQUIV_INPUTS)
	$(call equiv_job,in/and_or.v,and_or)
	EQUIV_TOOL=$(EQUIV_TOOL) bash tools/equiv_selftest.sh $$(realpath $(EQUIV_WORK))
