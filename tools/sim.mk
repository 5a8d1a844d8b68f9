# simulator commands for the scan shift and reset checks

SIM_THREADS := 4
SIM_FLAGS := --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_GATE_FLAGS := -nospecify

CHECKS_DIR := build/own_checks
CELL_MODELS := $(CHECKS_DIR)/cells.v
MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv
ICG_MODEL := tb/models/ICGx1_ASAP7_75t_L.sv

.PHONY: scan_shift xcheck

$(CELL_MODELS): scripts/sim_cell_models.tcl $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)
	@mkdir -p $(@D)
	tclsh scripts/sim_cell_models.tcl $@

# one run: $(1) bench top, $(2) log, $(3) sources and plusargs, $(4) the bench's closing line on a pass
# A run that exits 0 without that line has not checked anything, so it fails.
define sim_check
$(SIM) sim --top $(1) $(SIM_FLAGS) $(3) > $(2) 2>&1; status=$$?; cat $(2); \
  if [ $$status -ne 0 ]; then exit $$status; fi; \
  grep -q '$(4)' $(2) || { echo "$(1): no result in $(2)"; exit 1; }
endef

# scan shift through every chain of a layout netlist
SCAN_STAGE ?= detail_place
SCAN_NETLIST ?= $(FLOW_DIR)/$(SCAN_STAGE)/$(TOP).v
SCAN_DEF ?= $(FLOW_DIR)/$(SCAN_STAGE)/$(TOP).def
SCAN_DIR := $(CHECKS_DIR)/scan_shift

scan_shift: $(FLOW_DIR)/$(SCAN_STAGE)/$(TOP).odb $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	tclsh tests/scan/scan_chains.tcl $(SCAN_DEF) $(SCAN_DIR)/chains.tsv
	$(call sim_check,scan_shift_tb,$(SCAN_DIR)/sim.log,$(SIM_GATE_FLAGS) --timescale 1ns/1ps \
	  $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv +chains=$(SCAN_DIR)/chains.tsv,^scan_shift: .* 0 failing$$)

# scan view against a netlist: $(1) folder of the bench that tests/scan/scan_view_bench.py wrote, $(2) netlist
SCAN_VIEW_PASS := ^scan_view: .* 0 mismatches, 0 of [0-9]* scan_out bits mismatched, 0 netlist differences$$

define scan_view_sim
$(call sim_check,scan_view_tb,$(1)/sim.log,$(SIM_GATE_FLAGS) --timescale 1ns/1ps \
  $(CELL_MODELS) $(MACRO_MODELS) $(2) $(1)/scan_view_tb.sv,$(SCAN_VIEW_PASS))
endef

# four-state reset check of the rtl and of the synthesized netlist
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_BENCH := tests/xcheck/xcheck_tb.sv
XCHECK_PASS := ^xcheck: 0 unknown values, 0 other failures$$

xcheck: $(XCHECK_NETLIST) $(CELL_MODELS)
	@mkdir -p $(XCHECK_DIR)
	$(call sim_check,xcheck_tb,$(XCHECK_DIR)/rtl.log,--timescale 1ps/100fs \
	  $(RTL_FILES) $(ICG_MODEL) $(MACRO_MODELS) $(XCHECK_BENCH),$(XCHECK_PASS))
	$(if $(XCHECK_NETLIST),$(call sim_check,xcheck_tb,$(XCHECK_DIR)/netlist.log,$(SIM_GATE_FLAGS) --timescale 1ps/100fs \
	  $(CELL_MODELS) $(MACRO_MODELS) rtl/dpd_dac_order_pkg.sv $(XCHECK_NETLIST) $(XCHECK_BENCH),$(XCHECK_PASS)))

