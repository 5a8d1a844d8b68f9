# hand-off views of the routed block

HANDOFF_DIR := build/handoff
HANDOFF_STAMPS := $(HANDOFF_DIR)/stamps
ROUTE_DB := $(ROUTED_DIR)/$(TOP).odb
ROUTE_DEF := $(ROUTED_DIR)/$(TOP).def
ROUTE_SPEF := $(ROUTED_DIR)/$(TOP).spef
HANDOFF_CORNERS := SS TT FF
HANDOFF_LIBS_SS = $(LIB_FILES)
HANDOFF_LIBS_TT = $(TYPICAL_LIB_FILES)
HANDOFF_LIBS_FF = $(FAST_LIB_FILES)
HANDOFF_SDC_CASES := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

# speed grades
# The layout is built at the core period of one grade (CORE_PERIOD) and handed off at both.
# The views and reports of the build grade go into $(HANDOFF_DIR), the constraints and reports
# of the other grade into a folder of its own. Each grade is judged against the report of its
# own sign-off configuration.
HANDOFF_GRADES := 1474 1228
GRADE_PERIOD_1474 := 678.1
GRADE_PERIOD_1228 := 813.8
GRADE_CLOCK_1474 := 1.47456 GHz
GRADE_CLOCK_1228 := 1.2288 GHz
GRADE_SIGNOFF_REPORT_1474 := build/signoff/$(TOP)_1474/report.json
GRADE_SIGNOFF_REPORT_1228 := build/signoff/$(TOP)/report.json
BUILD_GRADE := $(firstword $(foreach grade,$(HANDOFF_GRADES),$(if $(filter $(CORE_PERIOD),$(GRADE_PERIOD_$(grade))),$(grade))))
OTHER_GRADES := $(filter-out $(BUILD_GRADE),$(HANDOFF_GRADES))
GRADE_DIR_$(BUILD_GRADE) := $(HANDOFF_DIR)
$(foreach grade,$(OTHER_GRADES),$(eval GRADE_DIR_$(grade) := $(HANDOFF_DIR)/grade_$(grade)))

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib)) \
  $(foreach grade,$(BUILD_GRADE) $(OTHER_GRADES),$(addprefix $(GRADE_DIR_$(grade))/,$(HANDOFF_SDC_CASES:=.sdc)))

.PHONY: handoff mapper_report chip_harness abstract_compare
handoff: $(HANDOFF_DIR)/read_back.txt $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_DIR)/summary_$(grade).txt)
	@test -n "$(BUILD_GRADE)" || { echo "hand-off: CORE_PERIOD $(CORE_PERIOD) ps is the period of no grade ($(HANDOFF_GRADES))"; exit 1; }
	@cat $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_DIR)/summary_$(grade).txt)

# copies of the flow's own outputs: $(1) source, $(2) view, $(3) target that makes the source
define handoff_copy
$(HANDOFF_STAMPS)/$(notdir $(2)).sha256: $(3) FORCE
	$$(call stamp,$(1),)

$(2): $(HANDOFF_STAMPS)/$(notdir $(2)).sha256
	cp $(1) $$@
endef

$(eval $(call handoff_copy,$(GDS_DIR)/$(TOP).gds,$(HANDOFF_DIR)/$(TOP).gds,$(GDS_DIR)/$(TOP).gds))
$(eval $(call handoff_copy,$(ROUTED_DIR)/$(TOP).v,$(HANDOFF_DIR)/$(TOP).v,$(ROUTE_DB)))
$(eval $(call handoff_copy,$(ROUTE_SPEF),$(HANDOFF_DIR)/$(TOP).spef,$(ROUTE_DB)))

# constraints of each mode and corner, with plain numbers as port delays and clock periods
# The port budgets count from a register's clock latency, which differs by corner, so each
# corner has its own file. The source constraints are timed in OpenROAD, where the port-budget
# procedures find the SRAMs in the database and leave them out of the clock's mean as sign-off
# does, and each hand-off file in OpenSTA alone. A failed check still leaves its rows, and pass
# is written only when every case has passed.

