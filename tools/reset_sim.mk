RESET_SIM_DIR := build/reset_sim
RESET_SIM_TIMEOUT ?= 600
RESET_SIM_SOURCES = rtl/mtr_pkg.sv $(filter-out rtl/mtr_pkg.sv,$(sort $(wildcard rtl/*.sv))) macros/fakeregfile_128x64.sv \
    tests/reset_x_tb.sv

# the clock gate instantiated by the RTL, with the latch primitive that its model uses
RESET_SIM_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_SEQ_RVT_TT_220101.v)

# one run of the bench in four states; arguments: extra arguments, log
reset_sim_run = \
	start=$$(date +%s); \
	timeout $(RESET_SIM_TIMEOUT) poppy sim --threads 2 --timescale 1ns/1ps --top reset_x_tb $(addprefix -v ,$(RESET_SIM_CELLS)) $(RESET_SIM_SOURCES) \
	  $(1) > $(2) 2>&1; \
	status=$$?; \
	seconds=$$(($$(date +%s) - start))

$(RESET_SIM_DIR)/reset_x.ok: $(RESET_SIM_SOURCES) $(RESET_SIM_CELLS) tools/reset_sim.mk
	@rm -f $@
	@mkdir -p $(RESET_SIM_DIR)
	@$(call reset_sim_run,,$(RESET_SIM_DIR)/reset_x.log); \
	grep -E "^(FAIL|RESET X)|after release|X or Z in" $(RESET_SIM_DIR)/reset_x.log; \
	echo "reset simulation: exit $$status after $$seconds s"; \
	if [ $$status -ne 0 ] || ! grep -q "^RESET X PASS" $(RESET_SIM_DIR)/reset_x.log; then \
	  tail -20 $(RESET_SIM_DIR)/reset_x.log; \
	  exit 1; \
	fi; \
	touch $@

# the bad input must fail on unknown outputs, not on a build error
$(RESET_SIM_DIR)/no_core_reset_rejected.ok: $(RESET_SIM_SOURCES) $(RESET_SIM_CELLS) tests/cases/reset_x_no_core_reset.f \
    tools/reset_sim.mk
	@rm -f $@
	@mkdir -p $(RESET_SIM_DIR)
	@$(call reset_sim_run,-f tests/cases/reset_x_no_core_reset.f,$(RESET_SIM_DIR)/no_core_reset.log); \
	if [ $$status -eq 0 ]; then \
	  echo "FAIL bad input tests/cases/reset_x_no_core_reset.f passed the reset check"; \
	  exit 1; \
	fi; \
	grep -q "^RESET X FAIL" $(RESET_SIM_DIR)/no_core_reset.log || { tail -20 $(RESET_SIM_DIR)/no_core_reset.log; exit 1; }; \
	echo "bad input tests/cases/reset_x_no_core_reset.f rejected as it must be after $$seconds s: $$(grep '^RESET X FAIL' $(RESET_SIM_DIR)/no_core_reset.log)"; \
	touch $@

# every port enable held at 0 from time 0, so that only the reset term opens the port gates
$(RESET_SIM_DIR)/ports_disabled.ok: $(RESET_SIM_SOURCES) $(RESET_SIM_CELLS) tools/reset_sim.mk
	@rm -f $@
	@mkdir -p $(RESET_SIM_DIR)
	@$(call reset_sim_run,+ports_disabled,$(RESET_SIM_DIR)/ports_disabled.log); \
	grep -E "^(FAIL|RESET X)|after release|X or Z in|held at 0" $(RESET_SIM_DIR)/ports_disabled.log; \
	echo "reset simulation with every port disabled: exit $$status after $$seconds s"; \
	if [ $$status -ne 0 ] || ! grep -q "^RESET X PASS" $(RESET_SIM_DIR)/ports_disabled.log; then \
	  tail -20 $(RESET_SIM_DIR)/ports_disabled.log; \
	  exit 1; \
	fi; \
	touch $@

# the bad input must fail on the flops behind the gates
$(RESET_SIM_DIR)/gates_closed_rejected.ok: $(RESET_SIM_SOURCES) $(RESET_SIM_CELLS) tests/cases/reset_x_gates_closed.f \
    tools/reset_sim.mk
	@rm -f $@
	@mkdir -p $(RESET_SIM_DIR)
	@$(call reset_sim_run,-f tests/cases/reset_x_gates_closed.f,$(RESET_SIM_DIR)/gates_closed.log); \
	if [ $$status -eq 0 ]; then \
	  echo "FAIL bad input tests/cases/reset_x_gates_closed.f passed the reset check"; \
	  exit 1; \
	fi; \
	grep -q "^RESET X FAIL" $(RESET_SIM_DIR)/gates_closed.log && \
	  grep -qE "^FAIL .* (write|read) enable: X or Z" $(RESET_SIM_DIR)/gates_closed.log || \
	  { tail -20 $(RESET_SIM_DIR)/gates_closed.log; exit 1; }; \
	echo "bad input tests/cases/reset_x_gates_closed.f rejected as it must be after $$seconds s:" \
	  "$$(grep -cE '^FAIL .* (write|read) enable: X or Z' $(RESET_SIM_DIR)/gates_closed.log) gated enables unknown"; \
	touch $@

reset-sim: $(RESET_SIM_DIR)/reset_x.ok $(RESET_SIM_DIR)/no_core_reset_rejected.ok $(RESET_SIM_DIR)/ports_disabled.ok \
    $(RESET_SIM_DIR)/gates_closed_rejected.ok

.PHONY: reset-sim
