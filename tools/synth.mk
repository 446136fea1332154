THREADS ?= 4

SYNTH_SOURCES = rtl/mtr_pkg.sv $(filter-out rtl/mtr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

build/%/synth.v: $(SYNTH_SOURCES) constraints/%.func.sdc tools/synth.tcl tools/synth.mk
	mkdir -p $(@D)
	gatesyn tools/synth.tcl $* $(@D) $(THREADS) $(SYNTH_SOURCES) > $(@D)/synth.log 2>&1 || (tail -40 $(@D)/synth.log; exit 1)
	grep -h "FLOW-04[0-2]" $(@D)/synth.log

.PRECIOUS: build/%/synth.v