# clock gate views for scan shift
# The stock ICG views put a condition on the enables on one arc of GCLK, and with SE held high
# OpenSTA then passes no rising edge through the gate, so the registers behind it go untimed in
# scan shift. These sessions read copies without the condition, as sign-off does.
HANDOFF_LIB_DIR := $(HANDOFF_DIR)/liberty
handoff_gate_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_LIB_DIR)/$(notdir $(lib)),$(lib)))
HANDOFF_SDC_LIBS_SS = $(call handoff_gate_libs,$(LIB_FILES))
HANDOFF_SDC_LIBS_TT = $(call handoff_gate_libs,$(TYPICAL_LIB_FILES))
HANDOFF_SDC_LIBS_FF = $(call handoff_gate_libs,$(FAST_LIB_FILES))

$(HANDOFF_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@grep -q 'when : "(ENA) + (!ENA \* SE)";' $< || { echo "$<: no clock gate condition to drop"; exit 1; }
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# one mode and corner of one grade: $(1) grade, $(2) mode, $(3) corner
define handoff_sdc
$(GRADE_DIR_$(1))/stamps/sdc_$(2)_$(3).sha256: $(ROUTE_DB) FORCE
	$$(call stamp,$(ROUTED_DIR)/$(TOP).v $(ROUTE_SPEF) constraints/$(2).sdc /opt/signoff/sdc.tcl \
	  scripts/handoff_sdc.tcl,CORE_PERIOD=$(GRADE_PERIOD_$(1)) $$(HANDOFF_SDC_LIBS_$(3)))

$(GRADE_DIR_$(1))/$(2)_$(3).sdc: $(GRADE_DIR_$(1))/stamps/sdc_$(2)_$(3).sha256 $$(filter $(HANDOFF_LIB_DIR)/%,$$(HANDOFF_SDC_LIBS_$(3)))
	@mkdir -p $(GRADE_DIR_$(1))/clock_insertion
	CORE_PERIOD=$(GRADE_PERIOD_$(1)) SDC_SOURCE=constraints/$(2).sdc SDC_CORNER=$(3) SDC_LIBS="$$(HANDOFF_SDC_LIBS_$(3))" \
	  SDC_NETLIST=$(ROUTED_DIR)/$(TOP).v SDC_SPEF=$(ROUTE_SPEF) SDC_OUT=$$@.new \
	  SDC_CLOCKS=$(GRADE_DIR_$(1))/clock_insertion/$(2)_$(3).txt \
	  openroad -exit -no_splash -threads $(PNR_THREADS) scripts/handoff_sdc.tcl > $(GRADE_DIR_$(1))/sdc_$(2)_$(3).log 2>&1 \
	  || { tail -n 20 $(GRADE_DIR_$(1))/sdc_$(2)_$(3).log; exit 1; }
	mv $$@.new $$@

$(GRADE_DIR_$(1))/sdc_check/$(2)_$(3)_source.txt: $(GRADE_DIR_$(1))/stamps/sdc_$(2)_$(3).sha256 \
  $$(filter $(HANDOFF_LIB_DIR)/%,$$(HANDOFF_SDC_LIBS_$(3))) scripts/handoff_timing_check.tcl
	@mkdir -p $(GRADE_DIR_$(1))/sdc_check
	CORE_PERIOD=$(GRADE_PERIOD_$(1)) CHECK_SDC=constraints/$(2).sdc CHECK_MODE=$(2) CHECK_CORNER=$(3) \
	  CHECK_LIBS="$$(HANDOFF_SDC_LIBS_$(3))" CHECK_NETLIST=$(ROUTED_DIR)/$(TOP).v CHECK_SPEF=$(ROUTE_SPEF) CHECK_FIGURES=$$@.new \
	  openroad -exit -no_splash -threads $(PNR_THREADS) scripts/handoff_timing_check.tcl \
	  > $(GRADE_DIR_$(1))/sdc_check/$(2)_$(3)_source.log 2>&1 \
	  || { tail -n 20 $(GRADE_DIR_$(1))/sdc_check/$(2)_$(3)_source.log; exit 1; }
	mv $$@.new $$@

# The hand-off file is read with CORE_PERIOD unset, so that it can't lean on the environment.
$(GRADE_DIR_$(1))/sdc_check/$(2)_$(3).txt: $(GRADE_DIR_$(1))/$(2)_$(3).sdc $(GRADE_DIR_$(1))/sdc_check/$(2)_$(3)_source.txt \
  scripts/handoff_timing_check.tcl $(wildcard $(GRADE_SIGNOFF_REPORT_$(1)))
	@rm -f $$@ $(GRADE_DIR_$(1))/sdc_check/$(2)_$(3).status
	@echo "sdc check: $(GRADE_PERIOD_$(1)) ps $(2) $(3)"
	@env -u CORE_PERIOD CHECK_SDC=$(GRADE_DIR_$(1))/$(2)_$(3).sdc CHECK_REFERENCE=$(GRADE_DIR_$(1))/sdc_check/$(2)_$(3)_source.txt \
	  CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_LIBS="$$(HANDOFF_SDC_LIBS_$(3))" CHECK_NETLIST=$(ROUTED_DIR)/$(TOP).v \
	  CHECK_SPEF=$(ROUTE_SPEF) CHECK_FIGURES=$(GRADE_DIR_$(1))/sdc_check/$(2)_$(3)_handoff.txt CHECK_TABLE=$$@ \
	  CHECK_SIGNOFF_REPORT=$(GRADE_SIGNOFF_REPORT_$(1)) \
	  sta -no_splash -exit -threads $(PNR_THREADS) scripts/handoff_timing_check.tcl > $(GRADE_DIR_$(1))/sdc_check/$(2)_$(3).log 2>&1; \
	  echo $$$$? > $(GRADE_DIR_$(1))/sdc_check/$(2)_$(3).status
endef

$(foreach grade,$(HANDOFF_GRADES),$(foreach case,$(HANDOFF_SDC_CASES),\
  $(eval $(call handoff_sdc,$(grade),$(word 1,$(subst _, ,$(case))),$(word 2,$(subst _, ,$(case)))))))

# the checks and insertion delays of one grade
define handoff_sdc_grade
$(GRADE_DIR_$(1))/sdc_check/pass: $(foreach case,$(HANDOFF_SDC_CASES),$(GRADE_DIR_$(1))/sdc_check/$(case).txt)
	@rm -f $$@
	@{ echo "core period $(GRADE_PERIOD_$(1)) ps, $(GRADE_CLOCK_$(1))"; \
	  printf "%-6s %-6s %-10s %-6s %12s %12s %12s\n" mode corner clock check "source (ps)" "hand-off (ps)" "difference"; \
	  for case in $(HANDOFF_SDC_CASES); do \
	    cat $(GRADE_DIR_$(1))/sdc_check/$$$$case.txt 2>/dev/null || echo "$$$$case: FAIL, no rows, see $(GRADE_DIR_$(1))/sdc_check/$$$$case.log"; \
	  done; } > $(GRADE_DIR_$(1))/sdc_check.txt
	@cat $(GRADE_DIR_$(1))/sdc_check.txt
	@status=0; for case in $(HANDOFF_SDC_CASES); do test "$$$$(cat $(GRADE_DIR_$(1))/sdc_check/$$$$case.status)" = 0 || status=1; done; \
	  test $$$$status = 0
	@touch $$@

$(GRADE_DIR_$(1))/clock_insertion.txt: $(foreach case,$(HANDOFF_SDC_CASES),$(GRADE_DIR_$(1))/$(case).sdc)
	{ echo "core period $(GRADE_PERIOD_$(1)) ps, $(GRADE_CLOCK_$(1))"; echo; \
	  for case in $(HANDOFF_SDC_CASES); do cat $(GRADE_DIR_$(1))/clock_insertion/$$$$case.txt; echo; done; } > $$@
endef

$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_sdc_grade,$(grade))))