# sram enables under the sign-off bench's stimulus, checked at the macro pins of the rtl and of the routed netlist
# The check is built with verilate, as sign-off builds the same testbench, and runs every run of the bench
# with the plusargs that design.json gives it.
ENABLES_DIR := $(CHECKS_DIR)/enables
ENABLES_RTL := $(RTL_FILES)
ENABLES_NETLIST := $(ROUTED_DIR)/$(TOP).v
ENABLES_SOURCES := tb/peterhead_dpd_tb_pkg.sv tb/peterhead_dpd_tb.sv tests/enables/enable_check_pkg.sv tests/enables/sram_enable_check.sv
ENABLES_RUNS := $(shell python3 -c 'import json; print(" ".join(a.split()[0].split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
ENABLES_LEVELS := rtl $(if $(ENABLES_NETLIST),netlist)
ENABLES_PASS := ^enables: 10 of 10 SRAMs compared over [1-9][0-9]* cycles, 0 errors$$
ENABLES_CAUGHT := ^enables: 10 of 10 SRAMs compared over [1-9][0-9]* cycles, [1-9][0-9]* errors$$

.PHONY: enables enables_fault

enables: $(foreach level,$(ENABLES_LEVELS),$(foreach run,$(ENABLES_RUNS),$(ENABLES_DIR)/$(level)/$(run).log))

# $(1) build folder, $(2) design sources
define enables_build
@mkdir -p $(1)
$(SIM) verilate --binary --timing --timescale 1ps/1ps -Wno-fatal --x-initial unique --x-assign unique \
  --build-jobs $(SIM_THREADS) --top-module peterhead_dpd_tb --Mdir $(1) -o bench $(2) $(ENABLES_SOURCES) \
  > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

# one run: $(1) bench binary, $(2) log, $(3) run name
# The plusargs of the run are read from design.json, so that they cannot drift from the sign-off runs.
define enables_sim
args=$$(python3 -c 'import json, sys; print([a for a in json.load(open("design.json"))["bench"]["plusargs"] \
  if a.split()[0] == "+test=" + sys.argv[1]][0])' $(3)) || { echo "enables: no run $(3) in design.json"; exit 1; }; \
  start=$$(date +%s); \
  $(1) +verilator+seed+1 +verilator+rand+reset+2 +corr_width=$(CORR_WIDTH) $$args > $(2) 2>&1; status=$$?; \
  echo "enables: run $(3) took $$(( $$(date +%s) - start )) s, exit status $$status" >> $(2)
endef

define enables_run
$(call enables_sim,$(1),$(2),$(3)); cat $(2); \
  if [ $$status -ne 0 ]; then exit $$status; fi; \
  grep -q '^BENCH PASS$$' $(2) || { echo "$(2): the bench did not pass"; exit 1; }; \
  grep -q '$(ENABLES_PASS)' $(2) || { echo "$(2): no enables result with 0 errors"; exit 1; }
endef

$(ENABLES_DIR)/rtl/bench: FORCE
	$(call enables_build,$(@D),$(ENABLES_RTL) $(ICG_MODEL) $(MACRO_MODELS))

# the routed netlist is read as it stands, so this check never starts the layout flow
$(ENABLES_DIR)/netlist/bench: $(CELL_MODELS) FORCE
	@test -f $(ENABLES_NETLIST) || { echo "enables: no netlist $(ENABLES_NETLIST)"; exit 1; }
	$(call enables_build,$(@D),$(CELL_MODELS) $(MACRO_MODELS) $(ENABLES_NETLIST))

$(ENABLES_DIR)/rtl/%.log: $(ENABLES_DIR)/rtl/bench FORCE
	@$(call enables_run,$<,$@,$*)

$(ENABLES_DIR)/netlist/%.log: $(ENABLES_DIR)/netlist/bench FORCE
	@$(call enables_run,$<,$@,$*)

# each fault patch on a copy of the rtl must make the check count errors in the run named for it
# A run that crashes or ends without the check's result line fails this target too.
ENABLES_FAULT_DIR := $(CHECKS_DIR)/enables_fault
ENABLES_FAULTS := lane1_enable_held write_after_error cut_read_dropped
ENABLES_FAULT_RUN_lane1_enable_held := workload
ENABLES_FAULT_RUN_write_after_error := capture_errors
ENABLES_FAULT_RUN_cut_read_dropped := reset_core

enables_fault: $(foreach fault,$(ENABLES_FAULTS),$(ENABLES_FAULT_DIR)/$(fault).caught)

$(ENABLES_FAULT_DIR)/%.caught: tests/enables/%.patch FORCE
	@rm -f $@
	rm -rf $(ENABLES_FAULT_DIR)/$*
	mkdir -p $(ENABLES_FAULT_DIR)/$*
	cp -R rtl design.json $(ENABLES_FAULT_DIR)/$*
	patch --batch --forward -p1 -d $(ENABLES_FAULT_DIR)/$* < $<
	$(call enables_build,$(ENABLES_FAULT_DIR)/$*/bench,$(addprefix $(ENABLES_FAULT_DIR)/$*/,$(RTL_FILES)) $(ICG_MODEL) $(MACRO_MODELS))
	@$(call enables_sim,$(ENABLES_FAULT_DIR)/$*/bench/bench,$(@:.caught=.log),$(ENABLES_FAULT_RUN_$*)); \
	  grep -m 1 '^ENABLES ERROR' $(@:.caught=.log); grep '^enables: \|^BENCH' $(@:.caught=.log); \
	  grep -q '$(ENABLES_CAUGHT)' $(@:.caught=.log) || { echo "enables_fault: the check counted no error with $<"; exit 1; }
	@echo "enables_fault: $< caught"
	@touch $@

# cycle counts at the ports against release 2.1
# The bench's trace of the rtl, and of PORT_COUNTS_NETLIST if set, must equal the trace that
# port_counts_golden writes from the rtl of release 2.1, line by line.
PORT_COUNTS_DIR := build/counts
PORT_COUNTS_BENCH := tests/counts/port_counts_tb.sv
PORT_COUNTS_GOLDEN := tests/counts/release_2_1_trace.txt
PORT_COUNTS_RELEASE := 5def0f9
PORT_COUNTS_FAULTS := late_done extra_stage
PORT_COUNTS_NETLIST ?=
PORT_COUNTS_PASS := ^port_counts_tb: [0-9]* transfers, 0 failures$$
PORT_COUNTS_BENCH_SUM = $$(sha256sum $(PORT_COUNTS_BENCH) | cut -c 1-16)
PORT_COUNTS_RTL = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(1))

