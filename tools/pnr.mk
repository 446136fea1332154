THREADS ?= 4
PNR = PNR_TOOL_SETTINGS=tools/pnr_settings.tcl laypnr -threads $(THREADS) -no_splash -exit
PARTITIONS = mtr_port mtr_crossbar
FLOW_COMMON = flow/setup.tcl flow/die.tcl tools/pnr_settings.tcl

# each stage restarts from the database of the one before; its log stays beside it
pnr_run = LEVEL=$(1) $(2) $(PNR) $(3) > $(4) 2>&1 || (tail -40 $(4); exit 1)

.SECONDEXPANSION:

build/%/floorplan.odb build/%/floorplan.lef &: build/%/synth.v constraints/%.func.sdc flow/floorplan.tcl flow/pins.tcl \
    $(FLOW_COMMON) flow/$$*/floorplan.tcl
	$(call pnr_run,$*,,flow/floorplan.tcl,build/$*/floorplan.log)
	grep -E "outline|utilization|centre line|channels|die " build/$*/floorplan.log

build/mtr_crossbar/floorplan.odb: build/mtr_port/floorplan.lef

build/dodger_mtr/floorplan.odb: $(foreach level,$(PARTITIONS),build/$(level)/views/$(level).lef build/$(level)/views/$(level)_ss.lib)

build/%/scan.odb: build/%/floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call pnr_run,$*,,flow/scan_swap.tcl,build/$*/scan.log)

build/%/grid.odb: build/%/scan.odb flow/power_grid.tcl $(FLOW_COMMON) $$(wildcard flow/$$*/power_grid.tcl)
	$(call pnr_run,$*,,flow/power_grid.tcl,build/$*/grid.log)

build/%/place.odb build/%/place.def &: build/%/grid.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) \
    $$(wildcard flow/$$*/place.tcl)
	$(call pnr_run,$*,,flow/place.tcl,build/$*/place.log)
	grep -E "^(Design area|worst slack|tns)|^stitched" build/$*/place.log

# partition views for the top, from the routed and extracted layout: one session a corner, from the SDC without its
# driving cell
define partition_views
build/$(1)/views/$(1).lef build/$(1)/views/$(1)_ss.lib &: build/$(1)/final.odb build/$(1)/final.spef flow/views.tcl \
    constraints/$(1).func.sdc
	$$(call pnr_run,$(1),CORNER=SS SDC_NO_DRIVING_CELL=1,flow/views.tcl,build/$(1)/views_ss.log)

build/$(1)/views/$(1)_ff.lib: build/$(1)/final.odb build/$(1)/final.spef flow/views.tcl constraints/$(1).func.sdc
	$$(call pnr_run,$(1),CORNER=FF SDC_NO_DRIVING_CELL=1,flow/views.tcl,build/$(1)/views_ff.log)

build/$(1)/views/$(1)_tt.lib: build/$(1)/final.odb build/$(1)/final.spef flow/views.tcl constraints/$(1).func.sdc
	$$(call pnr_run,$(1),CORNER=TT SDC_NO_DRIVING_CELL=1,flow/views.tcl,build/$(1)/views_tt.log)
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_views,$(level))))

views: $(foreach level,$(PARTITIONS),build/$(level)/views/$(level).lef build/$(level)/views/$(level)_ss.lib \
    build/$(level)/views/$(level)_ff.lib build/$(level)/views/$(level)_tt.lib)

# the router draws no pictures: OpenROAD reads the placed or the finished DEF
define picture
build/%/$(1).png: build/%/$(1).def flow/image.tcl
	LEVEL=$$* STAGE=$(1) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > build/$$*/image_$(1).log 2>&1 || \
	  (tail -20 build/$$*/image_$(1).log; exit 1)
endef
$(foreach stage,place final,$(eval $(call picture,$(stage))))

pictures: $(foreach level,$(LEVELS),build/$(level)/place.png)

.PHONY: views pictures
.PRECIOUS: build/%/floorplan.odb build/%/floorplan.lef build/%/scan.odb build/%/grid.odb build/%/place.odb build/%/place.def

# the floorplan and scan targets, held to the start and the placed database of every level, and once to a bad input
check-floorplan: $(foreach level,$(LEVELS),build/$(level)/scan.odb build/$(level)/place.odb)
	@failed=0; \
	for level in $(LEVELS); do \
	  for stage in start placed; do \
	    database=build/$$level/scan.odb; \
	    if [ $$stage = placed ]; then database=build/$$level/place.odb; fi; \
	    LEVEL=$$level STAGE=$$stage DATABASE=$$database laypnr -no_splash -exit tests/check_floorplan.tcl \
	      > build/$$level/check_$$stage.log 2>&1 || failed=1; \
	    grep -E "^(FAIL|FLOORPLAN CHECK)" build/$$level/check_$$stage.log || { echo "$$level $$stage: no verdict"; failed=1; }; \
	  done; \
	done; \
	if LEVEL=mtr_port STAGE=placed DATABASE=build/mtr_port/place.odb CASE=tests/cases/mtr_port_turned_sram.tcl \
	    laypnr -no_splash -exit tests/check_floorplan.tcl > build/mtr_port/check_case.log 2>&1; then \
	  echo "FAIL bad input tests/cases/mtr_port_turned_sram.tcl passed the check"; failed=1; \
	else \
	  echo "bad input tests/cases/mtr_port_turned_sram.tcl rejected as it must be: $$(grep -c '^FAIL' build/mtr_port/check_case.log) checks failed"; \
	fi; \
	exit $$failed

