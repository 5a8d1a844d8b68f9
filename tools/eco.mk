# tool commands of the release 2.1 ECO steps

# synthesis of the patched copy: $(1) output folder, $(2) sources
define eco_synth_step
@mkdir -p $(1)
$(SYNTH) tools/synth.tcl -out $(1) -width $(CORR_WIDTH) -threads $(SYNTH_THREADS) $(2) > $(1)/synth.log 2>&1 \
  || { tail -n 30 $(1)/synth.log; exit 1; }
endef

# equivalence of the ECO netlist with the patched rtl: $(1) work folder, $(2) synthesis folder,
# $(3) netlist, $(4) sources, $(5) names of the rtl's registers for the ECO's flops
define eco_equiv_step
tclsh tools/eqcheck/run.tcl -scan -work $(1) -synth $(2) -netlist $(3) -width $(CORR_WIDTH) -sources "$(4)" \
  -rename $(5) -threads $(EQUIV_THREADS) -wall $(EQUIV_WALL_S)
endef
