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
SWAPPED := $(BUILD)/6_vt.odb

include tools/tools.mk
include tools/sim.mk

.PHONY: all synth floorplan pdn scan place picture clean FORCE
all: place

synth: $(NETLIST)
floorplan: $(FLOORPLAN)
pdn: $(GRID)
scan: $(SCAN)
place: $(SWAPPED) $(BUILD)/placed.def

# STAMPS
# A stage runs again only when the content of its inputs changes, not their dates: its
# stamp holds their checksums and is rewritten only when these differ.
INPUTS_synth := $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk
SETTINGS_synth := $(SYNTH_VT) $(SYNTH_EFFORT)
COMMON := flow/settings/common.tcl
INPUTS_floorplan := $(NETLIST) $(CONSTRAINTS) $(COMMON) flow/settings/floorplan.tcl flow/settings/spares.tcl \
  flow/floorplan.tcl
INPUTS_pdn := $(FLOORPLAN) $(COMMON) flow/settings/floorplan.tcl flow/settings/pdn.tcl flow/pdn.tcl
INPUTS_scan := $(GRID) $(COMMON) flow/settings/scan.tcl flow/scan_insert.tcl
INPUTS_global := $(SCAN) $(CONSTRAINTS) $(COMMON) flow/settings/place.tcl flow/global_place.tcl
INPUTS_stitch := $(GLOBAL) $(COMMON) flow/settings/scan.tcl flow/settings/spares.tcl flow/scan_stitch.tcl
INPUTS_place := $(STITCH) $(CONSTRAINTS) $(COMMON) flow/settings/place.tcl flow/settings/spares.tcl flow/place.tcl
INPUTS_vt := $(PLACED) $(CONSTRAINTS) $(COMMON) flow/settings/place.tcl flow/settings/vt.tcl flow/vt_swap.tcl \
  scripts/vt_ratios.py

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
$(BUILD)/stamps/vt.sum: $(PLACED)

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

$(PLACED): $(BUILD)/stamps/place.sum
	$(call layout_stage,flow/place.tcl)

# The threshold-voltage swap, judged at placement before the tree (the specification,
# section Threshold voltages).
$(SWAPPED) $(BUILD)/placed.def &: $(BUILD)/stamps/vt.sum
	$(call layout_stage,flow/vt_swap.tcl)

picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.def flow/picture.tcl $(COMMON)
	$(call picture,$<,$@)

# Cells and macros coloured by unit, with the legend beside the die, and a companion with the
# legend below that frames the die as the routed picture does (11.8 um, 19 of its 600 pixels, on
# every side), so that the two can stand side by side. The README's copies are cut to 600 pixels
# and 64 colours, made by hand and committed.
.PHONY: placement-picture readme-placement-picture
PLACEMENT_PICTURES := $(BUILD)/placed_units.png $(BUILD)/placed_units_beside.png
placement-picture: $(PLACEMENT_PICTURES)
$(BUILD)/placed_units.png: UNIT_PICTURE_OPTIONS := --legend right
$(BUILD)/placed_units_beside.png: UNIT_PICTURE_OPTIONS := --legend below --margin 11.8
$(PLACEMENT_PICTURES): $(BUILD)/%.png: $(BUILD)/placed.def scripts/unit_picture.py
	@mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) scripts/unit_picture.py $< $@ --lef $(STREAM_LEFS) $(UNIT_PICTURE_OPTIONS) > $(BUILD)/logs/$*.log 2>&1 \
	  || { tail -30 $(BUILD)/logs/$*.log; exit 1; }
	cat $(BUILD)/logs/$*.log

readme-placement-picture: $(PLACEMENT_PICTURES)
	for name in $(notdir $(basename $(PLACEMENT_PICTURES))); do \
	  convert $(BUILD)/$$name.png -resize 600x -colors 64 PNG8:doc/images/$$name.png || exit 1; done

include flow/route.mk
include flow/handoff.mk
include flow/eco.mk
include formal/formal.mk

# CHECKS
# Measurements that sign-off does not make, on the placed design and on the RTL.
CHECKS := $(BUILD)/checks
NLDM := $(PLATFORM_DIR)/lib/NLDM

.PHONY: check-floorplan check-scan check-reset check-read-wires check-selftest sim-models
check-floorplan: $(BUILD)/placed.def
	PLACED_DEF=$< openroad -no_init -exit scripts/check_floorplan.tcl

