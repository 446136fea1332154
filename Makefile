LEVELS := mtr_port mtr_crossbar dodger_mtr
THREADS ?= 4
SIGNOFF_CORES ?= 4

.PHONY: all synth place bench model ci ci-function ci-early signoff signoff-a0 signoff-b0 clean

all: place

include tools/synth.mk
include tools/pnr.mk
include tools/eco.mk
include tools/handoff.mk
include tools/equivalence.mk
include tools/scan_sim.mk
include tools/reset_sim.mk
include tools/bench_sim.mk
include tb/tb.mk
include formal/model.mk
include tests/targets.mk

synth: $(foreach level,$(LEVELS),build/$(level)/synth.v)

place: $(foreach level,$(LEVELS),build/$(level)/place.odb)

# checks of every landing: function at every level, the flow at full size through routing and GDS with its checks,
# the early sign-off on each placed database, equivalence of the routed netlist, the floorplan and scan targets, the
# scan shift and the outputs after reset
ci: ci-function finish check-flow ci-early equivalence check-floorplan scan-sim reset-sim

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

# every level from a clean checkout to GDS, the whole sign-off of each, partitions first, then revision B0 by its ECO
# from A0's layouts and sign-off parasitics, with its own sign-off, then the project's own checks. each level's report
# lands in build/signoff/NAME, where the top's run finds its partitions' verdicts
signoff: finish views
	@failed=0; \
	$(MAKE) --no-print-directory signoff-a0 || failed=1; \
	$(MAKE) --no-print-directory signoff-b0 || failed=1; \
	$(MAKE) --no-print-directory bench check-flow equivalence scan-sim reset-sim targets targets-cases targets-b0 flat-timing \
	  flat-timing-case top-ir top-ir-case ir-path handoff || failed=1; \
	exit $$failed

signoff-a0: finish views
	@failed=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --out build/signoff/$$level || failed=1; \
	done; \
	exit $$failed

signoff-b0: b0
	@failed=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$${level}_b0.toml -j $(SIGNOFF_CORES) --out build/signoff/$${level}_b0 || failed=1; \
	done; \
	exit $$failed

clean:
	rm -rf build/*

# the README's picture, made from the routed top
doc/images/dodger_mtr.png: build/dodger_mtr/final.png
	convert $< -resize 480x480 -colors 64 $@
