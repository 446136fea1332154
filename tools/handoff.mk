# the views handed over with each revision, gathered from its routed layouts into build/handoff/REVISION. every file is
# a copy, since the flow rewrites its outputs in place and a linked hand-off would change with them
HANDOFF = build/handoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_FILES = dodger_mtr.gds $(foreach level,$(LEVELS),$(level).lef $(level).v $(level).spef \
    $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),$(level).$(mode).sdc))

handoff_copy = mkdir -p $(@D) && cp $(1) $@.part && mv $@.part $@

# revision A0 from build/, B0 from build/b0/, each with the modes of its own sign-off configuration
handoff_source_a0 = build
handoff_source_b0 = build/b0
handoff_config_a0 = signoff/$(1).toml
handoff_config_b0 = signoff/$(1)_b0.toml
handoff_sdc_a0 = constraints/$(1).$(2).sdc
handoff_sdc_b0 = constraints/$(1).$(2).sdc constraints/b0.sdc

# the die's views, one session a corner with the partitions' views of that corner and the LEF in the slow one;
# arguments: revision, source folder, corner, its name in file names, the files that a failed run must not leave behind
handoff_die_env = BUILD=$(2) CORNER=$(3) SDC_NO_DRIVING_CELL=1 HANDOFF_OUT=$(HANDOFF)/$(1)
handoff_die_run = mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1) && \
  $(call pnr_run,dodger_mtr,$(call handoff_die_env,$(1),$(2),$(3)),flow/handoff.tcl,$(HANDOFF)/logs/$(1)/dodger_mtr_$(4).log) \
  || { rm -f $(5); exit 1; }

define handoff_die_corner
$(HANDOFF)/$(1)/dodger_mtr_$(3).lib: $(2)/dodger_mtr/final.odb $(2)/dodger_mtr/final.spef flow/handoff.tcl \
    constraints/dodger_mtr.func.sdc $(foreach level,$(PARTITIONS),$(2)/$(level)/views/$(level)_$(3).lib)
	$$(call handoff_die_run,$(1),$(2),$(4),$(3),$$@)

endef

define handoff_partition_views
$(HANDOFF)/$(1)/$(3).lef: $(2)/$(3)/views/$(3).lef
	$$(call handoff_copy,$$<)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(3)_$(corner).lib): $(HANDOFF)/$(1)/%.lib: $(2)/$(3)/views/%.lib
	$$(call handoff_copy,$$<)

endef

# sign-off's parasitics of each layout at the slow corner, from its timing checks on A0 and on B0's last round
handoff_parasitics_a0 = build/signoff/$(1)_a0_timing/parasitics/SS.spef
handoff_parasitics_b0 = build/signoff/$(1)_b0_final/parasitics/SS.spef
handoff_sdc_views = $(HANDOFF)/$(1)/$(2).v $(HANDOFF)/$(1)/$(2).spef \
    $(if $(filter dodger_mtr,$(2)),$(foreach level,$(PARTITIONS),$(HANDOFF)/$(1)/$(level).lef $(HANDOFF)/$(1)/$(level)_ss.lib))
HANDOFF_TIMER = sta -threads $(THREADS) -no_splash -exit

# arguments: revision, level, the SDC, the mode's constraint files, the log
handoff_sdc_check = $(PYTHON_EXE) flow/handoff.py sdc-check --sdc $(3) --level $(2) --folder $(HANDOFF)/$(1) \
  --sources "$(4)" --timer "$(HANDOFF_TIMER)" --log $(5)

