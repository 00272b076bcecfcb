# Proofs that survivors of the mutant draw cannot be seen at the block's outputs, and the runs that
# must fail, each a SymbiYosys job made from a template here.
# Standalone: make -f formal/formal.mk formal-survivors BUILD=build/NAME
BUILD ?= build/penticton
FORMAL_WORK ?= $(BUILD)/formal
FORMAL_CASES := tests/cases/mutants
FORMAL_JOBS ?= 3
SBY ?= sby

# COPIES
# Every module of a mutated copy of the RTL takes the suffix _mutant, so that the copy and the RTL
# can be read into one design. A broken copy keeps the names and stands in for the RTL.
FORMAL_MODULES := $(filter-out penticton_pkg,$(basename $(notdir $(wildcard rtl/*.sv))))
FORMAL_RENAME := $(foreach module,$(FORMAL_MODULES),-e 's/^(module |[[:space:]]+)$(module)\b/\1$(module)_mutant/')

define formal_copy
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -R rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $<
endef

$(FORMAL_WORK)/survivors/%/copied: $(FORMAL_CASES)/%.patch $(wildcard rtl/*.sv)
	$(formal_copy)
	sed -E -i $(FORMAL_RENAME) $(@D)/rtl/*.sv
	touch $@

$(FORMAL_WORK)/observable/%/copied: $(FORMAL_CASES)/observable/%.patch $(wildcard rtl/*.sv)
	$(formal_copy)
	sed -E -i $(FORMAL_RENAME) $(@D)/rtl/*.sv
	touch $@

$(FORMAL_WORK)/broken/%/copied: $(FORMAL_CASES)/observable/%.patch $(wildcard rtl/*.sv)
	$(formal_copy)
	touch $@

# JOBS
# $(1) template, $(2) task, $(3) job name, $(4) folder of the mutated copy, $(5) folder of the RTL.
# The log is $(FORMAL_WORK)/$(3).log, the exit code of the run $(FORMAL_WORK)/$(3).status.
define formal_run
	@mkdir -p $(FORMAL_WORK)
	@sed -e 's|@RTL@|$(abspath $(or $(5),rtl))|g' -e 's|@MODELS@|$(abspath tb/models)|g' \
	  -e 's|@FORMAL@|$(abspath formal)|g' -e 's|@MUTANT@|$(abspath $(or $(4),rtl))/rtl|g' \
	  formal/$(1).sby > $(FORMAL_WORK)/$(3).sby
	@cd $(FORMAL_WORK) && { /usr/bin/time -f 'wall %e s' $(SBY) -f -j $(FORMAL_JOBS) $(3).sby $(2) > $(3).log 2>&1; \
	  echo $$? > $(3).status; } 2>> $(3).log
	@grep -E 'summary: (engine|successful|  failed)|DONE|^wall' $(FORMAL_WORK)/$(3).log | sed 's/^SBY *[0-9:]* //'
endef

# A proof passes only with exit 0 and a whole proof. A bounded run, a time-out or an unknown fails.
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

# Without the lemmas, or on a broken design, the induction must fail on assertion $(2) while the
# run from reset holds.
define formal_expect_induction_failure
	@grep -q 'returned pass for basecase' $(FORMAL_WORK)/$(1).log \
	  && grep -q 'returned FAIL for induction' $(FORMAL_WORK)/$(1).log \
	  && grep -Eq 'summary: +failed assertion [^ ]*$(2) ' $(FORMAL_WORK)/$(1).log \
	  || { echo "$(1): induction did not fail on $(2), see $(FORMAL_WORK)/$(1).log"; exit 1; }
endef

# LEMMAS OF THE ORIGINAL
INVARIANT_SOURCES := formal/invariants.sby formal/invariants.sv formal/sequencer_lemmas.sv formal/gate_lemmas.sv \
  formal/lemma.svh formal/clock_source.v formal/clock_source_port.sv
KEY_AFTER_QUERY := $(FORMAL_WORK)/broken/sequencer_key_after_query

.PHONY: formal-invariants formal-invariants-broken
formal-invariants: $(INVARIANT_SOURCES)
	$(call formal_run,invariants,,invariants)
	$(call formal_expect_proof,invariants)

formal-invariants-broken: $(KEY_AFTER_QUERY)/copied $(INVARIANT_SOURCES)
	$(call formal_run,invariants,,invariants_broken,,$(KEY_AFTER_QUERY)/rtl)
	$(call formal_expect_induction_failure,invariants_broken,u_sequencer_lemmas\.[a-z_]+)

# KEY_WRITTEN RESET (DRAW 103)
KEY_WRITTEN := $(FORMAL_WORK)/survivors/sequencer_key_written_reset
CLEAR_PENDING := $(FORMAL_WORK)/observable/sequencer_clear_pending_reset
KEY_WRITTEN_SOURCES := formal/sequencer_key_written.sby formal/sequencer_miter.sv formal/sequencer_lemmas.sv \
  formal/sequencer_registers.svh formal/lemma.svh

.PHONY: formal-key-written formal-key-written-unassisted formal-key-written-observable
formal-key-written: formal-invariants $(KEY_WRITTEN)/copied $(KEY_WRITTEN_SOURCES)
	$(call formal_run,sequencer_key_written,proof,key_written,$(KEY_WRITTEN))
	$(call formal_expect_proof,key_written)

formal-key-written-unassisted: $(KEY_WRITTEN)/copied $(KEY_WRITTEN_SOURCES)
	$(call formal_run,sequencer_key_written,unassisted,key_written_unassisted,$(KEY_WRITTEN))
	$(call formal_expect_induction_failure,key_written_unassisted,same_outputs)

formal-key-written-observable: $(CLEAR_PENDING)/copied $(KEY_WRITTEN_SOURCES)
	$(call formal_run,sequencer_key_written,proof,key_written_observable,$(CLEAR_PENDING))
	$(call formal_expect_counterexample,key_written_observable,same_outputs)

# GATE_ACTIVE NEVER CLEARED (DRAW 105)
# Not proved: the induction of this miter had no answer within its time limit, so the target fails
# and stays out of formal-survivors.
GATE_ACTIVE := $(FORMAL_WORK)/survivors/sequencer_gate_active_clear
GATE_ACTIVE_SOURCES := formal/gate_active.sby formal/gate_miter.sv formal/sequencer_lemmas.sv formal/gate_lemmas.sv \
  formal/sequencer_registers.svh formal/lemma.svh

.PHONY: formal-gate-active
formal-gate-active: formal-invariants $(GATE_ACTIVE)/copied $(GATE_ACTIVE_SOURCES)
	$(call formal_run,gate_active,proof,gate_active,$(GATE_ACTIVE))
	$(call formal_expect_proof,gate_active)

# ROOT CLOCK GATE CONTROLLER
# The proof holds only with its lemmas, and every bad input gives a counterexample from reset on the
# assertion listed for it. The runs go side by side, FORMAL_JOBS at a time.
CLOCK_CONTROL_CASES := tests/cases/clock_control
CLOCK_CONTROL_SOURCES := formal/clock_control.sby formal/clock_control.sv formal/clock_control_core.sv \
  formal/clock_control_lemmas.sv formal/lemma.svh formal/clock_source.v formal/clock_source_port.sv \
  $(wildcard rtl/*.sv) $(wildcard tb/models/*.sv)
CLOCK_CONTROL_BAD := control_wake_dropped idle_nine_cycles feature_wake_unqualified write_first_beat \
  clear_single_cycle release_without_edge mutant_idle_count_restart
CLOCK_CONTROL_EXPECT_control_wake_dropped := wake_opens
CLOCK_CONTROL_EXPECT_idle_nine_cycles := idle_closes
CLOCK_CONTROL_EXPECT_feature_wake_unqualified := idle_closes
CLOCK_CONTROL_EXPECT_write_first_beat := write_with_clock
CLOCK_CONTROL_EXPECT_clear_single_cycle := clear_once
CLOCK_CONTROL_EXPECT_release_without_edge := release_with_edge
# Survivor 94 of the sign-off's mutant draw: it changes only when the core clock stops, which no
# port shows, so the bench cannot see it and the proof must.
CLOCK_CONTROL_EXPECT_mutant_idle_count_restart := wake_opens
CLOCK_CONTROL_RUNS := formal-clock-control-proof formal-clock-control-unassisted formal-clock-control-listed \
  $(addprefix formal-clock-control-,$(CLOCK_CONTROL_BAD))

$(FORMAL_WORK)/clock_control/%/copied: $(CLOCK_CONTROL_CASES)/%.patch $(wildcard rtl/*.sv)
	$(formal_copy)
	touch $@

.PHONY: formal-clock-control formal-clock-control-reach $(CLOCK_CONTROL_RUNS)
formal-clock-control:
	@$(MAKE) --no-print-directory -O -j $(FORMAL_JOBS) -f $(firstword $(MAKEFILE_LIST)) $(CLOCK_CONTROL_RUNS)

formal-clock-control-proof: $(CLOCK_CONTROL_SOURCES)
	$(call formal_run,clock_control,proof,clock_control)
	$(call formal_expect_proof,clock_control)

formal-clock-control-unassisted: $(CLOCK_CONTROL_SOURCES)
	$(call formal_run,clock_control,unassisted,clock_control_unassisted)
	$(call formal_expect_induction_failure,clock_control_unassisted,clock_control\.[a-z_]+)

# A patch left out of CLOCK_CONTROL_BAD would never run.
formal-clock-control-listed:
	@test "$(sort $(basename $(notdir $(wildcard $(CLOCK_CONTROL_CASES)/*.patch))))" \
	  = "$(sort $(CLOCK_CONTROL_BAD))" || { echo "$(CLOCK_CONTROL_CASES): patches and CLOCK_CONTROL_BAD differ"; exit 1; }

$(addprefix formal-clock-control-,$(CLOCK_CONTROL_BAD)): formal-clock-control-%: \
  $(FORMAL_WORK)/clock_control/%/copied $(CLOCK_CONTROL_SOURCES)
	$(call formal_run,clock_control,case,clock_control_$*,,$(FORMAL_WORK)/clock_control/$*/rtl)
	$(call formal_expect_counterexample,clock_control_$*,$(CLOCK_CONTROL_EXPECT_$*))

# Every cover must be reached from reset. Too slow for CI.
formal-clock-control-reach: $(CLOCK_CONTROL_SOURCES)
	$(call formal_run,clock_control,reach,clock_control_reach)
	@test "$$(cat $(FORMAL_WORK)/clock_control_reach.status)" = 0 \
	  && grep -q 'DONE (PASS, rc=0)' $(FORMAL_WORK)/clock_control_reach.log \
	  || { echo "clock_control_reach: a cover was not reached, see $(FORMAL_WORK)/clock_control_reach.log"; exit 1; }

# ALL
.PHONY: formal-survivors formal-selftest
formal-survivors: formal-key-written formal-selftest

formal-selftest: formal-invariants-broken formal-key-written-unassisted formal-key-written-observable