# abstract
$(HANDOFF_STAMPS)/abstract.sha256: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DEF) flow/handoff.tcl,$(LAYOUT_SETTINGS))

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_STAMPS)/abstract.sha256
	HANDOFF_VIEW=abstract HANDOFF_DB=$(ROUTE_DB) HANDOFF_OUT=$@.new \
	  $(PNR) -log $(HANDOFF_DIR)/abstract.log flow/handoff.tcl > $(HANDOFF_DIR)/abstract_stdout.txt 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/abstract_stdout.txt; exit 1; }
	mv $@.new $@

# outline, pins and pin order against the abstract of release 2.0
ABSTRACT_REFERENCE := doc/abstract_2_0_pins.txt
abstract_compare: $(HANDOFF_DIR)/abstract_compare.txt

$(HANDOFF_DIR)/abstract_compare.txt: $(HANDOFF_DIR)/$(TOP).lef $(ABSTRACT_REFERENCE) scripts/abstract_pins.tcl
	@rm -f $@
	tclsh scripts/abstract_pins.tcl $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_DIR)/abstract_pins.txt
	tclsh scripts/abstract_pins.tcl -against $(ABSTRACT_REFERENCE) $(HANDOFF_DIR)/$(TOP).lef > $@.new \
	  || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# constraints of the timing models
