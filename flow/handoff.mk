# hand-off views of the routed block

HANDOFF_DIR := build/handoff
HANDOFF_STAMPS := $(HANDOFF_DIR)/stamps
ROUTE_DB := $(FLOW_DIR)/route/$(TOP).odb
ROUTE_DEF := $(FLOW_DIR)/route/$(TOP).def
ROUTE_SPEF := $(FLOW_DIR)/route/$(TOP).spef
HANDOFF_CORNERS := SS TT FF
HANDOFF_LIBS_SS = $(LIB_FILES)
HANDOFF_LIBS_TT = $(TYPICAL_LIB_FILES)
HANDOFF_LIBS_FF = $(FAST_LIB_FILES)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(TOP).gds $(TOP).lef $(TOP).v $(TOP).spef func.sdc shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib))

.PHONY: handoff mapper_report
handoff: $(HANDOFF_DIR)/read_back.txt

# copies of the flow's own outputs: $(1) source, $(2) view, $(3) target that makes the source
define handoff_copy
$(HANDOFF_STAMPS)/$(notdir $(2)).sha256: $(3) FORCE
	$$(call stamp,$(1),)

$(2): $(HANDOFF_STAMPS)/$(notdir $(2)).sha256
	cp $(1) $$@
endef

$(eval $(call handoff_copy,$(GDS_DIR)/$(TOP).gds,$(HANDOFF_DIR)/$(TOP).gds,$(GDS_DIR)/$(TOP).gds))
$(eval $(call handoff_copy,$(FLOW_DIR)/route/$(TOP).v,$(HANDOFF_DIR)/$(TOP).v,$(ROUTE_DB)))
$(eval $(call handoff_copy,$(ROUTE_SPEF),$(HANDOFF_DIR)/$(TOP).spef,$(ROUTE_DB)))
$(eval $(call handoff_copy,constraints/func.sdc,$(HANDOFF_DIR)/func.sdc,))
$(eval $(call handoff_copy,constraints/shift.sdc,$(HANDOFF_DIR)/shift.sdc,))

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

# read-back of the views
# The rtl is read with the clock gate and SRAM cells as black boxes from their Liberty views.
READ_BACK_DIR := $(HANDOFF_DIR)/read_back
RTL_CELL_LIBS := $(filter %_SEQ_LVT_SS_nldm_220123.lib %/fakeram_256x64.lib %/fakeram_256x128.lib,$(LIB_FILES))

$(HANDOFF_DIR)/read_back.txt: $(HANDOFF_VIEWS) $(RTL_FILES) scripts/check_abstract.tcl scripts/check_timing_view.tcl \
  scripts/check_netlist_view.tcl
	@rm -f $@
	@mkdir -p $(READ_BACK_DIR)
	yosys -q -p "read_liberty -lib $(RTL_CELL_LIBS); read_slang --top $(TOP) $(RTL_FILES); \
	  tee -q -o $(READ_BACK_DIR)/rtl_ports.txt portlist $(TOP)"
	ABSTRACT_LEF=$(HANDOFF_DIR)/$(TOP).lef RTL_PORTS=$(READ_BACK_DIR)/rtl_ports.txt \
	  openroad -exit -no_splash scripts/check_abstract.tcl > $(READ_BACK_DIR)/abstract.log 2>&1 \
	  || { tail -n 20 $(READ_BACK_DIR)/abstract.log; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	  TIMING_VIEW=$(HANDOFF_DIR)/$(TOP)_$$corner.lib TIMING_REPORT=$(READ_BACK_DIR)/timing_$$corner.txt \
	    sta -no_splash -exit scripts/check_timing_view.tcl > $(READ_BACK_DIR)/timing_$$corner.log 2>&1 \
	    || { tail -n 20 $(READ_BACK_DIR)/timing_$$corner.log; exit 1; }; \
	done
	@for mode in func shift; do \
	  NETLIST_VIEW=$(HANDOFF_DIR)/$(TOP).v SPEF_VIEW=$(HANDOFF_DIR)/$(TOP).spef SDC_VIEW=$(HANDOFF_DIR)/$$mode.sdc \
	    NETLIST_REPORT=$(READ_BACK_DIR)/netlist_$$mode.txt \
	    sta -no_splash -exit -threads $(PNR_THREADS) scripts/check_netlist_view.tcl > $(READ_BACK_DIR)/netlist_$$mode.log 2>&1 \
	    || { tail -n 20 $(READ_BACK_DIR)/netlist_$$mode.log; exit 1; }; \
	done
	@grep -h -E "^(abstract|timing view|netlist view)" $(READ_BACK_DIR)/*.log > $@.new
	@for view in $(HANDOFF_VIEWS); do echo "view: $$view, $$(stat -c %s $$view) bytes"; done >> $@.new
	@mv $@.new $@
	@cat $@

# worst slack and routed wire of the mapper's paths, SS, functional mode
$(HANDOFF_STAMPS)/mapper_report.sha256: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DEF) $(ROUTE_SPEF) constraints/func.sdc scripts/mapper_report.tcl,$(LAYOUT_SETTINGS))

mapper_report: $(HANDOFF_DIR)/mapper_report.txt

$(HANDOFF_DIR)/mapper_report.txt: $(HANDOFF_STAMPS)/mapper_report.sha256
	MAPPER_DEF=$(ROUTE_DEF) MAPPER_SPEF=$(ROUTE_SPEF) MAPPER_SDC=constraints/func.sdc MAPPER_REPORT=$@ \
	  openroad -exit -no_splash -threads $(PNR_THREADS) scripts/mapper_report.tcl > $(HANDOFF_DIR)/mapper_report.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/mapper_report.log; exit 1; }
	@cat $@
