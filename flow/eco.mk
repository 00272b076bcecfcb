# METAL-ONLY ECO
# Every run starts over in the ECO's own folder. No rule here leads back to the layout stages,
# so that a check lane never rebuilds the base.
ECO ?=
BASE ?= $(BUILD)
ECO_NAME = $(notdir $(patsubst %/,%,$(ECO)))
ECO_WORK ?= $(BUILD)/eco/$(ECO_NAME)
ECO_BASE_SHA256 ?=
ECO_BASE_ODB = $(BASE)/10_final.odb
ECO_BASE_DEF = $(BASE)/final/$(DESIGN).def
ECO_BASE_GDS = $(BASE)/final/$(DESIGN).gds
ECO_FINAL = $(ECO_WORK)/final
ECO_REPORTS = $(ECO_WORK)/reports
ECO_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(ECO_FINAL)/$(DESIGN)_$(corner).lib)

# The router lands every V1 cut on a cell's M1 pin and draws no M1 wire or patch. In the layout
# that the trial ran on, all 339,643 M1 items of the nets are VIA12 landings, each wholly inside
# the cells' M1, and a full XOR of the trial against it differed only on V1, M2, V2 and M3. M1
# and everything below it must therefore equal the base, and V1 is the lowest layer that may change.
ECO_LOWEST_ROUTED := V1

ECO_CHECK = $(PYTHON_EXE) scripts/check_base.py --base-def $(ECO_BASE_DEF) --lowest-routed $(ECO_LOWEST_ROUTED)

.PHONY: eco eco-trial eco-selftest
eco: $(ECO_REPORTS)/eco_summary.txt
	@cat $<

# BASE
# The base is refused before anything is written when its GDS is not the expected one: the
# checksum in the ECO's base.sha256, or ECO_BASE_SHA256 where the folder has none, or else that
# of release 1.3's GDS, which sha256sum wrote from the release build (runs/, record Release 1.3).
# Release 1.1's and 1.2's checksums stay in eco/ for an ECO on those bases, given as ECO_BASE_SHA256.
ECO_RELEASE_BASE := eco/release_1.3.sha256
$(ECO_WORK)/base.sha256: FORCE
	@test -n "$(ECO)" && test -d "$(ECO)" || { echo "eco: ECO=eco/NAME must name an ECO folder"; exit 1; }
	@for file in rtl.patch edits.tcl README.rst; do \
	  test -f $(ECO)/$$file || { echo "eco: $(ECO)/$$file is missing"; exit 1; }; done
	@for file in $(ECO_BASE_ODB) $(ECO_BASE_DEF) $(ECO_BASE_GDS); do \
	  test -f $$file || { echo "eco: REFUSED, the base has no $$file"; exit 1; }; done
	@expected="$(ECO_BASE_SHA256)"; \
	if [ -f $(ECO)/base.sha256 ]; then \
	  recorded=$$(cut -c1-64 $(ECO)/base.sha256); \
	  if [ -n "$$expected" ] && [ "$$expected" != "$$recorded" ]; then \
	    echo "eco: REFUSED, ECO_BASE_SHA256 differs from $(ECO)/base.sha256"; exit 1; fi; \
	  expected=$$recorded; fi; \
	if [ -z "$$expected" ] && [ -f $(ECO_RELEASE_BASE) ]; then \
	  expected=$$(cut -c1-64 $(ECO_RELEASE_BASE)); echo "eco: the base must be release 1.3's ($(ECO_RELEASE_BASE))"; fi; \
	if [ -z "$$expected" ]; then echo "eco: REFUSED, no expected checksum of the base GDS"; exit 1; fi; \
	actual=$$(sha256sum $(ECO_BASE_GDS) | cut -c1-64); \
	if [ "$$actual" != "$$expected" ]; then \
	  echo "eco: REFUSED, $(ECO_BASE_GDS) has SHA-256 $$actual, expected $$expected"; exit 1; fi; \
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK)/logs $(ECO_REPORTS) && echo "$$actual  $(ECO_BASE_GDS)" > $@; \
	echo "eco: base GDS $(ECO_BASE_GDS) has the expected SHA-256 $$actual"