# The driving cells of the inputs are left out, because the model would count them into
# every arc, the clock port's included, and the chip's own drivers come on top of them.
# The models are written at the build grade. Their arcs are the delays and setup and hold
# margins of the paths to and from the ports, which no clock period enters, so the one set
# serves both grades; the chip harness times it at each. Written at either period, the views
# differ only in the last digit of the clock's minimum_period.
$(HANDOFF_STAMPS)/timing_model_sdc.sha256: FORCE
	$(call stamp,constraints/func.sdc,CORE_PERIOD=$(CORE_PERIOD))

$(HANDOFF_DIR)/timing_model.sdc: $(HANDOFF_STAMPS)/timing_model_sdc.sha256
	grep -v set_driving_cell constraints/func.sdc > $@

# timing model of each corner, one session a corner
define handoff_timing_model
$(HANDOFF_STAMPS)/timing_$(1).sha256: $(ROUTE_DB) $(HANDOFF_DIR)/timing_model.sdc FORCE
	$$(call stamp,$(ROUTE_DEF) $(ROUTE_SPEF) $(HANDOFF_DIR)/timing_model.sdc flow/handoff.tcl,$$(LAYOUT_SETTINGS) $$(HANDOFF_LIBS_$(1)))

$(HANDOFF_DIR)/$(TOP)_$(1).lib: $(HANDOFF_STAMPS)/timing_$(1).sha256
	HANDOFF_VIEW=timing HANDOFF_CORNER=$(1) HANDOFF_LIBS="$$(HANDOFF_LIBS_$(1))" HANDOFF_DB=$(ROUTE_DB) \
	  HANDOFF_SDC=$(HANDOFF_DIR)/timing_model.sdc HANDOFF_SPEF=$(ROUTE_SPEF) HANDOFF_OUT=$$@.new \
	  $$(PNR) -log $(HANDOFF_DIR)/timing_$(1).log flow/handoff.tcl > $(HANDOFF_DIR)/timing_$(1)_stdout.txt 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/timing_$(1)_stdout.txt; exit 1; }
	mv $$@.new $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing_model,$(corner))))

# chip-level trial: the block from its abstract and timing model under a harness top, against
# the flat routed netlist with its parasitics, at SS and FF and at the period of each grade
CHIP_HARNESS_CORNERS := SS FF
chip_harness: $(foreach grade,$(HANDOFF_GRADES),$(GRADE_DIR_$(grade))/chip_harness/check.txt)

# $(1) grade, $(2) corner
define chip_harness_corner
$(GRADE_DIR_$(1))/stamps/flat_$(2).sha256: $(ROUTE_DB) FORCE
	$$(call stamp,$(ROUTED_DIR)/$(TOP).v $(ROUTE_SPEF) constraints/func.sdc /opt/signoff/sdc.tcl \
	  scripts/chip_harness.tcl,CORE_PERIOD=$(GRADE_PERIOD_$(1)) $$(HANDOFF_LIBS_$(2)))