# a mode's constraints as sign-off reads them, written out by the timer after the mean arrival is taken, with the
# sign-off configuration's files, then read alone with the hand-off's netlist, parasitics and Liberty. the switches
# that the flow sets for its own sessions stay unset, as at sign-off
define handoff_sdc
$(HANDOFF)/$(1)/$(2).$(3).sdc: $(call handoff_config_$(1),$(2)) $(call handoff_sdc_$(1),$(2),$(3)) flow/handoff.py \
    flow/handoff_sdc.tcl flow/handoff_check.tcl $(call handoff_parasitics_$(1),$(2)) $(call handoff_sdc_views,$(1),$(2))
	mkdir -p $(HANDOFF)/logs/$(1)
	@sources=$$$$($(PYTHON_EXE) flow/handoff.py constraints --config $(call handoff_config_$(1),$(2)) --mode $(3)) || exit 1; \
	echo "$$@: $$$$sources"; \
	env -u SDC_SCAN_FREE -u SDC_NO_DRIVING_CELL LEVEL=$(2) HANDOFF_FOLDER=$(HANDOFF)/$(1) \
	  HANDOFF_SIGNOFF=$(patsubst %/parasitics/SS.spef,%,$(call handoff_parasitics_$(1),$(2))) HANDOFF_SDC="$$$$sources" HANDOFF_OUT=$$@.part \
	  openroad -threads $(THREADS) -no_splash -exit flow/handoff_sdc.tcl > $(HANDOFF)/logs/$(1)/$(2).$(3).sdc.log 2>&1 && \
	  test -s $$@.part || { tail -20 $(HANDOFF)/logs/$(1)/$(2).$(3).sdc.log; rm -f $$@.part; exit 1; }; \
	$(call handoff_sdc_check,$(1),$(2),$$@.part,$$$$sources,$(HANDOFF)/logs/$(1)/$(2).$(3).check.log) || { rm -f $$@.part; exit 1; }; \
	mv $$@.part $$@

endef

define handoff_revision
$(HANDOFF)/$(1)/dodger_mtr.lef $(HANDOFF)/$(1)/dodger_mtr_ss.lib &: $(2)/dodger_mtr/final.odb $(2)/dodger_mtr/final.spef \
    flow/handoff.tcl constraints/dodger_mtr.func.sdc $(foreach level,$(PARTITIONS),$(2)/$(level)/views/$(level)_ss.lib)
	$$(call handoff_die_run,$(1),$(2),SS,ss,$(HANDOFF)/$(1)/dodger_mtr.lef $(HANDOFF)/$(1)/dodger_mtr_ss.lib)

$(call handoff_die_corner,$(1),$(2),tt,TT)
$(call handoff_die_corner,$(1),$(2),ff,FF)

# the die's GDS is merged already; the check finds each partition's drawn cell in it
$(HANDOFF)/$(1)/dodger_mtr.gds: $(2)/dodger_mtr/final.gds $(foreach level,$(PARTITIONS),$(2)/$(level)/final.gds) flow/handoff.py
	mkdir -p $(HANDOFF)/logs/$(1)
	$(PYTHON_EXE) flow/handoff.py gds --die $$< $(foreach level,$(PARTITIONS),--partition $(2)/$(level)/final.gds) \
	  > $(HANDOFF)/logs/$(1)/gds.log 2>&1 || (cat $(HANDOFF)/logs/$(1)/gds.log; exit 1)
	cat $(HANDOFF)/logs/$(1)/gds.log
	$$(call handoff_copy,$$<)

$(foreach level,$(PARTITIONS),$(call handoff_partition_views,$(1),$(2),$(level)))

# the routed netlist is the one that the last stage wrote with its database, scan chains stitched
$(foreach level,$(LEVELS),$(HANDOFF)/$(1)/$(level).v): $(HANDOFF)/$(1)/%.v: $(2)/%/final.v $(2)/%/final.odb
	@if [ $$< -ot $$(word 2,$$^) ]; then echo "FAIL handoff: $$< is older than $$(word 2,$$^)"; exit 1; fi
	$$(call handoff_copy,$$<)

$(foreach level,$(LEVELS),$(HANDOFF)/$(1)/$(level).spef): $(HANDOFF)/$(1)/%.spef: $(2)/%/final.spef
	$$(call handoff_copy,$$<)

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(level),$(mode))))

$(HANDOFF)/$(1)/manifest.tsv: $(addprefix $(HANDOFF)/$(1)/,$(HANDOFF_FILES)) flow/handoff.py
	$(PYTHON_EXE) flow/handoff.py manifest --folder $(HANDOFF)/$(1) $(addprefix --level ,$(LEVELS)) $(HANDOFF_FILES)

handoff-$(1): $(HANDOFF)/$(1)/manifest.tsv

endef
$(foreach revision,a0 b0,$(eval $(call handoff_revision,$(revision),$(handoff_source_$(revision)))))

# the top's B0 layout has no timing checks of its own after the ECO's last round, so the hand-off runs them for the
# parasitics of its reference register
build/signoff/dodger_mtr_b0_final/parasitics/SS.spef: build/b0/dodger_mtr/final.def signoff/dodger_mtr_b0.toml \
    $(foreach level,$(PARTITIONS),build/b0/$(level)/views/$(level).lef build/b0/$(level)/views/$(level)_tt.lib \
    build/b0/$(level)/final.gds)
	$(call eco_timing,dodger_mtr,build/b0/dodger_mtr,build/signoff/dodger_mtr_b0_final)