# RTL
# The list of sources is taken once the patch is in, as a patch may add a file.
$(ECO_WORK)/rtl/.patched: $(ECO_WORK)/base.sha256
	cp -R rtl $(ECO_WORK)/rtl
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_WORK) < $(ECO)/rtl.patch \
	  > $(ECO_WORK)/logs/rtl_patch.log 2>&1 || { cat $(ECO_WORK)/logs/rtl_patch.log; exit 1; }
	cat $(ECO_WORK)/logs/rtl_patch.log
	{ echo $(ECO_WORK)/rtl/penticton_pkg.sv; ls $(ECO_WORK)/rtl/*.sv | grep -vx $(ECO_WORK)/rtl/penticton_pkg.sv \
	  | LC_ALL=C sort; } > $(ECO_WORK)/rtl_files.txt
	touch $@

ECO_RTL_FILES = $$(paste -sd' ' $(ECO_WORK)/rtl_files.txt)

# EDITS
# Instances are compared with the base's at once, before any routing.
$(ECO_WORK)/changed_nets.txt: $(ECO_WORK)/rtl/.patched
	$(call layout_session,flow/eco.tcl,$(ECO_WORK),eco_edit,ECO_STEP=edit ECO_DIR=$(ECO) ECO_BASE_ODB=$(ECO_BASE_ODB))
	grep -E '^(edit|nets whose pins changed):' $(ECO_WORK)/logs/eco_edit.log

$(ECO_REPORTS)/base_instances.txt: $(ECO_WORK)/changed_nets.txt scripts/check_base.py
	$(ECO_CHECK) --changed-nets $< --eco-def $(ECO_WORK)/eco_edited.def --parts instances --report $@

# ROUTE
$(ECO_WORK)/10_final.odb $(ECO_FINAL)/$(DESIGN).def &: $(ECO_REPORTS)/base_instances.txt
	$(call layout_session,flow/eco.tcl,$(ECO_WORK),eco_route,ECO_STEP=route)
	grep -E '^(held|rerouted|released|router DRC after)' $(ECO_WORK)/logs/eco_route.log

$(ECO_FINAL)/$(DESIGN).gds: $(ECO_FINAL)/$(DESIGN).def scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $< $(PLATFORM_DIR)/KLayout/asap7.lyt $@ \
	  --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --empty 'fakeram7_*' > $(ECO_WORK)/logs/stream_gds.log 2>&1 \
	  || { tail -30 $(ECO_WORK)/logs/stream_gds.log; exit 1; }

# BASE CHECK
# Nets that the router had to free after DRT-1231 count as changed here, and are listed.
$(ECO_REPORTS)/base_check.txt: $(ECO_FINAL)/$(DESIGN).gds scripts/check_base.py
	$(ECO_CHECK) --changed-nets $(ECO_WORK)/rerouted_nets.txt --eco-def $(ECO_FINAL)/$(DESIGN).def \
	  --base-gds $(ECO_BASE_GDS) --eco-gds $< --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp --report $@

# TIMING AND VIEWS
# One session a corner, each with both modes; any negative slack fails.
.PRECIOUS: $(ECO_REPORTS)/eco_timing_%.txt
$(ECO_REPORTS)/eco_timing_%.txt: $(ECO_REPORTS)/base_check.txt
	$(call layout_session,flow/eco.tcl,$(ECO_WORK),eco_timing_$*,ECO_STEP=timing ECO_CORNER=$*)
	cat $@

$(ECO_FINAL)/$(DESIGN)_%.lib: export VIEW_CORNER = $*
$(ECO_FINAL)/$(DESIGN)_%.lib: $(ECO_REPORTS)/eco_timing_%.txt
	$(call layout_session,flow/finish.tcl,$(ECO_WORK),eco_view_$*)
	test -s $@

# EQUIVALENCE
# The recipe of tools/equiv.mk on the ECO's folder: the reference from the patched RTL and the
# ECO's netlist. The checker's hints are the stages of a synthesis of the patched RTL, whose
# netlist is not used: with the base's stages, which belong to the old RTL, the proof had no
# answer after 13 minutes.
$(ECO_WORK)/hints/synth/$(DESIGN).v: $(ECO_WORK)/rtl/.patched
	$(MAKE) --no-print-directory synth BUILD=$(ECO_WORK)/hints RTL_FILES="$(ECO_RTL_FILES)"

$(ECO_WORK)/equiv/passed: $(ECO_REPORTS)/base_check.txt $(ECO_WORK)/hints/synth/$(DESIGN).v
	$(MAKE) --no-print-directory equiv BUILD=$(ECO_WORK) NETLIST=$(ECO_WORK)/hints/synth/$(DESIGN).v \
	  RTL_FILES="$(ECO_RTL_FILES)" -o $(ECO_WORK)/hints/synth/$(DESIGN).v -o $(ECO_FINAL)/$(DESIGN).def
	touch $@

$(ECO_REPORTS)/eco_summary.txt: $(ECO_WORK)/equiv/passed $(ECO_VIEWS)
	{ echo "ECO $(ECO) on $(BASE)"; cat $(ECO_WORK)/base.sha256; \
	  grep -hE '^(edit|nets whose pins changed):' $(ECO_WORK)/logs/eco_edit.log; \
	  grep -hE '^(rerouted|released|router DRC after)' $(ECO_WORK)/logs/eco_route.log; \
	  cat $(ECO_REPORTS)/base_check.txt $(foreach corner,$(VIEW_CORNERS),$(ECO_REPORTS)/eco_timing_$(corner).txt); \
	  grep -h 'Verdict' $(ECO_WORK)/equiv/final.out; \
	  for file in $(ECO_WORK)/10_final.odb $(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).gds \
	    $(ECO_FINAL)/$(DESIGN).v $(ECO_FINAL)/$(DESIGN).spef $(ECO_VIEWS); do \
	    echo "written: $$file $$(sha256sum $$file | cut -c1-16)"; done; } > $@

# TRIAL
# Two jobs at a time: the hints' synthesis beside the edits and routing, and the proof beside the
# corners' timing. CI tries the stage on its own layout. The checksum that the GDS step records beside the GDS
# stands in for the release's, so the trial still finds a GDS changed after it was built.
$(FINAL_GDS).sha256: $(FINAL_GDS)
	sha256sum $< > $@
gds: $(FINAL_GDS).sha256

ECO_TRIAL := eco/trial_revision
ECO_RECORDED = test -s $(FINAL_GDS).sha256 || { echo "eco: no $(FINAL_GDS).sha256, which make gds writes"; exit 1; }

eco-trial:
	@$(ECO_RECORDED)
	$(MAKE) --no-print-directory -j2 --output-sync=target eco ECO=$(ECO_TRIAL) BASE=$(BUILD) \
	  ECO_BASE_SHA256=$$(cut -c1-64 $(FINAL_GDS).sha256)

# Bad inputs, each of which the stage must refuse or fail at its own line.
eco-selftest:
	@$(ECO_RECORDED)
	BASE=$(BUILD) THREADS=$(THREADS) ECO_TRIAL=$(ECO_TRIAL) \
	  ECO_BASE_SHA256=$$(cut -c1-64 $(FINAL_GDS).sha256) bash tests/checks/eco.sh $(BUILD)/eco/selftest