$(GRADE_DIR_$(1))/chip_harness/flat_$(2).txt: $(GRADE_DIR_$(1))/stamps/flat_$(2).sha256
	@mkdir -p $(GRADE_DIR_$(1))/chip_harness
	CORE_PERIOD=$(GRADE_PERIOD_$(1)) HARNESS_SIDE=flat HARNESS_LIBS="$$(HANDOFF_LIBS_$(2))" HARNESS_NETLIST=$(ROUTED_DIR)/$(TOP).v \
	  HARNESS_SPEF=$(ROUTE_SPEF) HARNESS_SDC=constraints/func.sdc HARNESS_REPORT=$$@ \
	  sta -no_splash -exit -threads $(PNR_THREADS) scripts/chip_harness.tcl > $(GRADE_DIR_$(1))/chip_harness/flat_$(2).log 2>&1 \
	  || { tail -n 20 $(GRADE_DIR_$(1))/chip_harness/flat_$(2).log; exit 1; }

$(GRADE_DIR_$(1))/chip_harness/harness_$(2).txt: $(GRADE_DIR_$(1))/chip_harness/flat_$(2).txt $(HANDOFF_DIR)/$(TOP).lef \
  $(HANDOFF_DIR)/$(TOP)_$(2).lib tests/harness/chip_harness.v scripts/chip_harness.tcl
	CORE_PERIOD=$(GRADE_PERIOD_$(1)) HARNESS_SIDE=harness HARNESS_LIBS="$$(HANDOFF_LIBS_$(2))" HARNESS_LEF=$(HANDOFF_DIR)/$(TOP).lef \
	  HARNESS_MODEL=$(HANDOFF_DIR)/$(TOP)_$(2).lib HARNESS_VERILOG=tests/harness/chip_harness.v \
	  HARNESS_FLAT=$(GRADE_DIR_$(1))/chip_harness/flat_$(2).txt HARNESS_REPORT=$$@ \
	  openroad -exit -no_splash -threads $(PNR_THREADS) scripts/chip_harness.tcl > $(GRADE_DIR_$(1))/chip_harness/harness_$(2).log 2>&1 \
	  || { tail -n 20 $(GRADE_DIR_$(1))/chip_harness/harness_$(2).log; exit 1; }
endef

$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(CHIP_HARNESS_CORNERS),$(eval $(call chip_harness_corner,$(grade),$(corner)))))

define chip_harness_grade
$(GRADE_DIR_$(1))/chip_harness/check.txt: $(foreach corner,$(CHIP_HARNESS_CORNERS),$(GRADE_DIR_$(1))/chip_harness/flat_$(corner).txt \
  $(GRADE_DIR_$(1))/chip_harness/harness_$(corner).txt) scripts/check_chip_harness.tcl
	@rm -f $$@
	tclsh scripts/check_chip_harness.tcl $(GRADE_DIR_$(1))/chip_harness $(GRADE_DIR_$(1))/chip_harness/comparison.txt \
	  $(CHIP_HARNESS_CORNERS) > $$@.new 2>&1 || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $(GRADE_DIR_$(1))/chip_harness/comparison.txt $$@
endef

$(foreach grade,$(HANDOFF_GRADES),$(eval $(call chip_harness_grade,$(grade))))

# worst slack and routed wire of the mapper's paths, functional mode, one session a corner and grade
MAPPER_CORNERS := SS FF
mapper_report: $(foreach grade,$(HANDOFF_GRADES),$(GRADE_DIR_$(grade))/mapper_report.txt)

# $(1) grade, $(2) corner
define mapper_corner
$(GRADE_DIR_$(1))/stamps/mapper_report_$(2).sha256: $(ROUTE_DB) FORCE
	$$(call stamp,$(ROUTE_DEF) $(ROUTE_SPEF) constraints/func.sdc \
	  scripts/mapper_report.tcl,CORE_PERIOD=$(GRADE_PERIOD_$(1)) $$(LAYOUT_SETTINGS) $$(HANDOFF_LIBS_$(2)))

