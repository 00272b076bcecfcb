# Survivors of the sign-off's mutant draw, each a patch in tests/cases/mutants. A killed one must
# fail its bench run on a patched copy of the RTL, and that run must pass on the RTL itself.
# Standalone: make -f tools/mutants.mk mutant-tests BUILD=build/NAME
BUILD ?= build/penticton
MUTANT_WORK ?= $(BUILD)/mutants
MUTANT_CASES := tests/cases/mutants

ifndef SIM_COMMAND
include tools/sim.mk
endif

# KILLS
# patch name and the plusargs of the bench run that kills it
MUTANT_KILLS := test_clock_mux_clock_stuck
plusargs_test_clock_mux_clock_stuck := +test=scan

BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# $(1) file list, $(2) plusargs
mutant_sim = $(subst {files},$(1),$(subst {top},$(BENCH_TOP),$(subst {plusargs},$(2),$(SIM_COMMAND))))

# COPIES
$(MUTANT_WORK)/rtl/%.f: $(MUTANT_CASES)/%.patch $(DESIGN_FILES) $(BENCH_FILES)
	rm -rf $(MUTANT_WORK)/rtl/$*
	mkdir -p $(MUTANT_WORK)/rtl/$*
	cp -R rtl $(MUTANT_WORK)/rtl/$*/rtl
	patch -s -p1 -d $(MUTANT_WORK)/rtl/$* < $<
	printf '%s\n' $(addprefix $(MUTANT_WORK)/rtl/$*/,$(DESIGN_FILES)) $(BENCH_FILES) > $@

$(MUTANT_WORK)/rtl/original.f: $(DESIGN_FILES) $(BENCH_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(DESIGN_FILES) $(BENCH_FILES) > $@

# RUNS
# The run must print BENCH PASS on the RTL. On the patched copy the simulator must exit non-zero
# or the bench must print BENCH FAIL.
.PHONY: mutant-tests
mutant-tests: $(addprefix mutant-test-,$(MUTANT_KILLS))

mutant-test-%: $(MUTANT_WORK)/rtl/%.f $(MUTANT_WORK)/rtl/original.f
	@mkdir -p $(MUTANT_WORK)/logs
	@$(call mutant_sim,$(MUTANT_WORK)/rtl/original.f,$(plusargs_$*)) > $(MUTANT_WORK)/logs/$*.original.log 2>&1; \
	  original=$$?; \
	  $(call mutant_sim,$(MUTANT_WORK)/rtl/$*.f,$(plusargs_$*)) > $(MUTANT_WORK)/logs/$*.mutant.log 2>&1; \
	  mutant=$$?; \
	  if [ $$original -ne 0 ] || ! grep -q '^BENCH PASS' $(MUTANT_WORK)/logs/$*.original.log; then \
	    echo "$*: $(plusargs_$*) does not pass on the RTL (exit $$original), see $(MUTANT_WORK)/logs/$*.original.log"; \
	    exit 1; \
	  elif [ $$mutant -eq 0 ] && ! grep -q '^BENCH FAIL' $(MUTANT_WORK)/logs/$*.mutant.log; then \
	    echo "$*: not killed by $(plusargs_$*), see $(MUTANT_WORK)/logs/$*.mutant.log"; \
	    exit 1; \
	  fi; \
	  echo "$*: killed by $(plusargs_$*) (exit $$mutant)"; \
	  grep -m3 '^BENCH FAIL' $(MUTANT_WORK)/logs/$*.mutant.log | cut -c1-200
