BENCH_SIM_DIR := build/bench_sim
BENCH_SIM_TIMEOUT ?= 600
BENCH_SIM_SOURCES = rtl/mtr_pkg.sv $(filter-out rtl/mtr_pkg.sv,$(sort $(wildcard rtl/*.sv))) macros/fakeregfile_128x64.sv \
    model/mtr_model_pkg.sv tb/dodger_mtr_tb.sv tb/mtr_branch_credit_check.sv
BENCH_SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The bad input must stop at the assertion inside the design, before any check of the bench at the pins. The run
# ends at the first error.
$(BENCH_SIM_DIR)/branch_credit_ignored_rejected.ok: $(BENCH_SIM_SOURCES) tests/cases/branch_credit_ignored.sv \
    tools/bench_sim.mk
	@rm -f $@
	@mkdir -p $(BENCH_SIM_DIR)
	@start=$$(date +%s); \
	timeout $(BENCH_SIM_TIMEOUT) poppy sim --threads 2 --timescale 1ns/1ps --stop-after-errors 1 --top dodger_mtr_tb \
	  -v $(BENCH_SIM_CELLS) $(BENCH_SIM_SOURCES) tests/cases/branch_credit_ignored.sv +test=stall \
	  +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_SIM_DIR)/branch_credit_ignored.log 2>&1; \
	status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	if [ $$status -eq 0 ]; then \
	  echo "FAIL bad input tests/cases/branch_credit_ignored.sv passed the bench"; \
	  exit 1; \
	fi; \
	grep -m1 "^ERROR" $(BENCH_SIM_DIR)/branch_credit_ignored.log | grep -q "granted without a credit" || \
	  { tail -20 $(BENCH_SIM_DIR)/branch_credit_ignored.log; exit 1; }; \
	echo "bad input tests/cases/branch_credit_ignored.sv rejected as it must be after $$seconds s:" \
	  "$$(grep -m1 'granted without a credit' $(BENCH_SIM_DIR)/branch_credit_ignored.log)"; \
	touch $@

bench: $(BENCH_SIM_DIR)/branch_credit_ignored_rejected.ok

# the bad input must fail on the round robin of output 7, which the order checks of test=forks see first
$(BENCH_SIM_DIR)/output7_fixed_priority_rejected.ok: $(BENCH_SIM_SOURCES) tests/cases/output7_fixed_priority.sv \
    tools/bench_sim.mk
	@rm -f $@
	@mkdir -p $(BENCH_SIM_DIR)
	@timeout $(BENCH_SIM_TIMEOUT) poppy sim --threads 2 --timescale 1ns/1ps --top dodger_mtr_tb \
	  -v $(BENCH_SIM_CELLS) $(BENCH_SIM_SOURCES) tests/cases/output7_fixed_priority.sv +test=forks \
	  +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_SIM_DIR)/output7_fixed_priority.log 2>&1; \
	verdict=$$(grep -v '^- ' $(BENCH_SIM_DIR)/output7_fixed_priority.log | tail -1); \
	if [ "$$verdict" != "BENCH FAIL" ]; then \
	  echo "FAIL bad input tests/cases/output7_fixed_priority.sv was not rejected"; \
	  tail -20 $(BENCH_SIM_DIR)/output7_fixed_priority.log; \
	  exit 1; \
	fi; \
	grep -m1 "^ERROR" $(BENCH_SIM_DIR)/output7_fixed_priority.log | grep -q "output 7: .* round robin gives" || \
	  { grep -m5 "^ERROR" $(BENCH_SIM_DIR)/output7_fixed_priority.log; exit 1; }; \
	echo "bad input tests/cases/output7_fixed_priority.sv rejected as it must be:" \
	  "$$(grep -m1 '^ERROR' $(BENCH_SIM_DIR)/output7_fixed_priority.log)"; \
	touch $@

bench: $(BENCH_SIM_DIR)/output7_fixed_priority_rejected.ok

# one bit of one branch counter's increment stuck at 0, applied to the RTL by a sed script that must change exactly
# one line: the run must fail on the first read of that counter's CREDIT word (input 4, stream 5, branch 2) in the
# counter ranges of test=regions
$(BENCH_SIM_DIR)/credit_up_bit_stuck_rejected.ok: $(BENCH_SIM_SOURCES) tests/cases/credit_up_bit_stuck.sed \
    tools/bench_sim.mk
	@rm -f $@
	@mkdir -p $(BENCH_SIM_DIR)
	@sed -f tests/cases/credit_up_bit_stuck.sed rtl/mtr_port_branch_credit.sv \
	  > $(BENCH_SIM_DIR)/credit_up_bit_stuck.sv; \
	changed=$$(diff rtl/mtr_port_branch_credit.sv $(BENCH_SIM_DIR)/credit_up_bit_stuck.sv | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "FAIL bad input tests/cases/credit_up_bit_stuck.sed changed $$changed lines, not 1"; exit 1; fi; \
	timeout $(BENCH_SIM_TIMEOUT) poppy sim --threads 2 --timescale 1ns/1ps --top dodger_mtr_tb \
	  -v $(BENCH_SIM_CELLS) \
	  $(patsubst rtl/mtr_port_branch_credit.sv,$(BENCH_SIM_DIR)/credit_up_bit_stuck.sv,$(BENCH_SIM_SOURCES)) \
	  +test=regions +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_SIM_DIR)/credit_up_bit_stuck.log 2>&1; \
	verdict=$$(grep -v '^- ' $(BENCH_SIM_DIR)/credit_up_bit_stuck.log | tail -1); \
	if [ "$$verdict" != "BENCH FAIL" ]; then \
	  echo "FAIL bad input tests/cases/credit_up_bit_stuck.sed was not rejected"; \
	  tail -20 $(BENCH_SIM_DIR)/credit_up_bit_stuck.log; \
	  exit 1; \
	fi; \
	grep -m1 "^ERROR" $(BENCH_SIM_DIR)/credit_up_bit_stuck.log | grep -q "read of 82a8: " || \
	  { grep -m5 "^ERROR" $(BENCH_SIM_DIR)/credit_up_bit_stuck.log; exit 1; }; \
	echo "bad input tests/cases/credit_up_bit_stuck.sed rejected as it must be:" \
	  "$$(grep -m1 '^ERROR' $(BENCH_SIM_DIR)/credit_up_bit_stuck.log)"; \
	touch $@

bench: $(BENCH_SIM_DIR)/credit_up_bit_stuck_rejected.ok