.PHONY: port_counts port_counts_golden port_counts_fault

# one run of the bench: $(1) run folder, $(2) sources and flags
define port_counts_sim
mkdir -p $(1); rm -f $(1)/trace.txt; \
  $(SIM) sim --top port_counts_tb $(SIM_FLAGS) --timescale 1ps/100fs $(2) $(PORT_COUNTS_BENCH) \
  +trace=$(1)/trace.txt > $(1)/sim.log 2>&1; status=$$?; \
  grep -m 12 '^ERROR' $(1)/sim.log; \
  grep -q '$(PORT_COUNTS_PASS)' $(1)/sim.log || { tail -n 5 $(1)/sim.log; echo "port_counts: the bench failed in $(1)"; status=1; }
endef

# one run compared with release 2.1: $(1) run folder, $(2) sources and flags
# The trace is compared even when the bench fails, so that a fault shows its first differences.
define port_counts_check
head -n 1 $(PORT_COUNTS_GOLDEN) | grep -q "sha256 $(PORT_COUNTS_BENCH_SUM)" || \
  { echo "port_counts: $(PORT_COUNTS_GOLDEN) was not written by this bench, run make port_counts_golden"; exit 1; }; \
  $(call port_counts_sim,$(1),$(2)); \
  python3 scripts/port_counts.py $(PORT_COUNTS_GOLDEN) $(1)/trace.txt || status=1; \
  exit $$status
endef

port_counts: $(if $(PORT_COUNTS_NETLIST),$(PORT_COUNTS_NETLIST) $(CELL_MODELS))
	$(call port_counts_check,$(PORT_COUNTS_DIR)/rtl,-G CORR_WIDTH=$(CORR_WIDTH) $(RTL_FILES) $(ICG_MODEL) $(MACRO_MODELS))
	$(if $(PORT_COUNTS_NETLIST),$(call port_counts_check,$(PORT_COUNTS_DIR)/netlist,$(SIM_GATE_FLAGS) +define+NETLIST \
	  $(CELL_MODELS) $(MACRO_MODELS) $(PORT_COUNTS_NETLIST)))

# the rtl of release 2.1 as committed, in a folder of its own: $(1) folder
define port_counts_release
rm -rf $(1)
mkdir -p $(1)
git archive $(PORT_COUNTS_RELEASE) rtl design.json | tar -x -C $(1)
endef

port_counts_golden:
	$(call port_counts_release,$(PORT_COUNTS_DIR)/release_2_1)
	$(call port_counts_sim,$(PORT_COUNTS_DIR)/release_2_1,-G CORR_WIDTH=8 \
	  $(call PORT_COUNTS_RTL,$(PORT_COUNTS_DIR)/release_2_1) $(ICG_MODEL) $(MACRO_MODELS)); exit $$status
	{ echo "# written by make port_counts_golden: $(PORT_COUNTS_BENCH) (sha256 $(PORT_COUNTS_BENCH_SUM))" \
	  "on the rtl of commit $(PORT_COUNTS_RELEASE), release 2.1, at CORR_WIDTH 8"; \
	  cat $(PORT_COUNTS_DIR)/release_2_1/trace.txt; } > $(PORT_COUNTS_GOLDEN).new
	mv $(PORT_COUNTS_GOLDEN).new $(PORT_COUNTS_GOLDEN)

# each fault patch on the rtl of release 2.1 must fail the check
# A fault counts as caught only where the traces differ, so a stale trace or a bench that
# can't run fails this target.
port_counts_fault: $(foreach fault,$(PORT_COUNTS_FAULTS),$(PORT_COUNTS_DIR)/fault/$(fault).caught)

$(PORT_COUNTS_DIR)/fault/%.caught: tests/counts/%.patch FORCE
	@rm -f $@
	$(call port_counts_release,$(PORT_COUNTS_DIR)/fault/$*)
	patch --batch --forward -p1 -d $(PORT_COUNTS_DIR)/fault/$* < $<
	@( $(call port_counts_check,$(PORT_COUNTS_DIR)/fault/$*/run,-G CORR_WIDTH=8 \
	  $(call PORT_COUNTS_RTL,$(PORT_COUNTS_DIR)/fault/$*) $(ICG_MODEL) $(MACRO_MODELS)) ) > $(@:.caught=.log) 2>&1; \
	  status=$$?; cat $(@:.caught=.log); \
	  if [ $$status -eq 0 ]; then echo "port_counts_fault: the check passed with $<"; exit 1; fi; \
	  grep -q '^port_counts: .* compared, [1-9][0-9]* differences$$' $(@:.caught=.log) || \
	  { echo "port_counts_fault: the check failed with $< but found no difference"; exit 1; }
	@echo "port_counts_fault: $< caught"
	@touch $@
