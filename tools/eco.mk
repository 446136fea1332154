# revision B0: the hold and transition ECO on A0's routed layouts, in rounds at each level. the first starts from the
# parasitics of sign-off's timing checks on A0 (build/signoff/LEVEL_a0_timing), each later one from those of
# sign-off's timing checks on the round before. the partitions come first, and the top works on their B0 views
eco_run = LEVEL=$(1) BUILD=build/b0 $(2) PNR_TOOL_SETTINGS=tools/pnr_closing.tcl laypnr -threads $(THREADS) -no_splash -exit \
  $(3) > $(4) 2>&1 || (tail -40 $(4); exit 1)
ECO_COMMON = eco/b0.tcl constraints/b0.sdc flow/summary.tcl $(STAGE_COMMON)

# round N of a level's ECO: its start layout, the parasitics that sign-off extracted from it, the output folder
eco_round = $(call eco_run,$(1),ECO_START=$(2)/final.odb ECO_PARASITICS=$(3) ECO_RESULTS=$(4),eco/b0.tcl,$(4)/eco.log) && \
  grep -E "^(eco|final):" $(4)/eco.log

# sign-off's timing checks on a round give the next round its parasitics; their misses are what it mends
eco_timing = signoff run signoff/$(1)_b0.toml -D layout=$(2) -j $(SIGNOFF_CORES) --only slack,electrical --out $(3) \
  > $(3).log 2>&1; tail -12 $(3).log; test -f $(3)/parasitics/SS.spef

# three rounds at every level: the last one mends what the re-routing of the one before moved
ECO_ROUNDS_mtr_port = 3
ECO_ROUNDS_mtr_crossbar = 3
ECO_ROUNDS_dodger_mtr = 3

define eco_chain
build/b0/$(1)/round1/final.odb build/b0/$(1)/round1/final.def build/b0/$(1)/round1/final.spef &: build/$(1)/final.odb \
    build/signoff/$(1)_a0_timing/parasitics/SS.spef $$(ECO_COMMON) $$(wildcard eco/$(1).tcl)
	mkdir -p build/b0/$(1)/round1/reports
	$$(call eco_round,$(1),build/$(1),build/signoff/$(1)_a0_timing/parasitics,build/b0/$(1)/round1)

$(foreach round,$(shell seq 2 $(ECO_ROUNDS_$(1))),$(call eco_next,$(1),$(round),$(shell expr $(round) - 1)))
endef

define eco_next
build/signoff/$(1)_b0_round$(3)/parasitics/SS.spef: build/b0/$(1)/round$(3)/final.def signoff/$(1)_b0.toml
	$$(call eco_timing,$(1),build/b0/$(1)/round$(3),build/signoff/$(1)_b0_round$(3))

build/b0/$(1)/$(if $(filter $(2),$(ECO_ROUNDS_$(1))),,round$(2)/)final.odb \
    build/b0/$(1)/$(if $(filter $(2),$(ECO_ROUNDS_$(1))),,round$(2)/)final.def \
    build/b0/$(1)/$(if $(filter $(2),$(ECO_ROUNDS_$(1))),,round$(2)/)final.spef &: build/b0/$(1)/round$(3)/final.odb \
    build/signoff/$(1)_b0_round$(3)/parasitics/SS.spef $$(ECO_COMMON) $$(wildcard eco/$(1).tcl)
	mkdir -p build/b0/$(1)/$(if $(filter $(2),$(ECO_ROUNDS_$(1))),,round$(2)/)reports
	$$(call eco_round,$(1),build/b0/$(1)/round$(3),build/signoff/$(1)_b0_round$(3)/parasitics,build/b0/$(1)$(if $(filter $(2),$(ECO_ROUNDS_$(1))),,/round$(2)))

endef
$(foreach level,$(LEVELS),$(eval $(call eco_chain,$(level))))

build/b0/dodger_mtr/round1/final.odb: $(foreach level,$(PARTITIONS),build/b0/$(level)/views/$(level)_ss.lib \
    build/b0/$(level)/views/$(level)_ff.lib)

build/signoff/dodger_mtr_b0_round1/parasitics/SS.spef: $(foreach level,$(PARTITIONS),build/b0/$(level)/views/$(level).lef \
    build/b0/$(level)/views/$(level)_tt.lib build/b0/$(level)/final.gds)

define b0_views
build/signoff/$(1)_b0_final/parasitics/SS.spef: build/b0/$(1)/final.def signoff/$(1)_b0.toml
	$$(call eco_timing,$(1),build/b0/$(1),build/signoff/$(1)_b0_final)

build/b0/$(1)/views/$(1).lef build/b0/$(1)/views/$(1)_ss.lib &: build/b0/$(1)/final.odb \
    build/signoff/$(1)_b0_final/parasitics/SS.spef eco/views.tcl constraints/$(1).func.sdc
	$$(call eco_run,$(1),CORNER=SS SDC_NO_DRIVING_CELL=1 ECO_VIEW_PARASITICS=build/signoff/$(1)_b0_final/parasitics/SS.spef,\
	  eco/views.tcl,build/b0/$(1)/views_ss.log)

build/b0/$(1)/views/$(1)_ff.lib: build/b0/$(1)/final.odb build/signoff/$(1)_b0_final/parasitics/SS.spef eco/views.tcl \
    constraints/$(1).func.sdc
	$$(call eco_run,$(1),CORNER=FF SDC_NO_DRIVING_CELL=1 ECO_VIEW_PARASITICS=build/signoff/$(1)_b0_final/parasitics/FF.spef,\
	  eco/views.tcl,build/b0/$(1)/views_ff.log)

build/b0/$(1)/views/$(1)_tt.lib: build/b0/$(1)/final.odb build/signoff/$(1)_b0_final/parasitics/SS.spef eco/views.tcl \
    constraints/$(1).func.sdc
	$$(call eco_run,$(1),CORNER=TT SDC_NO_DRIVING_CELL=1 ECO_VIEW_PARASITICS=build/signoff/$(1)_b0_final/parasitics/TT.spef,\
	  eco/views.tcl,build/b0/$(1)/views_tt.log)
endef
$(foreach level,$(PARTITIONS),$(eval $(call b0_views,$(level))))

b0_level_lefs = $(CELL_LEFS) $(if $(filter dodger_mtr,$(1)),$(foreach level,$(PARTITIONS),build/b0/$(level)/views/$(level).lef))
b0_level_gds = $(CELL_GDS) $(if $(filter dodger_mtr,$(1)),$(foreach level,$(PARTITIONS),build/b0/$(level)/final.gds))

build/b0/%/final.gds: build/b0/%/final.def flow/gds.py $$(call b0_level_gds,$$*) $$(call b0_level_lefs,$$*)
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(ASAP7)/KLayout/asap7.lyt --lef $(call b0_level_lefs,$*) \
	  --gds $(call b0_level_gds,$*) --allow-empty 'fakeregfile_' --out $@ > build/b0/$*/gds.log 2>&1 || \
	  (tail -20 build/b0/$*/gds.log; exit 1)
	cat build/b0/$*/gds.log

b0: $(foreach level,$(LEVELS),build/b0/$(level)/final.gds) \
    $(foreach level,$(PARTITIONS),build/b0/$(level)/views/$(level)_tt.lib)

.PHONY: b0
.PRECIOUS: build/b0/%/final.odb build/b0/%/final.def build/b0/%/final.spef build/b0/%/final.gds \
    build/b0/%/round1/final.odb build/b0/%/round1/final.def build/b0/%/round1/final.spef \
    build/b0/%/round2/final.odb build/b0/%/round2/final.def build/b0/%/round2/final.spef