# The chains are stitched again by clock leaf in the tree step, so the shift runs on the final layout.
check-scan: $(FINAL_DEF)
	python3 scripts/check_scan.py --def $< --work $(CHECKS)/scan

check-reset:
	python3 scripts/reset_xcheck.py --work $(CHECKS)/reset

# The same check on a copy of the RTL whose root gate enable has no reset (tests/cases/reset_root_gate),
# which must fail on the root gate's output.
.PHONY: check-reset-selftest
check-reset-selftest:
	rm -rf $(CHECKS)/reset_bad && mkdir -p $(CHECKS)/reset_bad && cp -R rtl $(CHECKS)/reset_bad/rtl
	patch --batch --fuzz=0 -p1 -d $(CHECKS)/reset_bad < tests/cases/reset_root_gate/no_reset.patch
	python3 scripts/reset_xcheck.py --rtl $(CHECKS)/reset_bad/rtl --work $(CHECKS)/reset_bad/work \
	  > $(CHECKS)/reset_bad/check.log 2>&1; status=$$?; cat $(CHECKS)/reset_bad/check.log; \
	  test $$status -ne 0 && grep -q '^unknown .*core_clk x' $(CHECKS)/reset_bad/check.log \
	  && grep -q '^control outputs: [0-9]* samples .*, [1-9][0-9]* unknown FAIL$$' $(CHECKS)/reset_bad/check.log

# Clock gating on the RTL in the power bench's windows. The root gate passes no edge in an idle window,
# and the accumulators take one edge for each accumulate cycle of the schedule.
.PHONY: check-gating check-gating-selftest
check-gating:
	bash scripts/check_gating.sh rtl $(CHECKS)/gating

# Four survivors of the sign-off's mutant draw (tests/cases/mutants), each on a copy of the RTL, must
# fail the gating check in the window named with it, on that window's figure alone.
GATING_MUTANTS := lane_array_acc_enable:frame sequencer_gate_active_clear:idle datapath_control_seen_stuck:idle \
  register_sync_error_wake_inverted:idle
