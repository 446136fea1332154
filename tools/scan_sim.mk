.SECONDEXPANSION:

SCAN_SIM_DIR := build/scan_sim
SCAN_SIM_THREADS ?= 2
SCAN_SIM_TIMEOUT ?= 1200

# each level is taken routed, the top with its routed partitions
SCAN_SIM_STAGE ?= final
SCAN_SIM_PARTITION_STAGE ?= final
SCAN_SIM_PARTITIONS = mtr_port mtr_crossbar

# the PDK models its cells at the regular threshold voltage only, so the other two flavours get renamed copies
SCAN_SIM_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SIM_KIT_MODELS = $(addprefix $(SCAN_SIM_KIT)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_SIM_MODELS = $(SCAN_SIM_KIT_MODELS) $(SCAN_SIM_DIR)/cells/asap7_L.v $(SCAN_SIM_DIR)/cells/asap7_SL.v \
    macros/fakeregfile_128x64.sv

$(SCAN_SIM_DIR)/cells/asap7_%.v: $(SCAN_SIM_KIT_MODELS)
	mkdir -p $(@D)
	cat $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# a level's netlist written from its database: build/scan_sim/LEVEL/STAGE_netlist.v from build/LEVEL/STAGE.odb
scan_sim_write = LEVEL=$(1) DATABASE=$(2) NETLIST=$(3) $(4) laypnr -threads $(SCAN_SIM_THREADS) -no_splash -exit \
    tests/scan_netlist.tcl > $(3:.v=.log) 2>&1 || (tail -20 $(3:.v=.log); exit 1)

$(SCAN_SIM_DIR)/%_netlist.v: build/%.odb tests/scan_netlist.tcl flow/setup.tcl
	mkdir -p $(@D)
	$(call scan_sim_write,$(*D),$<,$@)

$(SCAN_SIM_DIR)/mtr_port/faults_netlist.v: build/mtr_port/place.odb tests/cases/mtr_port_scan_faults.tcl \
    tests/scan_netlist.tcl flow/setup.tcl
	mkdir -p $(@D)
	$(call scan_sim_write,mtr_port,$<,$@,CASE=tests/cases/mtr_port_scan_faults.tcl)

.PRECIOUS: $(SCAN_SIM_DIR)/%_netlist.v

# netlists and stitching records of a level, the top's with its partitions
scan_sim_top = $(filter dodger_mtr,$(1))
scan_sim_netlists = $(SCAN_SIM_DIR)/$(1)/$(SCAN_SIM_STAGE)_netlist.v \
    $(if $(scan_sim_top),$(foreach level,$(SCAN_SIM_PARTITIONS),$(SCAN_SIM_DIR)/$(level)/$(SCAN_SIM_PARTITION_STAGE)_netlist.v))
scan_sim_stitched = $(foreach level,$(1) $(if $(scan_sim_top),$(SCAN_SIM_PARTITIONS)),$(level)=build/$(level)/place.log)

# shift mode: scan enable and scan mode high, both resets released, every clock on the one shift clock
scan_sim_clocks = core_clk $(if $(scan_sim_top),apb_pclk)
scan_sim_held = core_rst_n scan_en scan_mode $(if $(scan_sim_top),apb_presetn)

# trace, simulation and check of one netlist set; arguments: level, netlists, stitching records, work folder
scan_sim_run = \
	work=$(4); \
	rm -rf $$work; \
	mkdir -p $$work; \
	start=$$(date +%s); \
	python3 tests/scan_chains.py trace --top $(1) $(addprefix --netlist ,$(2)) $(addprefix --stitched ,$(3)) \
	  $(addprefix --clock ,$(call scan_sim_clocks,$(1))) $(addprefix --high ,$(call scan_sim_held,$(1))) \
	  --out $$work > $$work/trace.log 2>&1 || { cat $$work/trace.log; exit 1; }; \
	traced=$$(date +%s); \
	timeout $(SCAN_SIM_TIMEOUT) poppy sim -nospecify --timescale 1ns/10ps --threads $(SCAN_SIM_THREADS) +incdir+$$work --top scan_shift_tb \
	  $(addprefix -v ,$(SCAN_SIM_MODELS)) $(2) tests/scan_shift_tb.sv +trace=$$work/shift.trace \
	  > $$work/sim.log 2>&1 || { tail -20 $$work/sim.log; exit 1; }; \
	simulated=$$(date +%s); \
	python3 tests/scan_chains.py check $$work/chains.json $$work/shift.trace > $$work/report.txt 2>&1; \
	status=$$?; \
	grep -E "FAIL" $$work/report.txt | grep -v "^SCAN SHIFT" | head -40; \
	grep "^SCAN SHIFT" $$work/report.txt || tail -5 $$work/report.txt; \
	echo "$(1): trace $$((traced - start)) s, simulation $$((simulated - traced)) s"

$(SCAN_SIM_DIR)/%/$(SCAN_SIM_STAGE)_shift.ok: $$(call scan_sim_netlists,$$*) $(SCAN_SIM_MODELS) tests/scan_chains.py \
    tests/scan_shift_tb.sv tools/scan_sim.mk
	@rm -f $@
	@$(call scan_sim_run,$*,$(call scan_sim_netlists,$*),$(call scan_sim_stitched,$*),$(SCAN_SIM_DIR)/$*/$(SCAN_SIM_STAGE)_shift); \
	cp $(SCAN_SIM_DIR)/$*/$(SCAN_SIM_STAGE)_shift/report.txt $(SCAN_SIM_DIR)/$*/$(SCAN_SIM_STAGE)_shift.txt; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	touch $@

# the bad input must fail: crossed, cut, lengthened and shortened chains in the placed port. its chains' verdicts go to
# build/scan_sim/mtr_port/faults_shift.log, and the check's own verdict line is printed with the rejection
$(SCAN_SIM_DIR)/mtr_port/faults_rejected.ok: $(SCAN_SIM_DIR)/mtr_port/faults_netlist.v $(SCAN_SIM_MODELS) \
    tests/scan_chains.py tests/scan_shift_tb.sv tools/scan_sim.mk
	@rm -f $@
	@( $(call scan_sim_run,mtr_port,$<,mtr_port=build/mtr_port/place.log,$(SCAN_SIM_DIR)/mtr_port/faults_shift); \
	  exit $$status ) > $(SCAN_SIM_DIR)/mtr_port/faults_shift.log 2>&1; \
	if [ $$? -eq 0 ]; then \
	  echo "FAIL bad input tests/cases/mtr_port_scan_faults.tcl passed the scan shift check"; \
	  exit 1; \
	fi; \
	verdict=$$(grep "^SCAN SHIFT FAIL" $(SCAN_SIM_DIR)/mtr_port/faults_shift/report.txt) || \
	  { echo "FAIL bad input tests/cases/mtr_port_scan_faults.tcl: no verdict of the scan shift check"; \
	    tail -20 $(SCAN_SIM_DIR)/mtr_port/faults_shift.log; exit 1; }; \
	echo "bad input tests/cases/mtr_port_scan_faults.tcl rejected as it must be: $$verdict"; \
	touch $@

scan-sim: $(foreach level,$(LEVELS),$(SCAN_SIM_DIR)/$(level)/$(SCAN_SIM_STAGE)_shift.ok) \
    $(SCAN_SIM_DIR)/mtr_port/faults_rejected.ok

.PHONY: scan-sim
