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
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef $(HANDOFF_SDC_CASES:=.sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib))

.PHONY: handoff mapper_report
handoff: $(HANDOFF_DIR)/read_back.txt $(HANDOFF_DIR)/mapper_report.txt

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

# constraints of each mode and corner, with plain numbers as port delays
# The port budgets count from a register's clock latency, which differs by corner, so each
# corner has its own file. The source constraints are timed in OpenROAD, where the port-budget
# procedures find the SRAMs in the database and leave them out of the clock's mean as sign-off
# does, and each hand-off file in OpenSTA alone. A failed check still leaves its rows, and pass
# is written only when every case has passed.
SDC_CHECK_DIR := $(HANDOFF_DIR)/sdc_check
SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json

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

define handoff_sdc
$(HANDOFF_STAMPS)/sdc_$(1)_$(2).sha256: $(ROUTE_DB) FORCE
	$$(call stamp,$(ROUTED_DIR)/$(TOP).v $(ROUTE_SPEF) constraints/$(1).sdc /opt/signoff/sdc.tcl \
	  scripts/handoff_sdc.tcl,$$(HANDOFF_SDC_LIBS_$(2)))

$(HANDOFF_DIR)/$(1)_$(2).sdc: $(HANDOFF_STAMPS)/sdc_$(1)_$(2).sha256 $$(filter $(HANDOFF_LIB_DIR)/%,$$(HANDOFF_SDC_LIBS_$(2)))
	@mkdir -p $(HANDOFF_DIR)/clock_insertion
	SDC_SOURCE=constraints/$(1).sdc SDC_CORNER=$(2) SDC_LIBS="$$(HANDOFF_SDC_LIBS_$(2))" \
	  SDC_NETLIST=$(ROUTED_DIR)/$(TOP).v SDC_SPEF=$(ROUTE_SPEF) SDC_OUT=$$@.new \
	  SDC_CLOCKS=$(HANDOFF_DIR)/clock_insertion/$(1)_$(2).txt \
	  openroad -exit -no_splash -threads $(PNR_THREADS) scripts/handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/sdc_$(1)_$(2).log; exit 1; }
	mv $$@.new $$@

$(SDC_CHECK_DIR)/$(1)_$(2)_source.txt: $(HANDOFF_STAMPS)/sdc_$(1)_$(2).sha256 $$(filter $(HANDOFF_LIB_DIR)/%,$$(HANDOFF_SDC_LIBS_$(2))) \
  scripts/handoff_timing_check.tcl
	@mkdir -p $(SDC_CHECK_DIR)
	CHECK_SDC=constraints/$(1).sdc CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBS="$$(HANDOFF_SDC_LIBS_$(2))" \
	  CHECK_NETLIST=$(ROUTED_DIR)/$(TOP).v CHECK_SPEF=$(ROUTE_SPEF) CHECK_FIGURES=$$@.new \
	  openroad -exit -no_splash -threads $(PNR_THREADS) scripts/handoff_timing_check.tcl \
	  > $(SDC_CHECK_DIR)/$(1)_$(2)_source.log 2>&1 || { tail -n 20 $(SDC_CHECK_DIR)/$(1)_$(2)_source.log; exit 1; }
	mv $$@.new $$@

$(SDC_CHECK_DIR)/$(1)_$(2).txt: $(HANDOFF_DIR)/$(1)_$(2).sdc $(SDC_CHECK_DIR)/$(1)_$(2)_source.txt scripts/handoff_timing_check.tcl \
  $(wildcard $(SIGNOFF_REPORT))
	@rm -f $$@ $(SDC_CHECK_DIR)/$(1)_$(2).status
	@echo "sdc check: $(1) $(2)"
	@CHECK_SDC=$(HANDOFF_DIR)/$(1)_$(2).sdc CHECK_REFERENCE=$(SDC_CHECK_DIR)/$(1)_$(2)_source.txt \
	  CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_LIBS="$$(HANDOFF_SDC_LIBS_$(2))" CHECK_NETLIST=$(ROUTED_DIR)/$(TOP).v \
	  CHECK_SPEF=$(ROUTE_SPEF) CHECK_FIGURES=$(SDC_CHECK_DIR)/$(1)_$(2)_handoff.txt CHECK_TABLE=$$@ \
	  CHECK_SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	  sta -no_splash -exit -threads $(PNR_THREADS) scripts/handoff_timing_check.tcl > $(SDC_CHECK_DIR)/$(1)_$(2).log 2>&1; \
	  echo $$$$? > $(SDC_CHECK_DIR)/$(1)_$(2).status
endef

$(foreach case,$(HANDOFF_SDC_CASES),$(eval $(call handoff_sdc,$(word 1,$(subst _, ,$(case))),$(word 2,$(subst _, ,$(case))))))

