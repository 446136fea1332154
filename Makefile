LEVELS := mtr_port mtr_crossbar dodger_mtr
THREADS ?= 4
SIGNOFF_CORES ?= 4

.PHONY: all synth place bench model ci ci-function ci-early signoff signoff-a0 signoff-b0 signoff-checks clean

all: place

include tools/synth.mk
include tools/pnr.mk
include tools/eco.mk
include tools/handoff.mk
include tools/equivalence.mk
include tools/scan_sim.mk
include tools/reset_sim.mk
include tools/bench_sim.mk
include tools/credit_wrap.mk
include tb/tb.mk
include formal/model.mk
include tests/targets.mk

synth: $(foreach level,$(LEVELS),build/$(level)/synth.v)

place: $(foreach level,$(LEVELS),build/$(level)/place.odb)

# checks of every landing: function at every level, the flow at full size through routing and GDS with its checks,
# the early sign-off on each placed database, equivalence of the routed netlist, the floorplan and scan targets, the
# scan shift, the outputs after reset, and the port's branch counters beyond configuration rule 3
ci: ci-function credit-wrap finish check-flow ci-early equivalence check-floorplan scan-sim reset-sim

# coverage and mutants are drawn at the top, whose RTL holds every module; the partitions run the same bench where
# they stand
ci-function:
	@failed=0; \
	for level in $(LEVELS); do \
	  checks=lock,design,bench; \
	  if [ $$level = dodger_mtr ]; then checks=$$checks,coverage,mutants; fi; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --only $$checks --out build/ci/$$level.function \
	    || failed=1; \
	done; \
	exit $$failed

ci-early: place views
	@failed=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --early build/$$level/place.def --out build/ci/$$level.early \
	    || failed=1; \
	done; \
	exit $$failed

# every level from a clean checkout to GDS, the whole sign-off of each, revision B0 by its ECO from A0's layouts and
# sign-off parasitics with its own sign-off, and the project's own checks. each level's report lands in
# build/signoff/NAME, where the top's run finds its partitions' verdicts. with make -j the runs that don't wait on each
# other go side by side. at the end a summary gives each level's verdict with every unmet item and its figure, and the
# checks' listed misses. make signoff exits 0 when every level's sign-off exits 0 (SIGNOFF PASS, or OPEN, whose misses
# are all on the pending list) and the checks pass, with each miss of theirs on the pending list; only SIGNOFF PASS is
# signed off
signoff: signoff-a0 signoff-b0 signoff-checks
	@failed=0; \
	$(PYTHON_EXE) tests/signoff_summary.py build/signoff $(SIGNOFF_NAMES) --checks build/signoff/checks.log || failed=1; \
	for name in $(SIGNOFF_NAMES) checks; do \
	  status=$$(cat build/signoff/$$name.status); \
	  if [ "$$status" != 0 ]; then echo "FAIL $$name: exited with status $$status"; failed=1; fi; \
	done; \
	exit $$failed

# the project's checks read A0's layouts and the top's whole A0 run (IR share and path), and B0's layouts, but no
# report of B0, so they run beside B0's whole sign-off; their output lands in build/signoff/checks.log and their exit
# status in build/signoff/checks.status
SIGNOFF_CHECKS = bench credit-wrap check-flow equivalence scan-sim reset-sim targets targets-cases targets-b0 flat-timing \
  flat-timing-case top-ir top-ir-case ir-path handoff
signoff-checks: | build/signoff/dodger_mtr.status b0
	@{ $(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) 2>&1; echo $$? > build/signoff/checks.status; } \
	  | tee build/signoff/checks.log

# a level's whole sign-off is run again when its configuration, the pending list, its layout or its sources change. the
# run's exit status lands in build/signoff/NAME.status, so that a level that does not pass stops neither the runs of
# the other levels nor the top's, whose levels check reads the partitions' reports; delete the file to run it again
SIGNOFF_NAMES := $(LEVELS) $(addsuffix _b0,$(LEVELS))
# SIGNOFF_RECORD=--record writes each run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=
SIGNOFF_SOURCES := $(wildcard rtl/*.sv rtl/*.svh tb/*.sv macros/* model/* designs/*) signoff/pending

# $(1) the level, $(2) the configuration's name, $(3) the layout folder
define signoff_level
build/signoff/$(2).status: signoff/$(2).toml signoff/$(1).limits.toml signoff/$(1).design.toml $$(SIGNOFF_SOURCES) \
    $$(wildcard constraints/$(1).*.sdc) $(if $(filter %_b0,$(2)),constraints/b0.sdc) build/$(1)/synth.v \
    $(3)/final.def $(3)/final.gds
	@mkdir -p build/signoff; rm -f $$@; \
	signoff run signoff/$(2).toml -j $$(SIGNOFF_CORES) $$(SIGNOFF_RECORD) --out build/signoff/$(2) > build/signoff/$(2).log 2>&1; \
	echo $$$$? > $$@; cat build/signoff/$(2).log
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_level,$(level),$(level),build/$(level))))
$(foreach level,$(LEVELS),$(eval $(call signoff_level,$(level),$(level)_b0,build/b0/$(level))))

# the top reads its partitions' views, and their reports in its levels check
partition_views = $(foreach corner,ss tt ff,$(1)/views/$(2)_$(corner).lib) $(1)/views/$(2).lef
build/signoff/dodger_mtr.status: $(foreach level,$(PARTITIONS),build/signoff/$(level).status \
    $(call partition_views,build/$(level),$(level)))
build/signoff/dodger_mtr_b0.status: $(foreach level,$(PARTITIONS),build/signoff/$(level)_b0.status \
    $(call partition_views,build/b0/$(level),$(level)))

# the top's sign-off process takes 15 to 20 GB, so the two revisions' runs of the top go one after the other. a
# partition's whole run takes 6 to 9 GB, and each revision's run of a partition goes after the other's too: four whole
# runs side by side beside the top's layout take more memory than a machine of 47 GB has
build/signoff/dodger_mtr_b0.status: | build/signoff/dodger_mtr.status
$(foreach level,$(PARTITIONS),$(eval build/signoff/$(level)_b0.status: | build/signoff/$(level).status))

# B0's ECO starts from the parasitics and timing of sign-off's slack and electrical checks on A0's layout, which the
# whole run extracts alike, so that the ECO need not wait for the whole run
define signoff_a0_timing
build/signoff/$(1)_a0_timing/parasitics/SS.spef: signoff/$(1).toml signoff/$(1).limits.toml signoff/$(1).design.toml \
    $$(wildcard constraints/$(1).*.sdc) build/$(1)/synth.v build/$(1)/final.def build/$(1)/final.gds \
    $(if $(filter dodger_mtr,$(1)),$(foreach level,$(PARTITIONS),$(call partition_views,build/$(level),$(level))))
	@mkdir -p build/signoff
	signoff run signoff/$(1).toml -j $$(SIGNOFF_CORES) --only slack,electrical --out build/signoff/$(1)_a0_timing \
	  > build/signoff/$(1)_a0_timing.log 2>&1; tail -12 build/signoff/$(1)_a0_timing.log; test -f $$@
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_a0_timing,$(level))))

signoff-a0: $(foreach level,$(LEVELS),build/signoff/$(level).status)

signoff-b0: $(foreach level,$(LEVELS),build/signoff/$(level)_b0.status)

clean:
	rm -rf build/*

# the README's picture, made from the routed top
doc/images/dodger_mtr.png: build/dodger_mtr/final.png
	convert $< -resize 480x480 -colors 64 $@
