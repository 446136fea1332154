TARGET_STAGE ?= final
TOP_STAGE ?= $(TARGET_STAGE)
TARGETS_OUT = build/targets
FLAT_OUT = build/flat
TOP_IR_OUT = build/top_ir

# a check writes its log and figures under its name, and fails when it leaves no verdict or figure line. a target
# that misses its limit while signoff/pending lists it prints MISS with its figure, and fails nothing
define run_check
check() { \
  name=$$1; shift; rm -f $$out/$$name.txt; \
  env FIGURES=$$out/$$name.txt "$$@" > $$out/$$name.log 2>&1 || failed=1; \
  grep -E "^(PASS|FAIL|MISS|FIGURE) " $$out/$$name.log || \
    { echo "FAIL $$name: no verdict, see $$out/$$name.log"; failed=1; }; \
}
endef

# a bad input must fail its own target on what was measured, since a missing input proves nothing about the case. it
# runs with an empty pending list, so that no listed miss stands for its failure
define expect_failure
expect() { \
  name=$$1; target=$$2; shift 2; \
  env FIGURES=$$out/$$name.txt PENDING= "$$@" > $$out/$$name.log 2>&1; \
  verdict=$$(grep "^FAIL $$target:" $$out/$$name.log); \
  if [ -n "$$verdict" ] && ! echo "$$verdict" | grep -q "does not exist"; then \
    echo "bad input $$name rejected, as it must be: $$verdict"; \
  else \
    echo "FAIL bad input $$name was not rejected by $$target, see $$out/$$name.log"; failed=1; \
  fi; \
}
endef

# the targets that sign-off does not measure, read from the databases that exist without rebuilding any
targets:
	@out=$(TARGETS_OUT); mkdir -p $$out; failed=0; \
	$(run_check); \
	for level in $(LEVELS); do \
	  stage=$(TARGET_STAGE); \
	  if [ $$level = dodger_mtr ]; then stage=$(TOP_STAGE); fi; \
	  spef=; \
	  if [ $$stage = final ]; then spef=build/$$level/final.spef; fi; \
	  check $$level.cells env LEVEL=$$level DATABASE=build/$$level/$$stage.odb $(PNR) tests/target_cells.tcl; \
	  for corner in SS FF; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    check $$level.clock_$$lower env LEVEL=$$level CORNER=$$corner DATABASE=build/$$level/$$stage.odb SPEF=$$spef \
	      $(PNR) tests/target_clock.tcl; \
	  done; \
	  if [ $$level = dodger_mtr ]; then \
	    check $$level.channels env DATABASE=build/$$level/$$stage.odb $(PNR) tests/target_channels.tcl; \
	    check $$level.ir tclsh tests/target_ir.tcl; \
	  else \
	    check $$level.utilization_start env LEVEL=$$level STAGE=start DATABASE=build/$$level/scan.odb \
	      $(PNR) tests/target_utilization.tcl; \
	    check $$level.utilization_final env LEVEL=$$level STAGE=final DATABASE=build/$$level/$$stage.odb \
	      $(PNR) tests/target_utilization.tcl; \
	  fi; \
	  cat $$(ls $$out/$$level.*.txt 2>/dev/null) > $$out/$$level.txt; \
	done; \
	exit $$failed

# revision B0's SLVT and hold-buffer shares, read from the ECO's layouts
targets-b0:
	@out=build/targets_b0; mkdir -p $$out; failed=0; \
	$(run_check); \
	for level in $(LEVELS); do \
	  check $$level.cells env LEVEL=$$level DATABASE=build/b0/$$level/final.odb TARGETS=$$out $(PNR) tests/target_cells.tcl; \
	done; \
	exit $$failed

