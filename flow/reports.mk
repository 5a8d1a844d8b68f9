# worst hold paths on the routed layout at the fast and slow corners, each mode, at the build grade
# No hold check depends on the period, so the report serves both grades.
# A report is kept only when its run has ended, so a run that fails leaves none. A run
# fails too where an SRAM's hold margin is missed (the input margin at SS, the output
# margin at FF).
HOLD_PATHS_DIR := $(FLOW_DIR)/hold_paths
HOLD_CASES := func_FF shift_FF func_SS shift_SS
HOLD_LIBS_SS = $(LIB_FILES)
HOLD_LIBS_FF = $(FAST_LIB_FILES)
HOLD_DEF := $(ROUTED_DIR)/$(TOP).def
HOLD_SPEF := $(ROUTED_DIR)/$(TOP).spef
HOLD_SDC_func := constraints/func.sdc
HOLD_SDC_shift := constraints/shift.sdc
HOLD_THREADS := 4
.PHONY: hold_paths
hold_paths: $(foreach case,$(HOLD_CASES),$(HOLD_PATHS_DIR)/$(case).txt)

$(HOLD_PATHS_DIR)/inputs.sha256: $(ROUTED_DIR)/$(TOP).odb FORCE
	$(call stamp,$(HOLD_DEF) $(HOLD_SPEF) scripts/hold_paths.tcl $(SDC_FILES) $(HOLD_SDC_func) $(HOLD_SDC_shift),CORE_PERIOD=$(CORE_PERIOD) $(LAYOUT_SETTINGS))

$(HOLD_PATHS_DIR)/%.txt: $(HOLD_PATHS_DIR)/inputs.sha256
	@echo "hold paths: $*"
	@rm -f $@
	@HOLD_DEF=$(HOLD_DEF) HOLD_SPEF=$(HOLD_SPEF) HOLD_LIBS="$(HOLD_LIBS_$(word 2,$(subst _, ,$*)))" \
	  HOLD_CORNER=$(word 2,$(subst _, ,$*)) HOLD_MODE=$(word 1,$(subst _, ,$*)) \
	  HOLD_SDC=$(HOLD_SDC_$(word 1,$(subst _, ,$*))) HOLD_REPORT=$@.new \
	  openroad -exit -no_splash -threads $(HOLD_THREADS) scripts/hold_paths.tcl > $(HOLD_PATHS_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then mv $@.new $(HOLD_PATHS_DIR)/$*.failed; grep FAIL $(HOLD_PATHS_DIR)/$*.failed; exit 1; fi; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(HOLD_PATHS_DIR)/$*.log; rm -f $@.new; exit 1; fi
	@mv $@.new $@
	@grep -E "^(hold paths:|paths |SRAM )" $@ | sed "s/^/$*: /"

# worst setup path of each path class at SS, after placement with ideal clocks or on the
# routed layout with its parasitics (CLASSES_STAGE=route)
CLASSES_STAGE ?= detail_place
CLASSES_DIR = $(FLOW_DIR)/$(CLASSES_STAGE)
.PHONY: path_classes
path_classes: $(FLOW_DIR)/$(CLASSES_STAGE)/$(TOP).odb
	CLASSES_DEF=$(CLASSES_DIR)/$(TOP).def CLASSES_SDC=constraints/func.sdc CLASSES_REPORT=$(CLASSES_DIR)/path_classes.txt \
	  CLASSES_PROPAGATED=$(if $(filter detail_place place,$(CLASSES_STAGE)),0,1) \
	  CLASSES_SPEF=$(if $(filter route,$(CLASSES_STAGE)),$(CLASSES_DIR)/$(TOP).spef) \
	  openroad -exit -no_splash -threads 4 scripts/path_classes.tcl > $(CLASSES_DIR)/path_classes.log 2>&1 \
	  || { tail -n 20 $(CLASSES_DIR)/path_classes.log; exit 1; }
	@cat $(CLASSES_DIR)/path_classes.txt