check-gating-selftest:
	@failed=0; \
	for entry in $(GATING_MUTANTS); do \
	  name=$${entry%%:*}; window=$${entry##*:}; work=$(CHECKS)/gating_bad/$$name; \
	  rm -rf $$work && mkdir -p $$work && cp -R rtl $$work/rtl; \
	  if ! patch --batch --fuzz=0 -s -p1 -d $$work < tests/cases/mutants/$$name.patch; then \
	    echo "$$name: the patch does not apply"; failed=1; continue; fi; \
	  bash scripts/check_gating.sh $$work/rtl $$work/run $$window > $$work/check.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "$$name: NOT caught in the $$window window, see $$work/check.log"; failed=1; \
	  elif grep -q "^POWER BENCH FAIL $$window: 1 errors$$" $$work/run/$$window.log \
	    && grep -q "^POWER BENCH FAIL .*: the \(root gate passed\|accumulators took\) " $$work/run/$$window.log; then \
	    echo "$$name: caught, $$(grep -m1 "^$$window: FAIL" $$work/check.log | sed 's/.*(exit 0, \(.*\)), see.*/\1/')"; \
	  else \
	    echo "$$name: fails for another cause, see $$work/check.log"; failed=1; fi; \
	done; exit $$failed

# The APB reset against a WLOAD_ADDR or CTRL write that is still crossing to the core, on the RTL.
.PHONY: check-apb-reset check-apb-reset-selftest
check-apb-reset:
	bash scripts/check_apb_reset.sh rtl $(CHECKS)/apb_reset

# Two faults of the weight load (tests/cases/apb_reset), each on a copy of the RTL, must fail the
# check with the line that each one causes.
APB_RESET_FAULTS := arming_kept:probe_after_the_resend_was_loaded open_load_closed:neither_loaded_nor_dropped
check-apb-reset-selftest:
	@failed=0; \
	for entry in $(APB_RESET_FAULTS); do \
	  name=$${entry%%:*}; line=$$(echo $${entry##*:} | tr _ ' '); work=$(CHECKS)/apb_reset_bad/$$name; \
	  rm -rf $$work && mkdir -p $$work && cp -R rtl $$work/rtl; \
	  if ! patch --batch --fuzz=0 -s -p1 -d $$work < tests/cases/apb_reset/$$name.patch; then \
	    echo "$$name: the patch does not apply"; failed=1; continue; fi; \
	  bash scripts/check_apb_reset.sh $$work/rtl $$work/run > $$work/check.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "$$name: NOT caught, see $$work/check.log"; failed=1; \
	  elif grep -q "^APB RESET FAIL wload q [0-9]*: $$line: " $$work/run/apb_reset.log \
	    && grep -q '^APB RESET FAIL: [1-9][0-9]* errors$$' $$work/run/apb_reset.log; then \
	    echo "$$name: caught, $$(grep -c "^APB RESET FAIL wload q [0-9]*: $$line: " $$work/run/apb_reset.log) points with $$line"; \
	  else \
	    echo "$$name: fails for another cause, see $$work/check.log"; failed=1; fi; \
	done; exit $$failed

# The FP32 adder of the score unit alone, against the model's sums of +0 and normal operands, and
# the same run on the adder with the hidden bit of survivor 17 (tests/cases/mutants), which must fail.
.PHONY: check-fp32-adder check-fp32-adder-selftest
check-fp32-adder:
	bash scripts/check_fp32_adder.sh rtl $(CHECKS)/fp32_adder

check-fp32-adder-selftest:
	@work=$(CHECKS)/fp32_adder_bad; rm -rf $$work && mkdir -p $$work && cp -R rtl $$work/rtl; \
	patch --batch --fuzz=0 -s -p1 -d $$work < tests/cases/mutants/fp32_adder_hidden_bit.patch || exit 1; \
	bash scripts/check_fp32_adder.sh $$work/rtl $$work/run > $$work/check.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^FP32 ADDER FAIL [1-9][0-9]* of [0-9]* vectors$$" $$work/run/adder.log; then \
	  echo "fp32_adder_hidden_bit: caught, $$(grep '^FP32 ADDER FAIL [0-9]* of' $$work/run/adder.log | cut -d' ' -f4-)"; \
	else \
	  echo "fp32_adder_hidden_bit: NOT caught (exit $$status), see $$work/check.log"; exit 1; fi

# Read wires routed across each vertical cut of a half band, against the tracks that it offers.
check-read-wires: $(FINAL_DEF)
	@mkdir -p $(CHECKS)
	THREADS=$(THREADS) BUILD_DIR=$(BUILD) CUT_DB=$(FINISHED) READ_NETS=$(CHECKS)/read_nets.txt \
	  $(LAYOUT_TOOL) -exit scripts/read_wire_cuts.tcl > $(CHECKS)/read_nets.log 2>&1 || { tail -20 $(CHECKS)/read_nets.log; exit 1; }
	grep 'half band' $(CHECKS)/read_nets.log
	python3 scripts/cut_usage.py --def $< --read-nets $(CHECKS)/read_nets.txt --report $(CHECKS)/cut_usage.txt

# Every net of the layout listed as a read net must break the limit.
.PHONY: check-read-wires-selftest
check-read-wires-selftest: $(FINAL_DEF)
	@mkdir -p $(CHECKS)/read_wires_bad
	awk '/^NETS/ {inside = 1; next} /^END NETS/ {inside = 0} inside && $$1 == "-" {print $$2}' $< \
	  > $(CHECKS)/read_wires_bad/all_nets.txt
	python3 scripts/cut_usage.py --def $< --read-nets $(CHECKS)/read_wires_bad/all_nets.txt \
	  --report $(CHECKS)/read_wires_bad/cut_usage.txt > $(CHECKS)/read_wires_bad/check.log 2>&1; status=$$?; \
	  cat $(CHECKS)/read_wires_bad/check.log; \
	  test $$status -ne 0 && grep -q 'read wires routed across it: .* FAIL' $(CHECKS)/read_wires_bad/check.log

check-selftest: $(BUILD)/placed.def
	PLACED_DEF=$< CHECKS_WORK=$(CHECKS)/selftest bash tests/checks/run.sh

# Reset pins in scan mode on the routed netlist, and the same check on a copy whose scan_mode
# pin is cut, which must fail.
.PHONY: check-scan-reset check-scan-reset-selftest
check-scan-reset: $(FINAL_DEF)
	python3 scripts/check_scan_reset.py --netlist $(FINAL_DIR)/$(DESIGN).v --work $(CHECKS)/scan_reset

check-scan-reset-selftest: $(FINAL_DEF)
	mkdir -p $(CHECKS)/scan_reset_bad
	python3 tests/checks/make_bad_inputs.py scan-mode $(FINAL_DIR)/$(DESIGN).v $(CHECKS)/scan_reset_bad/penticton.v
	python3 scripts/check_scan_reset.py --netlist $(CHECKS)/scan_reset_bad/penticton.v \
	  --work $(CHECKS)/scan_reset_bad > $(CHECKS)/scan_reset_bad/check.log 2>&1; status=$$?; \
	  cat $(CHECKS)/scan_reset_bad/check.log; \
	  test $$status -ne 0 && grep -q '^SCAN RESET FAIL before any clock edge' $(CHECKS)/scan_reset_bad/check.log

# Insertion delay and skew over every register and macro clock pin, one session a corner.
.PHONY: check-clock check-clock-selftest check-routed check-routed-selftest
check-clock: $(FINAL_DEF)
	@mkdir -p $(CHECKS); for corner in slow typical fast; do \
	  rm -f $(CHECKS)/clock_$$corner.txt; \
	  { CLOCK_CORNER=$$corner CLOCK_REPORT=$(CHECKS)/clock_$$corner.txt ROUTED_DEF=$(FINAL_DEF) \
	    ROUTED_SPEF=$(FINAL_DIR)/$(DESIGN).spef openroad -no_init -exit scripts/clock_report.tcl \
	    > $(CHECKS)/clock_$$corner.log 2>&1; echo $$? > $(CHECKS)/clock_$$corner.status; } & \
	done; wait; failed=0; for corner in slow typical fast; do \
	  cat $(CHECKS)/clock_$$corner.txt || failed=1; \
	  test "$$(cat $(CHECKS)/clock_$$corner.status)" = 0 || failed=1; \
	done; test $$failed -eq 0

# The same check at the slow corner on a copy whose first spare flop has its clock pin on the
# wrong tie, which must fail on the spare line.
check-clock-selftest: $(FINAL_DEF)
	@mkdir -p $(CHECKS)/clock_bad
	python3 tests/checks/make_bad_spares.py spare-clocked $(FINAL_DEF) $(CHECKS)/clock_bad/penticton.def
	CLOCK_CORNER=slow CLOCK_REPORT=$(CHECKS)/clock_bad/clock_slow.txt ROUTED_DEF=$(CHECKS)/clock_bad/penticton.def \
	  ROUTED_SPEF=$(FINAL_DIR)/$(DESIGN).spef openroad -no_init -exit scripts/clock_report.tcl \
	  > $(CHECKS)/clock_bad/clock_slow.log 2>&1; status=$$?; grep '^spare flops' $(CHECKS)/clock_bad/clock_slow.txt; \
	  test $$status -ne 0 && grep -Eq '^spare flops .*1 elsewhere \(spare_[a-z_]+_r[0-9]+_c[0-9]+_flop0/CLK\) FAIL$$' \
	    $(CHECKS)/clock_bad/clock_slow.txt

# Wiring, supplies, macros, router DRC, constraints and slack of the finished layout in both
# modes, about 7 minutes with its five sessions side by side (some 13 GB).
check-routed: $(FINAL_DEF)
	ROUTED_WORK=$(CHECKS)/routed ROUTED_DEF=$(FINAL_DEF) ROUTED_SPEF=$(FINAL_DIR)/$(DESIGN).spef \
	  ROUTE_DRC=$(BUILD)/reports/route_drc.rpt bash scripts/check_routed.sh

# About an hour.
check-routed-selftest: $(FINAL_DEF)
	ROUTED_WORK=$(CHECKS)/routed_selftest ROUTED_DEF=$(FINAL_DEF) ROUTED_SPEF=$(FINAL_DIR)/$(DESIGN).spef \
	  ROUTE_DRC=$(BUILD)/reports/route_drc.rpt FLOW_INSERTION=$(BUILD)/reports/route_insertion.txt \
	  bash tests/checks/routed.sh

# Hold cells of the finished layout by the kind of endpoint behind them.
.PHONY: hold-split macro-hold
hold-split: $(FINAL_DEF)
	HOLD_DEF=$< HOLD_REPORT=$(FINAL_DIR)/hold_split.txt openroad -no_init -exit scripts/hold_split.tcl
	cat $(FINAL_DIR)/hold_split.txt

# Hold cells on each macro's write data against the lead of the macro's clock over its source registers,
# at FF (record Release 1.3, section Macro write data over the draws).
macro-hold: $(FINAL_DEF)
	ROUTED_DEF=$< ROUTED_SPEF=$(FINAL_DIR)/$(DESIGN).spef BUILD_DIR=$(CHECKS) CLOCK_CORNER=fast \
	  openroad -no_init -exit scripts/macro_hold.tcl > $(FINAL_DIR)/macro_hold.log 2>&1; status=$$?; \
	  sed -n '/^macro /,$$p' $(FINAL_DIR)/macro_hold.log; exit $$status

# Product rules on the routed layout; the report goes with the hand-over.
.PHONY: check-rules check-rules-selftest
check-rules: $(FINAL_DEF)
	ROUTED_DEF=$< RULE_REPORT=$(FINAL_DIR)/rule_report.txt openroad -no_init -exit scripts/rule_report.tcl

check-rules-selftest: $(FINAL_DEF)
	ROUTED_DEF=$< RULES_WORK=$(CHECKS)/rules bash tests/checks/rules.sh

# Power at TT on the finished layout in five windows, frames back to back and four idle cases (between
# frames, ENABLE cleared with a partial frame held, ENABLE cleared with a whole frame waiting, a load
# armed and unused), from the routed netlist's simulated activity, with the frame energy and the average
# over a 4 ms hop. Every idle window must find the root gate closed and meet the release's idle budgets.
# The frame window is compared with the last sign-off run's power figure on the same layout. About
# 8 minutes with three windows side by side, outside CI.
POWER_SIGNOFF_REPORT ?= build/signoff/$(DESIGN)/report.json
.PHONY: power power-selftest
power: $(FINAL_DEF)
	python3 scripts/idle_power.py --netlist $(FINAL_DIR)/$(DESIGN).v --def $(FINAL_DEF) \
	  --spef $(FINAL_DIR)/$(DESIGN).spef --work $(CHECKS)/power --threads 2 \
	  --signoff-report $(POWER_SIGNOFF_REPORT) --commit $$(git rev-parse --short HEAD)

# The idle window on the design, with the root gate held open, and with the root and frame gates held
# open; each of the last two must fail.
power-selftest: $(FINAL_DEF)
	FINAL_DIR=$(FINAL_DIR) POWER_WORK=$(CHECKS)/power_selftest bash tests/checks/power.sh

# Cell models for netlist simulation, rebuilt by hand when the libraries change.
sim-models:
	python3 scripts/sim_cell_models.py --output scripts/sim_cell_models.v \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(wildcard $(NLDM)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib.gz) \
	  $(NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(wildcard $(NLDM)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib.gz) \
	  $(NLDM)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib $(wildcard $(NLDM)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib.gz)

# TESTS
SIGNOFF := signoff run signoff/$(DESIGN).toml -j $(THREADS)

.PHONY: test-model function early
test-model:
	python3 -m unittest discover -s tests/model

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early: $(BUILD)/placed.def
	$(SIGNOFF) --early $< --out $(BUILD)/signoff/early

# CI
# The function checks run on 4 cores beside the layout. The layout lane places the design on 8
# threads, then builds it to GDS while a second lane runs the checks of the placed design two at
# a time on 2 threads each. The timing views and the checks of the finished layout then run six
# at a time on 2 threads each, the longest first; none of the checks reads the views. Each lane holds the files that another builds as
# they are (make -o), so that no two steps rebuild or restamp one. Each step runs whatever the
# others do, prints its time, and any failure fails the whole.
CI_FUNCTION := test-model function check-reset check-reset-selftest check-gating check-gating-selftest \
  check-apb-reset check-apb-reset-selftest \
  check-fp32-adder check-fp32-adder-selftest formal-survivors formal-clock-control
CI_PLACE := place
CI_PLACED_CHECKS := picture early check-floorplan check-selftest
CI_BUILD := gds equiv-inputs
CI_CHECKS := eco-selftest eco-trial power-selftest equiv-selftest check-routed check-clock check-clock-selftest \
  check-rules-selftest views equiv check-rules check-scan check-scan-reset-selftest check-scan-reset
CI_PLACED := $(NETLIST) $(FLOORPLAN) $(GRID) $(SCAN) $(GLOBAL) $(STITCH) $(PLACED) $(SWAPPED) $(BUILD)/placed.def
CI_BUILT := $(CI_PLACED) $(CLOCKED) $(GROUTED) $(ROUTED) $(FINISHED) $(FINAL_DEF) $(FINAL_GDS) $(EQUIV_INPUTS)
CI_LOGS := $(BUILD)/ci
CI_HOLD_PLACED := $(foreach file,$(CI_PLACED),-o $(file))

.PHONY: ci
ci:
	@mkdir -p $(CI_LOGS)
	@MAKE_FLAGS="BUILD=$(BUILD) THREADS=4" bash scripts/ci_lane.sh 1 $(CI_LOGS)/function $(CI_FUNCTION) \
	  > $(CI_LOGS)/function.txt 2>&1 & function_lane=$$!; \
	MAKE_FLAGS="BUILD=$(BUILD) THREADS=8" bash scripts/ci_lane.sh 1 $(CI_LOGS)/place $(CI_PLACE); place=$$?; \
	MAKE_FLAGS="BUILD=$(BUILD) THREADS=2 $(CI_HOLD_PLACED)" bash scripts/ci_lane.sh 2 $(CI_LOGS)/placed \
	  $(CI_PLACED_CHECKS) > $(CI_LOGS)/placed.txt 2>&1 & placed_lane=$$!; \
	MAKE_FLAGS="BUILD=$(BUILD) THREADS=8 $(CI_HOLD_PLACED)" bash scripts/ci_lane.sh 1 $(CI_LOGS)/build $(CI_BUILD); \
	build=$$?; \
	MAKE_FLAGS="BUILD=$(BUILD) THREADS=2 SIM_THREADS=2 $(foreach file,$(CI_BUILT),-o $(file))" \
	  bash scripts/ci_lane.sh 6 $(CI_LOGS)/checks $(CI_CHECKS); checks=$$?; \
	wait $$placed_lane; placed=$$?; \
	echo "== placed lane"; cat $(CI_LOGS)/placed.txt; \
	wait $$function_lane; function=$$?; \
	echo "== function lane"; cat $(CI_LOGS)/function.txt; \
	echo "function lane exit $$function, place exit $$place, placed lane exit $$placed, build exit $$build, checks exit $$checks"; \
	test $$function -eq 0 -a $$place -eq 0 -a $$placed -eq 0 -a $$build -eq 0 -a $$checks -eq 0

# SIGN-OFF
# From a clean checkout: the level from synthesis to GDS and views, the own scripts on that layout,
# then the whole sign-off run. One line a script and the verdict; any failure fails the target.
# Outside CI: 33 minutes on the 15-core, 47 GB machine for release 1.1, with the sign-off run at up to
# 36 GB (record Release 1.1).
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= 10
OWN_CHECKS := check-floorplan check-scan check-reset check-gating check-apb-reset check-scan-reset check-clock check-rules check-read-wires \
  check-routed hold-split eco-trial

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)/signoff_logs
	@MAKE_FLAGS="BUILD=$(BUILD) THREADS=8" bash scripts/ci_lane.sh 1 $(BUILD)/signoff_logs/build gds views; build=$$?; \
	MAKE_FLAGS="BUILD=$(BUILD) THREADS=2 SIM_THREADS=2 $(foreach file,$(CI_BUILT),-o $(file))" \
	  bash scripts/ci_lane.sh 4 $(BUILD)/signoff_logs/checks $(OWN_CHECKS); checks=$$?; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff_logs/signoff.log 2>&1; \
	run=$$?; grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) ' $(BUILD)/signoff_logs/signoff.log; \
	verdict=$$(grep -E '^SIGNOFF ' $(BUILD)/signoff_logs/signoff.log | tail -1); \
	echo "$${verdict:-SIGNOFF ERROR: no verdict, see $(BUILD)/signoff_logs/signoff.log}"; \
	echo "build exit $$build, own scripts exit $$checks, sign-off exit $$run"; \
	test $$build -eq 0 -a $$checks -eq 0 -a $$run -eq 0 && case "$$verdict" in "SIGNOFF PASS"*) true;; *) false;; esac

clean:
	rm -rf $(BUILD)