$(SDC_CHECK_DIR)/pass: $(foreach case,$(HANDOFF_SDC_CASES),$(SDC_CHECK_DIR)/$(case).txt)
	@rm -f $@
	@{ printf "%-6s %-6s %-10s %-6s %12s %12s %12s\n" mode corner clock check "source (ps)" "hand-off (ps)" "difference"; \
	  for case in $(HANDOFF_SDC_CASES); do \
	    cat $(SDC_CHECK_DIR)/$$case.txt 2>/dev/null || echo "$$case: FAIL, no rows, see $(SDC_CHECK_DIR)/$$case.log"; \
	  done; } > $(HANDOFF_DIR)/sdc_check.txt
	@cat $(HANDOFF_DIR)/sdc_check.txt
	@status=0; for case in $(HANDOFF_SDC_CASES); do test "$$(cat $(SDC_CHECK_DIR)/$$case.status)" = 0 || status=1; done; \
	  test $$status = 0
	@touch $@

$(HANDOFF_DIR)/clock_insertion.txt: $(foreach case,$(HANDOFF_SDC_CASES),$(HANDOFF_DIR)/$(case).sdc)
	for case in $(HANDOFF_SDC_CASES); do cat $(HANDOFF_DIR)/clock_insertion/$$case.txt; echo; done > $@

handoff: $(SDC_CHECK_DIR)/pass $(HANDOFF_DIR)/clock_insertion.txt

# abstract
$(HANDOFF_STAMPS)/abstract.sha256: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DEF) flow/handoff.tcl,$(LAYOUT_SETTINGS))

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_STAMPS)/abstract.sha256
	HANDOFF_VIEW=abstract HANDOFF_DB=$(ROUTE_DB) HANDOFF_OUT=$@.new \
	  $(PNR) -log $(HANDOFF_DIR)/abstract.log flow/handoff.tcl > $(HANDOFF_DIR)/abstract_stdout.txt 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/abstract_stdout.txt; exit 1; }
	mv $@.new $@

# constraints of the timing models
# The driving cells of the inputs are left out, because the model would count them into
# every arc, the clock port's included, and the chip's own drivers come on top of them.
$(HANDOFF_STAMPS)/timing_model_sdc.sha256: FORCE
	$(call stamp,constraints/func.sdc,)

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
# the flat routed netlist with its parasitics, at SS and FF
CHIP_HARNESS_DIR := $(HANDOFF_DIR)/chip_harness
CHIP_HARNESS_CORNERS := SS FF
.PHONY: chip_harness
chip_harness: $(CHIP_HARNESS_DIR)/check.txt

define chip_harness_corner
$(HANDOFF_STAMPS)/flat_$(1).sha256: $(ROUTE_DB) FORCE
	$$(call stamp,$(ROUTED_DIR)/$(TOP).v $(ROUTE_SPEF) constraints/func.sdc /opt/signoff/sdc.tcl scripts/chip_harness.tcl,$$(HANDOFF_LIBS_$(1)))

$(CHIP_HARNESS_DIR)/flat_$(1).txt: $(HANDOFF_STAMPS)/flat_$(1).sha256
	@mkdir -p $(CHIP_HARNESS_DIR)
	HARNESS_SIDE=flat HARNESS_LIBS="$$(HANDOFF_LIBS_$(1))" HARNESS_NETLIST=$(ROUTED_DIR)/$(TOP).v \
	  HARNESS_SPEF=$(ROUTE_SPEF) HARNESS_SDC=constraints/func.sdc HARNESS_REPORT=$$@ \
	  sta -no_splash -exit -threads $(PNR_THREADS) scripts/chip_harness.tcl > $(CHIP_HARNESS_DIR)/flat_$(1).log 2>&1 \
	  || { tail -n 20 $(CHIP_HARNESS_DIR)/flat_$(1).log; exit 1; }

$(CHIP_HARNESS_DIR)/harness_$(1).txt: $(CHIP_HARNESS_DIR)/flat_$(1).txt $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_$(1).lib \
  tests/harness/chip_harness.v scripts/chip_harness.tcl
	HARNESS_SIDE=harness HARNESS_LIBS="$$(HANDOFF_LIBS_$(1))" HARNESS_LEF=$(HANDOFF_DIR)/$(TOP).lef \
	  HARNESS_MODEL=$(HANDOFF_DIR)/$(TOP)_$(1).lib HARNESS_VERILOG=tests/harness/chip_harness.v \
	  HARNESS_FLAT=$(CHIP_HARNESS_DIR)/flat_$(1).txt HARNESS_REPORT=$$@ \
	  openroad -exit -no_splash -threads $(PNR_THREADS) scripts/chip_harness.tcl > $(CHIP_HARNESS_DIR)/harness_$(1).log 2>&1 \
	  || { tail -n 20 $(CHIP_HARNESS_DIR)/harness_$(1).log; exit 1; }