$(GRADE_DIR_$(1))/mapper_report_$(2).txt: $(GRADE_DIR_$(1))/stamps/mapper_report_$(2).sha256
	CORE_PERIOD=$(GRADE_PERIOD_$(1)) MAPPER_DEF=$(ROUTE_DEF) MAPPER_SPEF=$(ROUTE_SPEF) MAPPER_SDC=constraints/func.sdc \
	  MAPPER_CORNER=$(2) MAPPER_LIBS="$$(HANDOFF_LIBS_$(2))" MAPPER_REPORT=$$@ \
	  openroad -exit -no_splash -threads $(PNR_THREADS) scripts/mapper_report.tcl > $(GRADE_DIR_$(1))/mapper_report_$(2).log 2>&1 \
	  || { rm -f $$@; tail -n 20 $(GRADE_DIR_$(1))/mapper_report_$(2).log; exit 1; }
endef

$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(MAPPER_CORNERS),$(eval $(call mapper_corner,$(grade),$(corner)))))

define mapper_grade
$(GRADE_DIR_$(1))/mapper_report.txt: $(foreach corner,$(MAPPER_CORNERS),$(GRADE_DIR_$(1))/mapper_report_$(corner).txt)
	cat $$^ > $$@
	@cat $$@
endef

$(foreach grade,$(HANDOFF_GRADES),$(eval $(call mapper_grade,$(grade))))

# scan chains, traced in the routed database from each scan_in port
SCAN_VIEW := $(HANDOFF_DIR)/$(TOP)_scan.def
SCAN_VIEW_DIR := $(CHECKS_DIR)/scan_view
SCAN_VIEW_NETLIST := $(HANDOFF_DIR)/$(TOP).v
SCAN_VIEW_SCRIPTS := tests/scan/scan_view.py tests/scan/scan_view_bench.py tests/scan/scan_view_tb.sv
HANDOFF_VIEWS += $(SCAN_VIEW)

.PHONY: scan_view_fault

$(HANDOFF_STAMPS)/scan_view.sha256: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DEF) flow/scan_view.tcl,$(LAYOUT_SETTINGS) $(HANDOFF_LIBS_SS))

$(SCAN_VIEW): $(HANDOFF_STAMPS)/scan_view.sha256
	HANDOFF_DB=$(ROUTE_DB) HANDOFF_LIBS="$(HANDOFF_LIBS_SS)" HANDOFF_OUT=$@.new \
	  $(PNR) -log $(HANDOFF_DIR)/scan_view.log flow/scan_view.tcl > $(HANDOFF_DIR)/scan_view_stdout.txt 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/scan_view_stdout.txt; exit 1; }
	@sed -n '/^chain /,$$p' $(HANDOFF_DIR)/scan_view_stdout.txt
	mv $@.new $@

# the view against the routed netlist, one load for each bit of the flops' codes
$(SCAN_VIEW_DIR)/check.txt: $(SCAN_VIEW) $(SCAN_VIEW_NETLIST) $(CELL_MODELS) $(SCAN_VIEW_SCRIPTS)
	@rm -f $@
	PYTHONDONTWRITEBYTECODE=1 python3 tests/scan/scan_view_bench.py --def $(ROUTE_DEF) $(SCAN_VIEW) $(SCAN_VIEW_NETLIST) \
	  $(SCAN_VIEW_DIR)/bench
	@$(call scan_view_sim,$(SCAN_VIEW_DIR)/bench,$(SCAN_VIEW_NETLIST))
	@grep -h '^scan_view: .* flop reads, ' $(SCAN_VIEW_DIR)/bench/sim.log > $@.new
	@mv $@.new $@

# each faulty copy of the view must fail the check with mismatches, not with a crash
SCAN_VIEW_FAULTS := adjacent two_apart missing exchanged
SCAN_VIEW_FAULT_VIEWS := $(foreach fault,$(SCAN_VIEW_FAULTS),$(SCAN_VIEW_DIR)/fault/$(fault).def)

scan_view_fault: $(foreach fault,$(SCAN_VIEW_FAULTS),$(SCAN_VIEW_DIR)/fault/$(fault).caught)

$(SCAN_VIEW_FAULT_VIEWS) &: $(SCAN_VIEW) tests/scan/scan_view.py tests/scan/scan_view_faults.py
	PYTHONDONTWRITEBYTECODE=1 python3 tests/scan/scan_view_faults.py $(SCAN_VIEW) $(SCAN_VIEW_DIR)/fault

