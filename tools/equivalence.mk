THREADS ?= 4

# the last netlist of the layout flow
EQCHECK_NETLIST ?= final.v
EQCHECK_WALL ?= 1800

EQCHECK_SOURCES = rtl/mtr_pkg.sv $(filter-out rtl/mtr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
EQCHECK_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS = $(foreach vt,LVT RVT SLVT,$(EQCHECK_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(EQCHECK_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(EQCHECK_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(EQCHECK_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(EQCHECK_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(EQCHECK_NLDM)/fakeregfile_128x64.lib

# the top is compared with its partitions as boxes, each partition on its own
EQCHECK_BOXES_dodger_mtr = mtr_port mtr_crossbar
EQCHECK_CLOCKS_dodger_mtr = core_clk apb_pclk
EQCHECK_CLOCKS_mtr_port = core_clk
EQCHECK_CLOCKS_mtr_crossbar = core_clk

comma = ,
eqcheck_quoted = $(subst $(eval) ,$(comma) ,$(patsubst %,'%',$(strip $(1))))

build/%/place.v: build/%/place.odb flow/netlist.tcl flow/setup.tcl
	LEVEL=$* STAGE=place laypnr -threads $(THREADS) -no_splash -exit flow/netlist.tcl > build/$*/netlist_place.log 2>&1 || \
	  (tail -20 build/$*/netlist_place.log; exit 1)

.PRECIOUS: build/%/place.v

# the checker refuses paths through the build link and inputs in its own folder, so it runs in the resolved folder
# with its inputs one level down; scan is held off and scan_out leaves both sides, because the RTL has no chains
build/%/eqcheck.ok: build/%/$(EQCHECK_NETLIST) $(EQCHECK_SOURCES) tools/equivalence.mk tools/eqcheck_job.yaml tools/drop_ports.py
	rm -f $@
	@work=$$(realpath build/$*)/eqcheck; \
	rm -rf $$work; \
	mkdir -p $$work/in; \
	gatesyn ref --top $* $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix --blackbox ,$(EQCHECK_BOXES_$*)) --remove-port scan_out \
	  -o $$work/in/ref.v --findings $$work/in/ref.findings $(EQCHECK_SOURCES) > $$work/ref.log 2>&1 || \
	  { tail -20 $$work/ref.log; exit 1; }; \
	python3 tools/drop_ports.py build/$*/$(EQCHECK_NETLIST) $$work/in/net.v scan_out || exit 1; \
	control=$(if $(word 2,$(EQCHECK_CLOCKS_$*)),off,on); \
	sed -e "s|@TOP@|$*|" -e "s|@LIBS@|$(call eqcheck_quoted,$(EQCHECK_LIBS))|" \
	  -e "s|@CLOCKS@|$(call eqcheck_quoted,$(EQCHECK_CLOCKS_$*))|" -e "s|@CONTROL_RULE@|$$control|" \
	  -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQCHECK_WALL)|" tools/eqcheck_job.yaml > $$work/job.yaml; \
	start=$$(date +%s); \
	(cd $$work && eqcheck --config job.yaml > run.log 2>&1); \
	status=$$?; \
	verdict=$$(grep -h -o "Verdict: .*" $$work/run.log | tail -1); \
	echo "$* $(EQCHECK_NETLIST): exit $$status after $$(($$(date +%s) - start)) s, $${verdict:-no verdict}"; \
	if [ $$control = off ]; then \
	  echo "$*: control rule off with clocks $(EQCHECK_CLOCKS_$*), so glitches and crossings are unchecked here (the sign-off crossing check covers them)"; \
	fi; \
	if [ $$status -ne 0 ]; then \
	  tail -20 $$work/run.log; \
	  exit 1; \
	fi; \
	echo "$$verdict" > $@

equivalence: $(foreach level,$(LEVELS),build/$(level)/eqcheck.ok)

.PHONY: equivalence