.PHONY: check-floorplan

# clock tree, routing and the finished layout, each stage on the database of the one before
STAGE_COMMON = $(FLOW_COMMON) flow/corners.tcl tools/pnr_closing.tcl
stage_run = LEVEL=$(1) $(2) PNR_TOOL_SETTINGS=tools/pnr_closing.tcl laypnr -threads $(THREADS) -no_splash -exit $(3) > $(4) 2>&1 || \
  (tail -40 $(4); exit 1)

# the router's tree builder spends skew on slack unless it is bounded, and port registers must stay within 30 ps of the mean
TREE_OPTIONS = -max_skew 25

build/%/cts.odb: build/%/place.odb flow/cts.tcl $(STAGE_COMMON) $$(wildcard flow/$$*/cts.tcl)
	$(call stage_run,$*,PNR_TREE_OPTIONS="$(TREE_OPTIONS)",flow/cts.tcl,build/$*/cts.log)
	grep -E "^(SRAMs|registered outputs|Design area|worst slack|tns)" build/$*/cts.log

build/dodger_mtr/cts.odb: $(foreach level,$(PARTITIONS),build/$(level)/views/$(level)_ff.lib)

build/%/route.odb: build/%/cts.odb flow/route.tcl $(STAGE_COMMON) $$(wildcard flow/$$*/route.tcl flow/$$*/inputs.tcl)
	$(call stage_run,$*,,flow/route.tcl,build/$*/route.log)
	grep -E "^(worst slack|tns|router violations)|GRT-9010" build/$*/route.log

.PRECIOUS: build/%/cts.odb build/%/route.odb

# the extraction keeps a route that the router left with faults, so that its timing and views can still be read
EXTRACT_OPTIONS = -allow_connection_faults

build/%/final.odb build/%/final.def build/%/final.v build/%/final.spef &: build/%/route.odb flow/final.tcl flow/summary.tcl \
    $(STAGE_COMMON) $$(wildcard flow/$$*/final.tcl flow/$$*/inputs.tcl)
	$(call stage_run,$*,PNR_EXTRACT_OPTIONS="$(EXTRACT_OPTIONS)",flow/final.tcl,build/$*/final.log)
	grep -E "^(worst slack|tns|final:)" build/$*/final.log

# GDS: the finished DEF with the library's drawn cells, and at the top the partitions' own GDS; the SRAM model has no
# layout and stays an empty cell
PYTHON_EXE ?= python3
ASAP7 = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(ASAP7)/lef/fakeregfile_128x64.lef
CELL_GDS = $(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
level_lefs = $(CELL_LEFS) $(if $(filter dodger_mtr,$(1)),$(foreach level,$(PARTITIONS),build/$(level)/views/$(level).lef))
level_gds = $(CELL_GDS) $(if $(filter dodger_mtr,$(1)),$(foreach level,$(PARTITIONS),build/$(level)/final.gds))

build/%/final.gds: build/%/final.def flow/gds.py $$(call level_gds,$$*)
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(ASAP7)/KLayout/asap7.lyt --lef $(call level_lefs,$*) \
	  --gds $(call level_gds,$*) --allow-empty 'fakeregfile_' --out $@ > build/$*/gds.log 2>&1 || (tail -20 build/$*/gds.log; exit 1)
	cat build/$*/gds.log

finish: $(foreach level,$(LEVELS),build/$(level)/final.gds build/$(level)/final.png)

.PHONY: finish
.PRECIOUS: build/%/final.odb build/%/final.def build/%/final.v build/%/final.spef build/%/final.gds

# the routed layout of every level: constraints, macros, supplies, wires, router violations and slack, and once a bad input
check-flow: $(foreach level,$(LEVELS),build/$(level)/final.odb build/$(level)/final.spef)
	@failed=0; \
	for level in $(LEVELS); do \
	  LEVEL=$$level DATABASE=build/$$level/final.odb SPEF=build/$$level/final.spef LOG=build/$$level/final.log \
	    DRC=build/$$level/reports/route_drc.rpt laypnr -threads $(THREADS) -no_splash -exit tests/check_flow.tcl \
	    > build/$$level/check_flow.log 2>&1 || failed=1; \
	  grep -E "^(FAIL|open|FLOW CHECK)" build/$$level/check_flow.log || { echo "$$level: no verdict"; failed=1; }; \
	done; \
	if LEVEL=mtr_crossbar DATABASE=build/mtr_crossbar/final.odb SPEF=build/mtr_crossbar/final.spef \
	    LOG=build/mtr_crossbar/final.log DRC=build/mtr_crossbar/reports/route_drc.rpt CASE=tests/cases/mtr_crossbar_open_wires.tcl \
	    laypnr -threads $(THREADS) -no_splash -exit tests/check_flow.tcl > build/mtr_crossbar/check_flow_case.log 2>&1; then \
	  echo "FAIL bad input tests/cases/mtr_crossbar_open_wires.tcl passed the check"; failed=1; \
	else \
	  echo "bad input tests/cases/mtr_crossbar_open_wires.tcl rejected as it must be: $$(grep -c '^FAIL' build/mtr_crossbar/check_flow_case.log) checks failed"; \
	fi; \
	exit $$failed

.PHONY: check-flow
