# tool commands for each step of the flow

SYNTH := gatesyn
PNR_THREADS := 4
PNR := laypnr -exit -no_splash -threads $(PNR_THREADS)
EQUIV := eqcheck
SIM := poppy

SYNTH_THREADS := 4
EQUIV_THREADS := 4
EQUIV_WALL_S := 3600

# versions go into the content stamps, so a new tool reruns its step
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>/dev/null | head -1) $(shell $(EQUIV) --version 2>/dev/null | head -1)

# synthesis: $(1) output folder, $(2) correlator width
define synth_step
$(SYNTH) tools/synth.tcl -out $(1) -width $(2) -threads $(SYNTH_THREADS) $(RTL_FILES) > $(1)/synth.log 2>&1 \
  || { tail -n 30 $(1)/synth.log; exit 1; }
endef

# the equivalence target under the tool's own name too
.PHONY: eqcheck
eqcheck: equiv

EQUIV_SCRIPTS := tools/eqcheck/run.tcl

# equivalence of a netlist with the rtl: $(1) work folder, $(2) synthesis folder, $(3) netlist
define equiv_step
tclsh tools/eqcheck/run.tcl -work $(1) -synth $(2) -netlist $(3) -threads $(EQUIV_THREADS) -wall $(EQUIV_WALL_S)
endef

# the same for a layout netlist with stitched scan chains: $(1) work folder, $(2) synthesis folder, $(3) netlist
define equiv_scan_step
tclsh tools/eqcheck/run.tcl -scan -work $(1) -synth $(2) -netlist $(3) -width $(CORR_WIDTH) -sources "$(RTL_FILES)" \
  -threads $(EQUIV_THREADS) -wall $(EQUIV_WALL_S)
endef