# each target check once on a bad input
targets-cases:
	@out=$(TARGETS_OUT)/cases; mkdir -p $$out; failed=0; \
	$(expect_failure); \
	port=build/mtr_port/$(TARGET_STAGE).odb; \
	LEVEL=mtr_port DATABASE=build/mtr_port/missing.odb $(PNR) tests/target_cells.tcl > $$out/missing_database.log 2>&1; \
	if verdict=$$(grep "^FAIL slvt: .* does not exist" $$out/missing_database.log); then \
	  echo "bad input missing_database rejected as it must be: $$verdict"; \
	else \
	  echo "FAIL bad input missing_database was not rejected, see $$out/missing_database.log"; failed=1; \
	fi; \
	expect mtr_port_slvt_swap slvt env LEVEL=mtr_port DATABASE=$$port CASE=tests/cases/mtr_port_slvt_swap.tcl \
	  $(PNR) tests/target_cells.tcl; \
	extra=$$out/extra_hold_buffers; mkdir -p $$extra; cp $(TARGETS_OUT)/mtr_crossbar.cells.txt $$extra/; \
	env FIGURES=$$extra/mtr_port.cells.txt LEVEL=mtr_port DATABASE=$$port CASE=tests/cases/mtr_port_extra_hold_buffers.tcl \
	  $(PNR) tests/target_cells.tcl > $$extra/mtr_port.log 2>&1; \
	expect mtr_port_extra_hold_buffers chip_hold_buffers env LEVEL=dodger_mtr DATABASE=build/dodger_mtr/$(TOP_STAGE).odb \
	  TARGETS=$$extra $(PNR) tests/target_cells.tcl; \
	expect mtr_port_grown_netlist utilization_start env LEVEL=mtr_port STAGE=start DATABASE=build/mtr_port/scan.odb \
	  CASE=tests/cases/mtr_port_grown_netlist.tcl $(PNR) tests/target_utilization.tcl; \
	expect mtr_port_weak_clock_leaf skew_ss env LEVEL=mtr_port CORNER=SS DATABASE=$$port \
	  SPEF=$$([ $(TARGET_STAGE) = final ] && echo build/mtr_port/final.spef) \
	  CASE=tests/cases/mtr_port_weak_clock_leaf.tcl $(PNR) tests/target_clock.tcl; \
	expect dodger_mtr_wide_channel channels env DATABASE=build/dodger_mtr/$(TOP_STAGE).odb \
	  CASE=tests/cases/dodger_mtr_wide_channel.tcl $(PNR) tests/target_channels.tcl; \
	runs=$$out/ir_over_budget; rm -rf $$runs; cp -r tests/cases/ir_over_budget $$runs; \
	for level in $(LEVELS); do touch $$runs/$$level/final.def; done; sleep 1; touch $$runs/*/report.json; \
	expect ir_over_budget ir_share env SIGNOFF_RUNS=$$runs LAYOUTS=$$runs tclsh tests/target_ir.tcl; \
	expect ir_no_report ir_share env SIGNOFF_RUNS=$$out/no_runs tclsh tests/target_ir.tcl; \
	exit $$failed

# flat timing of the routed levels, one mode and corner a session
flat-timing:
	@out=$(FLAT_OUT); mkdir -p $$out; failed=0; \
	$(run_check); \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    check $${mode}_$$(echo $$corner | tr A-Z a-z) env MODE=$$mode CORNER=$$corner $(PNR) tests/flat_timing.tcl; \
	  done; \
	done; \
	tclsh tests/flat_summary.tcl $$out > $$out/summary.txt || failed=1; \
	cat $$out/summary.txt; \
	exit $$failed

# a copy's parasitics read onto the wrong instance must leave nets unannotated
flat-timing-case:
	@out=$(FLAT_OUT)/cases; mkdir -p $$out; failed=0; \
	$(expect_failure); \
	expect swapped_copy annotation env MODE=func CORNER=SS CASE=tests/cases/flat_swapped_copy.tcl \
	  $(PNR) tests/flat_timing.tcl; \
	exit $$failed

# the top's own IR drop with each partition's current drawn along its supply pins, at the sign-off powers
top-ir:
	@out=$(TOP_IR_OUT); mkdir -p $$out; failed=0; \
	$(run_check); \
	check ir_top_spread env LEVEL=dodger_mtr CORNER=TT TOP_IR_OUT=$$out $(PNR) tests/top_ir.tcl; \
	exit $$failed

# the partitions drawing ten times their power must fail it
top-ir-case:
	@out=$(TOP_IR_OUT)/cases; mkdir -p $$out; failed=0; \
	$(expect_failure); \
	expect partition_power_tenfold ir_top_spread env LEVEL=dodger_mtr CORNER=TT TOP_IR_OUT=$$out \
	  CASE=tests/cases/dodger_mtr_partition_power_tenfold.tcl $(PNR) tests/top_ir.tcl; \
	exit $$failed

# sign-off's top IR drop split along its path to a bump, from that run's own current and voltage files, and a cut
# current file that must fail it
IR_PATH = $(PYTHON_EXE) tests/ir_path.py --layout build/dodger_mtr/final.def --view build/mtr_port/views/mtr_port.lef \
  --view build/mtr_crossbar/views/mtr_crossbar.lef
ir-path:
	@out=$(TOP_IR_OUT); mkdir -p $$out; failed=0; \
	$(IR_PATH) --analysis build/signoff/dodger_mtr/ir VDD VSS > $$out/ir_path.txt 2>&1 || failed=1; \
	cat $$out/ir_path.txt; \
	if $(IR_PATH) --analysis tests/cases/ir_path_truncated VDD VSS > $$out/ir_path_case.txt 2>&1; then \
	  echo "FAIL bad input tests/cases/ir_path_truncated was not rejected"; failed=1; \
	else \
	  grep "^FAIL" $$out/ir_path_case.txt | sed 's|^|bad input tests/cases/ir_path_truncated rejected as it must be: |'; \
	fi; \
	exit $$failed

.PHONY: targets targets-b0 targets-cases flat-timing flat-timing-case top-ir top-ir-case ir-path
