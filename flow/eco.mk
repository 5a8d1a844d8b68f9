# release 1.1: the saturation flags as an ECO on the routed release 1.0 database

ECO_DIR := build/eco
RELEASE_FLOW := build/flow
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_LOGIC_DIR := $(ECO_DIR)/logic
ECO_FLOW := $(ECO_DIR)/flow
ECO_LAYOUT := $(ECO_FLOW)/eco/$(TOP)

.PHONY: eco eco_sources eco_synth eco_equiv

eco: $(ECO_LAYOUT).odb

# patched copy of the rtl, testbench and model
# The model reads the DAC order from the specification through the order generator, and its
# tests read the case files, so those are copied beside it.
ECO_COPIED := rtl tb model scripts doc tests
eco_sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/inputs.sha256: FORCE
	$(call stamp,$(shell find $(ECO_COPIED) -type f | sort) $(ECO_PATCHES),)

$(ECO_SOURCES)/applied: $(ECO_SOURCES)/inputs.sha256
	@rm -rf $(addprefix $(ECO_SOURCES)/,$(ECO_COPIED)) $@
	cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch: $$patch"; patch -d $(ECO_SOURCES) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

$(ECO_RTL_FILES): $(ECO_SOURCES)/applied

# synthesis of the patched copy, the reference of the equivalence check
eco_synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SOURCES)/applied FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk tools/eco.mk,CORR_WIDTH=$(CORR_WIDTH) $(TOOL_VERSIONS))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	$(call eco_synth_step,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))

# the added logic, mapped to cells
$(ECO_LOGIC_DIR)/inputs.sha256: FORCE
	$(call stamp,eco/saturation_logic.sv tools/eco_logic.tcl tools/eco.mk,$(TOOL_VERSIONS))

$(ECO_LOGIC_DIR)/dpd_saturation_logic.v: $(ECO_LOGIC_DIR)/inputs.sha256
	$(call eco_logic_step,$(ECO_LOGIC_DIR),eco/saturation_logic.sv)

# terms of the start netlist that the added logic reads
$(ECO_DIR)/taps.sha256: $(RELEASE_FLOW)/route/$(TOP).odb $(ECO_LOGIC_DIR)/dpd_saturation_logic.v FORCE
	$(call stamp,$(RELEASE_FLOW)/route/$(TOP).v $(ECO_LOGIC_DIR)/dpd_saturation_logic.v scripts/eco_taps.py,$(LIB_FILES))

$(ECO_DIR)/taps.tcl: $(ECO_DIR)/taps.sha256
	python3 scripts/eco_taps.py --netlist $(RELEASE_FLOW)/route/$(TOP).v --liberty $(LIB_FILES) \
	  --logic $(ECO_LOGIC_DIR)/dpd_saturation_logic.v --output $@

# the ECO stage on the routed release 1.0 database
$(ECO_FLOW)/eco/inputs.sha256: $(RELEASE_FLOW)/route/$(TOP).odb $(ECO_DIR)/taps.tcl FORCE
	$(call stamp,$(RELEASE_FLOW)/route/$(TOP).def $(ECO_DIR)/taps.tcl flow/eco.tcl flow/common.tcl,$(LAYOUT_SETTINGS))

$(ECO_LAYOUT).odb: $(ECO_FLOW)/eco/inputs.sha256
	@echo "layout: eco"
	@/usr/bin/time -f "eco: %e s, peak %M kB" -o $(ECO_FLOW)/eco/usage.txt \
	  env FLOW_DIR=$(ECO_FLOW) ECO_START=$(RELEASE_FLOW)/route/$(TOP).odb ECO_TAPS=$(ECO_DIR)/taps.tcl \
	  $(PNR) -log $(ECO_FLOW)/eco/eco.log flow/eco.tcl > $(ECO_FLOW)/eco/stdout.txt 2>&1 \
	  || { tail -n 30 $(ECO_FLOW)/eco/stdout.txt; exit 1; }
	@cat $(ECO_FLOW)/eco/usage.txt

# equivalence of the ECO netlist with the patched rtl
eco_equiv: $(ECO_DIR)/equiv/pass

$(ECO_DIR)/equiv/inputs.sha256: $(ECO_LAYOUT).odb $(ECO_SYNTH_NETLIST) FORCE
	$(call stamp,$(ECO_LAYOUT).v $(ECO_RTL_FILES) $(EQUIV_SCRIPTS),CORR_WIDTH=$(CORR_WIDTH) $(TOOL_VERSIONS))

$(ECO_DIR)/equiv/pass: $(ECO_DIR)/equiv/inputs.sha256
	@rm -f $@
	$(call eco_equiv_step,$(ECO_DIR)/equiv,$(ECO_SYNTH_DIR),$(ECO_LAYOUT).v,$(ECO_RTL_FILES))
	@touch $@

# sign-off of the ECO and the project's own checks on its layout
# The own checks are the targets of release 1.0, run on the ECO's layout, patched sources and
# folders of their own.
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco1.toml
ECO_SIGNOFF_REPORT := build/signoff/$(TOP)-eco1/report.json
ECO_ENABLES_SOURCES := $(addprefix $(ECO_SOURCES)/,tb/peterhead_dpd_tb_pkg.sv tb/peterhead_dpd_tb.sv) \
  tests/enables/enable_check_pkg.sv tests/enables/sram_enable_check.sv
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) ROUTED_STAGE=eco \
  FLOORPLAN_DEF=$(RELEASE_FLOW)/scan_swap/$(TOP).def CHECKS_DIR=$(ECO_DIR)/own_checks HANDOFF_DIR=$(ECO_DIR)/handoff \
  RTL_FILES="$(ECO_RTL_FILES)" ENABLES_SOURCES="$(ECO_ENABLES_SOURCES)" XCHECK_BENCH=$(ECO_SOURCES)/tests/xcheck/xcheck_tb.sv \
  SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_REPORT=$(ECO_SIGNOFF_REPORT)
ECO_OWN_CHECKS := gds scan_shift_routed xcheck_routed enables routed_rules clock_report hold_paths handoff

.PHONY: eco_signoff_run eco_function_checks eco_model_tests $(addprefix eco_,$(ECO_OWN_CHECKS))

$(addprefix eco_,$(ECO_OWN_CHECKS)): eco_%: $(ECO_LAYOUT).odb $(ECO_SOURCES)/applied
	$(ECO_MAKE) $*

eco_signoff_run: eco_gds $(ECO_SYNTH_NETLIST)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# the ECO's function checks in CI, on the patched copy
eco_function_checks: $(ECO_SOURCES)/applied
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/eco_function

eco_model_tests: $(ECO_SOURCES)/applied
	cd $(ECO_SOURCES) && PYTHONDONTWRITEBYTECODE=1 python3 -m unittest discover -s model

# picture of the ECO: its nets and cells over the release 1.0 layout
ECO_PICTURE := doc/layout_eco.png
.PHONY: eco_picture
eco_picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_LAYOUT).odb flow/picture_eco.tcl
	PICTURE_DEF=$(ECO_LAYOUT).def PICTURE_FILE=$(ECO_FLOW)/eco/layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/picture_eco.tcl > $(ECO_FLOW)/eco/picture.log 2>&1
	magick $(ECO_FLOW)/eco/layout.png -colors 8 -strip $@