$(SCAN_VIEW_DIR)/fault/%.caught: $(SCAN_VIEW_DIR)/fault/%.def $(SCAN_VIEW_NETLIST) $(CELL_MODELS) $(SCAN_VIEW_SCRIPTS) FORCE
	@rm -f $@
	PYTHONDONTWRITEBYTECODE=1 python3 tests/scan/scan_view_bench.py --def $(ROUTE_DEF) $< $(SCAN_VIEW_NETLIST) $(@D)/$*
	@( $(call scan_view_sim,$(@D)/$*,$(SCAN_VIEW_NETLIST)) ) > /dev/null 2>&1; status=$$?; \
	  grep -m 4 '^scan_view: .*, chain [0-9]* position [0-9]* in the view' $(@D)/$*/sim.log; \
	  grep '^scan_view: [0-9]* flops with\|^scan_view: .* flop reads, ' $(@D)/$*/sim.log; \
	  if [ $$status -eq 0 ]; then echo "scan_view_fault: the check passed with $<"; exit 1; fi; \
	  grep -q '^scan_view: .* flop reads, [1-9][0-9]* mismatches, ' $(@D)/$*/sim.log || \
	  { echo "scan_view_fault: the check failed with $< but counted no mismatch"; exit 1; }
	@echo "scan_view_fault: $< caught"
	@touch $@

# read-back of the views
# The rtl is read with the clock gate and SRAM cells as black boxes from their Liberty views.
READ_BACK_DIR := $(HANDOFF_DIR)/read_back
RTL_CELL_LIBS := $(filter %_SEQ_LVT_SS_nldm_220123.lib %/fakeram_256x64.lib %/fakeram_256x128.lib,$(LIB_FILES))

# The netlist view is timed at SS under each grade's constraints, with the clock gate views of
# the SDC check, so that scan shift times the registers behind the gates too.
define read_back_netlist
$(GRADE_DIR_$(1))/read_back/netlist.txt: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef $(GRADE_DIR_$(1))/func_SS.sdc \
  $(GRADE_DIR_$(1))/shift_SS.sdc scripts/check_netlist_view.tcl $(filter $(HANDOFF_LIB_DIR)/%,$(HANDOFF_SDC_LIBS_SS))
	@rm -f $$@
	@mkdir -p $(GRADE_DIR_$(1))/read_back
	@for mode in func shift; do \
	  env -u CORE_PERIOD NETLIST_VIEW=$(HANDOFF_DIR)/$(TOP).v SPEF_VIEW=$(HANDOFF_DIR)/$(TOP).spef \
	    SDC_VIEW=$(GRADE_DIR_$(1))/$$$${mode}_SS.sdc NETLIST_REPORT=$(GRADE_DIR_$(1))/read_back/netlist_$$$$mode.txt \
	    LIB_FILES="$(HANDOFF_SDC_LIBS_SS)" \
	    sta -no_splash -exit -threads $(PNR_THREADS) scripts/check_netlist_view.tcl > $(GRADE_DIR_$(1))/read_back/netlist_$$$$mode.log 2>&1 \
	    || { tail -n 20 $(GRADE_DIR_$(1))/read_back/netlist_$$$$mode.log; exit 1; }; \
	done
	@grep -h "^netlist view" $(GRADE_DIR_$(1))/read_back/netlist_func.log $(GRADE_DIR_$(1))/read_back/netlist_shift.log \
	  | sed "s|^|$(GRADE_PERIOD_$(1)) ps, |" > $$@.new
	@test "$$$$(wc -l < $$@.new)" = 2 || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
endef

$(foreach grade,$(HANDOFF_GRADES),$(eval $(call read_back_netlist,$(grade))))