endef

$(foreach corner,$(CHIP_HARNESS_CORNERS),$(eval $(call chip_harness_corner,$(corner))))

$(CHIP_HARNESS_DIR)/check.txt: $(foreach corner,$(CHIP_HARNESS_CORNERS),$(CHIP_HARNESS_DIR)/flat_$(corner).txt \
  $(CHIP_HARNESS_DIR)/harness_$(corner).txt) scripts/check_chip_harness.tcl
	@rm -f $@
	tclsh scripts/check_chip_harness.tcl $(CHIP_HARNESS_DIR) $(CHIP_HARNESS_DIR)/comparison.txt $(CHIP_HARNESS_CORNERS) > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $(CHIP_HARNESS_DIR)/comparison.txt $@

# read-back of the views
# The rtl is read with the clock gate and SRAM cells as black boxes from their Liberty views.
READ_BACK_DIR := $(HANDOFF_DIR)/read_back
RTL_CELL_LIBS := $(filter %_SEQ_LVT_SS_nldm_220123.lib %/fakeram_256x64.lib %/fakeram_256x128.lib,$(LIB_FILES))

# The netlist view is timed with the clock gate views of the SDC check, so that scan shift times
# the registers behind the gates too.
$(HANDOFF_DIR)/read_back.txt: $(HANDOFF_VIEWS) $(RTL_FILES) scripts/check_abstract.tcl scripts/check_timing_view.tcl \
  scripts/check_netlist_view.tcl $(CHIP_HARNESS_DIR)/check.txt $(filter $(HANDOFF_LIB_DIR)/%,$(HANDOFF_SDC_LIBS_SS))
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
	@for mode in func shift; do \
	  NETLIST_VIEW=$(HANDOFF_DIR)/$(TOP).v SPEF_VIEW=$(HANDOFF_DIR)/$(TOP).spef SDC_VIEW=$(HANDOFF_DIR)/$${mode}_SS.sdc \
	    NETLIST_REPORT=$(READ_BACK_DIR)/netlist_$$mode.txt LIB_FILES="$(HANDOFF_SDC_LIBS_SS)" \
	    sta -no_splash -exit -threads $(PNR_THREADS) scripts/check_netlist_view.tcl > $(READ_BACK_DIR)/netlist_$$mode.log 2>&1 \
	    || { tail -n 20 $(READ_BACK_DIR)/netlist_$$mode.log; exit 1; }; \
	done
	@grep -h -E "^(abstract|timing view|netlist view)" $(READ_BACK_DIR)/*.log > $@.new
	@grep -h "^chip harness" $(CHIP_HARNESS_DIR)/check.txt >> $@.new
	@for view in $(HANDOFF_VIEWS); do echo "view: $$view, $$(stat -c %s $$view) bytes, sha256 $$(sha256sum $$view | cut -c1-64)"; done >> $@.new
	@mv $@.new $@
	@cat $@

# worst slack and routed wire of the mapper's paths, functional mode, one session a corner
MAPPER_CORNERS := SS FF
mapper_report: $(HANDOFF_DIR)/mapper_report.txt

define mapper_corner
$(HANDOFF_STAMPS)/mapper_report_$(1).sha256: $(ROUTE_DB) FORCE
	$$(call stamp,$(ROUTE_DEF) $(ROUTE_SPEF) constraints/func.sdc scripts/mapper_report.tcl,$$(LAYOUT_SETTINGS) $$(HANDOFF_LIBS_$(1)))

$(HANDOFF_DIR)/mapper_report_$(1).txt: $(HANDOFF_STAMPS)/mapper_report_$(1).sha256
	MAPPER_DEF=$(ROUTE_DEF) MAPPER_SPEF=$(ROUTE_SPEF) MAPPER_SDC=constraints/func.sdc MAPPER_CORNER=$(1) \
	  MAPPER_LIBS="$$(HANDOFF_LIBS_$(1))" MAPPER_REPORT=$$@ \
	  openroad -exit -no_splash -threads $(PNR_THREADS) scripts/mapper_report.tcl > $(HANDOFF_DIR)/mapper_report_$(1).log 2>&1 \
	  || { rm -f $$@; tail -n 20 $(HANDOFF_DIR)/mapper_report_$(1).log; exit 1; }
endef

$(foreach corner,$(MAPPER_CORNERS),$(eval $(call mapper_corner,$(corner))))

$(HANDOFF_DIR)/mapper_report.txt: $(foreach corner,$(MAPPER_CORNERS),$(HANDOFF_DIR)/mapper_report_$(corner).txt)
	cat $^ > $@
	@cat $@
