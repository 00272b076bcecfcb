# Proofs that the survivors of the mutant draw cannot be seen at the block's outputs, and the runs
# that must fail, each a SymbiYosys job made from a template here.
# Standalone: make -f formal/formal.mk formal-survivors BUILD=build/NAME
BUILD ?= build/penticton
FORMAL_WORK ?= $(BUILD)/formal
FORMAL_CASES := tests/cases/mutants
FORMAL_JOBS ?= 3
SBY ?= sby

# COPIES
# Every module of a patched copy of the RTL takes the suffix _mutant, so that the copy and the RTL
# can be read into one design.
FORMAL_MODULES := $(filter-out penticton_pkg,$(basename $(notdir $(wildcard rtl/*.sv))))
FORMAL_RENAME := $(foreach module,$(FORMAL_MODULES),-e 's/^(module |[[:space:]]+)$(module)\b/\1$(module)_mutant/')

define formal_copy
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -R rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $<
	sed -E -i $(FORMAL_RENAME) $(@D)/rtl/*.sv
	touch $@
endef

$(FORMAL_WORK)/survivors/%/copied: $(FORMAL_CASES)/%.patch $(wildcard rtl/*.sv)
	$(formal_copy)

$(FORMAL_WORK)/observable/%/copied: $(FORMAL_CASES)/observable/%.patch $(wildcard rtl/*.sv)
	$(formal_copy)

# JOBS
# $(1) template, $(2) folder of the mutated copy, $(3) task, $(4) job name. The job's log is
# $(FORMAL_WORK)/$(4).log and its exit code the last line of $(FORMAL_WORK)/$(4).status.
define formal_run
	@mkdir -p $(FORMAL_WORK)
	@sed -e 's|@RTL@|$(abspath rtl)|g' -e 's|@MODELS@|$(abspath tb/models)|g' -e 's|@FORMAL@|$(abspath formal)|g' \
	  -e 's|@MUTANT@|$(abspath $(2))/rtl|g' formal/$(1).sby > $(FORMAL_WORK)/$(4).sby
	@cd $(FORMAL_WORK) && { /usr/bin/time -f 'wall %e s' $(SBY) -f -j $(FORMAL_JOBS) $(4).sby $(3) > $(4).log 2>&1; \
	  echo $$? > $(4).status; } 2>> $(4).log
	@grep -E 'summary: (engine|successful|  failed)|DONE|^wall' $(FORMAL_WORK)/$(4).log | sed 's/^SBY *[0-9:]* //'
endef

# A proof passes only with exit 0 and a whole proof: a bounded run, a time-out or an unknown fails it.
define formal_expect_proof
	@test "$$(cat $(FORMAL_WORK)/$(1).status)" = 0 \
	  && grep -q 'summary: successful proof by k-induction' $(FORMAL_WORK)/$(1).log \
	  && grep -q 'DONE (PASS, rc=0)' $(FORMAL_WORK)/$(1).log \
	  || { echo "$(1): not proved, see $(FORMAL_WORK)/$(1).log"; exit 1; }
endef

# An observable mutant must give a counterexample from reset on assertion $(2).
define formal_expect_counterexample
	@grep -q 'returned FAIL for basecase' $(FORMAL_WORK)/$(1).log \
	  && grep -Eq 'summary: +failed assertion [^ ]*\.$(2) ' $(FORMAL_WORK)/$(1).log \
	  || { echo "$(1): no counterexample on $(2), see $(FORMAL_WORK)/$(1).log"; exit 1; }
endef

# Without its lemmas the relation must not be inductive, while the run from reset still holds.
define formal_expect_induction_failure
	@grep -q 'returned pass for basecase' $(FORMAL_WORK)/$(1).log \
	  && grep -q 'returned FAIL for induction' $(FORMAL_WORK)/$(1).log \
	  || { echo "$(1): induction did not fail, see $(FORMAL_WORK)/$(1).log"; exit 1; }
endef

# INVARIANTS
# The lemmas that the miters take as given, proved on the original sequencer and gate unit from reset
# with every input of the two units free.
INVARIANT_SOURCES := formal/invariants.sby formal/invariants.sv formal/sequencer_lemmas.sv formal/gate_lemmas.sv \
  formal/lemma.svh formal/clock_source.v formal/clock_source_port.sv

.PHONY: formal-invariants
formal-invariants: $(INVARIANT_SOURCES)
	$(call formal_run,invariants,rtl,,invariants)
	$(call formal_expect_proof,invariants)

# KEY_WRITTEN RESET (draw 103)
KEY_WRITTEN := $(FORMAL_WORK)/survivors/sequencer_key_written_reset
KEY_WRITTEN_BAD := $(FORMAL_WORK)/observable/sequencer_clear_pending_reset
KEY_WRITTEN_SOURCES := formal/sequencer_key_written.sby formal/sequencer_miter.sv formal/sequencer_lemmas.sv \
  formal/sequencer_registers.svh

.PHONY: formal-key-written formal-key-written-unassisted formal-key-written-observable
formal-key-written: $(KEY_WRITTEN)/copied $(KEY_WRITTEN_SOURCES)
	$(call formal_run,sequencer_key_written,$(KEY_WRITTEN),proof,key_written)
	$(call formal_expect_proof,key_written)

formal-key-written-unassisted: $(KEY_WRITTEN)/copied $(KEY_WRITTEN_SOURCES)
	$(call formal_run,sequencer_key_written,$(KEY_WRITTEN),unassisted,key_written_unassisted)
	$(call formal_expect_induction_failure,key_written_unassisted)

formal-key-written-observable: $(KEY_WRITTEN_BAD)/copied $(KEY_WRITTEN_SOURCES)
	$(call formal_run,sequencer_key_written,$(KEY_WRITTEN_BAD),proof,key_written_observable)
	$(call formal_expect_counterexample,key_written_observable,same_outputs)

# ALL
FORMAL_SURVIVORS := formal-invariants formal-key-written
FORMAL_SELFTESTS := formal-key-written-unassisted formal-key-written-observable

.PHONY: formal-survivors formal-selftest
formal-survivors: $(FORMAL_SURVIVORS) formal-selftest

formal-selftest: $(FORMAL_SELFTESTS)
