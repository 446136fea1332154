BENCH_DIR := build/bench
BENCH_PERIOD_NS ?= 0.68
BENCH_RUNS := test=workload test=forks test=stall test=regions test=core_reset test=apb_reset \
	test=port_enable test=stream_config test=review test=random,seed=1 test=random,seed=2 \
	test=sweep test=link_reset test=link_reset,link_stages=19
BENCH_SOURCES := rtl/mtr_pkg.sv $(filter-out rtl/mtr_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
	macros/fakeregfile_128x64.sv model/mtr_model_pkg.sv tb/dodger_mtr_tb.sv tb/mtr_branch_credit_check.sv \
	tb/mtr_response_hold_check.sv
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(BENCH_DIR)/obj/dodger_mtr_tb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module dodger_mtr_tb \
		-j $(THREADS) --Mdir $(BENCH_DIR)/obj -o dodger_mtr_tb $(BENCH_SOURCES) $(BENCH_CELLS) \
		> $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# the bad input must fail on the sender's counter, not on a build error or the watchdog
$(BENCH_DIR)/link_reset_early_write_rejected.ok: $(BENCH_DIR)/obj/dodger_mtr_tb tests/cases/link_reset_early_write.f
	@rm -f $@
	@$(BENCH_DIR)/obj/dodger_mtr_tb $$(grep -v '^//' tests/cases/link_reset_early_write.f) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BENCH_DIR)/link_reset_early_write.log 2>&1; \
	verdict=$$(grep -v '^- ' $(BENCH_DIR)/link_reset_early_write.log | tail -1); \
	if [ "$$verdict" != "BENCH FAIL" ] || ! grep -q "sender counter" $(BENCH_DIR)/link_reset_early_write.log; then \
	  echo "FAIL bad input tests/cases/link_reset_early_write.f was not rejected on the sender's counter"; \
	  tail -20 $(BENCH_DIR)/link_reset_early_write.log; \
	  exit 1; \
	fi; \
	echo "bad input tests/cases/link_reset_early_write.f rejected as it must be:" \
	  "$$(grep -m1 'sender counter' $(BENCH_DIR)/link_reset_early_write.log)"; \
	touch $@

# each run is named after its plusargs, as sign-off names it
bench: $(BENCH_DIR)/obj/dodger_mtr_tb $(BENCH_DIR)/link_reset_early_write_rejected.ok
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		args=$$(echo $$run | tr ',' ' ' | sed 's/\([^ ]*\)/+\1/g'); \
		start=$$(date +%s%N); \
		$(BENCH_DIR)/obj/dodger_mtr_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
		tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1); \
		printf '%-24s %-10s %4d.%d s\n' "$$run" "$$verdict" $$((tenths / 10)) $$((tenths % 10)); \
		if [ "$$verdict" != "BENCH PASS" ]; then failed=1; fi; \
	done; \
	grep -h '^FIGURE output_gbps' $(BENCH_DIR)/test=workload.log || true; \
	exit $$failed