$(HANDOFF_DIR)/read_back.txt: $(HANDOFF_VIEWS) $(RTL_FILES) scripts/check_abstract.tcl scripts/check_timing_view.tcl \
  $(foreach grade,$(HANDOFF_GRADES),$(GRADE_DIR_$(grade))/read_back/netlist.txt $(GRADE_DIR_$(grade))/chip_harness/check.txt \
  $(GRADE_DIR_$(grade))/sdc_check/pass) $(HANDOFF_DIR)/abstract_compare.txt \
  scripts/check_scan_view.tcl $(SCAN_VIEW_DIR)/check.txt
	@rm -f $@
	@mkdir -p $(READ_BACK_DIR)
	yosys -q -p "read_liberty -lib $(RTL_CELL_LIBS); read_slang --top $(TOP) $(RTL_FILES); \
	  tee -q -o $(READ_BACK_DIR)/rtl_ports.txt portlist $(TOP)"
	ABSTRACT_LEF=$(HANDOFF_DIR)/$(TOP).lef RTL_PORTS=$(READ_BACK_DIR)/rtl_ports.txt ROUTED_DEF=$(ROUTE_DEF) \
	  openroad -exit -no_splash scripts/check_abstract.tcl > $(READ_BACK_DIR)/abstract.log 2>&1 \
	  || { tail -n 20 $(READ_BACK_DIR)/abstract.log; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	  TIMING_VIEW=$(HANDOFF_DIR)/$(TOP)_$$corner.lib TIMING_REPORT=$(READ_BACK_DIR)/timing_$$corner.txt \
	    sta -no_splash -exit scripts/check_timing_view.tcl > $(READ_BACK_DIR)/timing_$$corner.log 2>&1 \
	    || { tail -n 20 $(READ_BACK_DIR)/timing_$$corner.log; exit 1; }; \
	done
	ROUTED_DEF=$(ROUTE_DEF) SCAN_VIEW=$(SCAN_VIEW) openroad -exit -no_splash scripts/check_scan_view.tcl \
	  > $(READ_BACK_DIR)/scan_view.log 2>&1 || { tail -n 20 $(READ_BACK_DIR)/scan_view.log; exit 1; }
	@grep -h -E "^(abstract|timing view)" $(READ_BACK_DIR)/*.log > $@.new
	@test "$$(grep -c "^timing view" $@.new)" = 3 || { echo "read-back: a timing view check left no line"; exit 1; }
	@grep -h "^abstract against" $(HANDOFF_DIR)/abstract_compare.txt >> $@.new
	@cat $(foreach grade,$(HANDOFF_GRADES),$(GRADE_DIR_$(grade))/read_back/netlist.txt) >> $@.new
	@grep -h "^chip harness" $(foreach grade,$(HANDOFF_GRADES),$(GRADE_DIR_$(grade))/chip_harness/check.txt) >> $@.new
	@view=$$(grep -h '^scan view:' $(READ_BACK_DIR)/scan_view.log); check=$$(sed 's/^scan_view: //' $(SCAN_VIEW_DIR)/check.txt); \
	  test -n "$$view" -a -n "$$check" || { echo "read-back: no scan view result"; exit 1; }; \
	  echo "$$view; simulation of the routed netlist: $$check" >> $@.new
	@for view in $(HANDOFF_VIEWS); do echo "view: $$view, $$(stat -c %s $$view) bytes, sha256 $$(sha256sum $$view | cut -c1-64)"; done >> $@.new
	@mv $@.new $@
	@cat $@

# figures of each grade for the integration notes
# The clock report is run at the build grade. Its arrivals, skews and slews don't depend on the
# period; only its port skew limit does, and the faster grade's is the tighter.
define handoff_summary
$(HANDOFF_DIR)/summary_$(1).txt: $(GRADE_DIR_$(1))/clock_insertion.txt $(GRADE_DIR_$(1))/sdc_check/pass \
  $(GRADE_DIR_$(1))/mapper_report.txt $(GRADE_DIR_$(1))/chip_harness/check.txt $(GRADE_DIR_$(1))/read_back/netlist.txt \
  $(foreach case,$(CLOCK_CASES),$(CLOCK_REPORT_DIR)/$(case).txt) scripts/handoff_summary.tcl
	@rm -f $$@
	tclsh scripts/handoff_summary.tcl -grade "$(GRADE_CLOCK_$(1))" -period $(GRADE_PERIOD_$(1)) -folder $(GRADE_DIR_$(1)) \
	  -clock-reports $(CLOCK_REPORT_DIR) -clock-period $(CORE_PERIOD) -def $(ROUTE_DEF) > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
endef

$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_summary,$(grade))))