# a top's sign-off session takes 15 to 20 GB, so B0's whole run of the top waits for these checks rather than run beside them
build/signoff/dodger_mtr_b0.status: | build/signoff/dodger_mtr_b0_final/parasitics/SS.spef

handoff: handoff-a0 handoff-b0 handoff-case handoff-sdc-case

# the folder's check once on A0's views less those named in tests/cases/handoff_missing_views.txt, each of which must be
# reported missing, and the GDS check once on a partition's GDS in place of the die's
handoff-case: $(HANDOFF)/a0/manifest.tsv
	@out=$(HANDOFF)/cases; failed=0; \
	rm -rf $$out/missing_views; mkdir -p $$out/missing_views; \
	cp -l $(addprefix $(HANDOFF)/a0/,$(HANDOFF_FILES)) $$out/missing_views/; \
	missing=$$(grep -v '^#' tests/cases/handoff_missing_views.txt); \
	for name in $$missing; do rm $$out/missing_views/$$name || failed=1; done; \
	if $(PYTHON_EXE) flow/handoff.py manifest --folder $$out/missing_views $(addprefix --level ,$(LEVELS)) $(HANDOFF_FILES) \
	    > $$out/missing_views.log 2>&1; then \
	  echo "FAIL bad input tests/cases/handoff_missing_views.txt passed the check"; failed=1; \
	else \
	  for name in $$missing; do \
	    verdict=$$(grep "^FAIL handoff: $$name is missing" $$out/missing_views.log) && \
	      echo "bad input tests/cases/handoff_missing_views.txt rejected as it must be: $$verdict" || \
	      { echo "$$name not reported missing, see $$out/missing_views.log"; failed=1; }; \
	  done; \
	fi; \
	rm -rf $$out/missing_views; \
	if $(PYTHON_EXE) flow/handoff.py gds --die build/mtr_port/final.gds \
	    $(foreach level,$(PARTITIONS),--partition build/$(level)/final.gds) > $$out/unmerged_die.log 2>&1; then \
	  echo "FAIL bad input build/mtr_port/final.gds passed the check as the die's GDS"; failed=1; \
	else \
	  grep "^FAIL gds" $$out/unmerged_die.log | sed "s|^|bad input build/mtr_port/final.gds as the die's GDS rejected as it must be: |" | grep . || \
	    { echo "no verdict, see $$out/unmerged_die.log"; failed=1; }; \
	fi; \
	exit $$failed

# the SDC check once on each bad input of tests/cases, with A0's port views: the flow's constraint files joined as the
# hand-off once took them, and A0's functional SDC with its reference register renamed
HANDOFF_SDC_CASES = handoff_joined_sdc.txt handoff_renamed_reference.sed
handoff-sdc-case: $(HANDOFF)/a0/manifest.tsv
	@out=$(HANDOFF)/cases; failed=0; mkdir -p $$out; \
	cat $$(grep -v '^#' tests/cases/handoff_joined_sdc.txt) < /dev/null > $$out/handoff_joined_sdc.txt.sdc || failed=1; \
	sed -f tests/cases/handoff_renamed_reference.sed $(HANDOFF)/a0/mtr_port.func.sdc \
	  > $$out/handoff_renamed_reference.sed.sdc || failed=1; \
	for case in $(HANDOFF_SDC_CASES); do \
	  if $(call handoff_sdc_check,a0,mtr_port,$$out/$$case.sdc,constraints/mtr_port.func.sdc,$$out/$$case.log) \
	      > $$out/$$case.verdict 2>&1; then \
	    echo "FAIL bad input tests/cases/$$case passed the check"; failed=1; \
	  else \
	    grep -m1 -E "^FAIL handoff sdc: .*($$(sed -n 's/^# expect: //p' tests/cases/$$case))" $$out/$$case.verdict \
	      | sed "s|^|bad input tests/cases/$$case rejected as it must be: |" | grep . || \
	      { echo "FAIL bad input tests/cases/$$case: not rejected for the expected reason, see $$out/$$case.verdict"; failed=1; }; \
	  fi; \
	done; \
	exit $$failed

.PHONY: handoff handoff-a0 handoff-b0 handoff-case handoff-sdc-case
