# release 2.1: the CLIPPED status bit as a metal-only ECO on the routed release 2.0 database

ECO_DIR := build/eco
RELEASE_FLOW := build/flow
ECO_SOURCES := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: eco_sources eco_synth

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

# the ECO's function checks, on the patched copy
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco2.toml

.PHONY: eco_function_checks eco_model_tests

eco_function_checks: $(ECO_SOURCES)/applied
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/eco_function

eco_model_tests: $(ECO_SOURCES)/applied
	cd $(ECO_SOURCES) && PYTHONDONTWRITEBYTECODE=1 python3 -m unittest discover -s model

# the ECO stage on the routed release 2.0 database
# It starts only from a database whose base content has the digest of the released layout,
# so that the new metal fits the 2.0 base masks. The edits are made by hand on spare cells,
# the edited nets are routed in a session of their own in which every other net is held as
# fixed wiring, and their wiring is spliced into the edited layout.
ECO_FLOW := $(ECO_DIR)/flow
ECO_STAGE := $(ECO_FLOW)/eco
ECO_LAYOUT := $(ECO_STAGE)/$(TOP)
ECO_START := $(RELEASE_FLOW)/route/$(TOP)
ECO_WINDOWS := runs/drc_windows_release_2_0.txt

.PHONY: eco eco_taps

eco: $(ECO_LAYOUT).odb

eco_taps: $(ECO_DIR)/taps.tcl

$(ECO_DIR)/taps.sha256: $(ECO_START).odb FORCE
	$(call stamp,$(ECO_START).v scripts/eco_taps.py,$(LIB_FILES))

$(ECO_DIR)/taps.tcl: $(ECO_DIR)/taps.sha256
	python3 scripts/eco_taps.py --netlist $(ECO_START).v --liberty $(LIB_FILES) --output $@

$(ECO_STAGE)/inputs.sha256: $(ECO_START).odb $(ECO_DIR)/taps.tcl FORCE
	$(call stamp,$(ECO_START).def eco/base_digest.txt $(ECO_DIR)/taps.tcl $(ECO_WINDOWS) scripts/base_digest.py \
	  scripts/eco_splice.py flow/eco.tcl flow/eco_route.tcl flow/eco_final.tcl flow/eco_shift.tcl flow/common.tcl,$(LAYOUT_SETTINGS))

$(ECO_LAYOUT).odb: $(ECO_STAGE)/inputs.sha256
	@echo "layout: eco"
	@rm -f $(ECO_LAYOUT).odb $(ECO_LAYOUT).def
	python3 scripts/base_digest.py $(ECO_START).def --check eco/base_digest.txt
	@/usr/bin/time -f "eco edit: %e s, peak %M kB" -o $(ECO_STAGE)/usage.txt \
	  env FLOW_DIR=$(ECO_FLOW) ECO_START=$(ECO_START).odb ECO_TAPS=$(ECO_DIR)/taps.tcl ECO_WINDOWS=$(ECO_WINDOWS) \
	  $(PNR) -log $(ECO_STAGE)/edit.log flow/eco.tcl > $(ECO_STAGE)/edit_stdout.txt 2>&1 \
	  || { tail -n 30 $(ECO_STAGE)/edit_stdout.txt; exit 1; }
	@/usr/bin/time -a -f "eco route: %e s, peak %M kB" -o $(ECO_STAGE)/usage.txt \
	  env FLOW_DIR=$(ECO_FLOW) $(PNR) -log $(ECO_STAGE)/route.log flow/eco_route.tcl > $(ECO_STAGE)/route_stdout.txt 2>&1 \
	  || { tail -n 30 $(ECO_STAGE)/route_stdout.txt; exit 1; }
	python3 scripts/eco_splice.py --edited $(ECO_STAGE)/patched.def --routed $(ECO_STAGE)/routed_nets.def \
	  --nets $(ECO_STAGE)/edited_nets.txt --output $(ECO_STAGE)/spliced.def
	@/usr/bin/time -a -f "eco final: %e s, peak %M kB" -o $(ECO_STAGE)/usage.txt \
	  env FLOW_DIR=$(ECO_FLOW) ECO_START=$(ECO_START).def $(PNR) -log $(ECO_STAGE)/final.log flow/eco_final.tcl \
	  > $(ECO_STAGE)/final_stdout.txt 2>&1 || { tail -n 30 $(ECO_STAGE)/final_stdout.txt; exit 1; }
	@/usr/bin/time -a -f "eco shift timing: %e s, peak %M kB" -o $(ECO_STAGE)/usage.txt \
	  env FLOW_DIR=$(ECO_FLOW) SDC_FILE=constraints/shift.sdc $(PNR) -log $(ECO_STAGE)/shift.log flow/eco_shift.tcl \
	  > $(ECO_STAGE)/shift_stdout.txt 2>&1 || { tail -n 30 $(ECO_STAGE)/shift_stdout.txt; exit 1; }
	python3 scripts/base_digest.py $(ECO_LAYOUT).def --check eco/base_digest.txt
	@cat $(ECO_STAGE)/change_list.txt
	@echo "timing, functional mode:"; cat $(ECO_STAGE)/timing.rpt | head -n 8
	@echo "timing, scan shift:"; head -n 8 $(ECO_STAGE)/shift/timing.rpt
	@cat $(ECO_STAGE)/usage.txt

# equivalence of the ECO netlist with the patched rtl
.PHONY: eco_equiv

eco_equiv: $(ECO_DIR)/equiv/pass

$(ECO_DIR)/equiv/inputs.sha256: $(ECO_LAYOUT).odb $(ECO_SYNTH_NETLIST) FORCE
	$(call stamp,$(ECO_LAYOUT).v $(ECO_RTL_FILES) $(EQUIV_SCRIPTS),CORR_WIDTH=$(CORR_WIDTH) $(TOOL_VERSIONS))

$(ECO_DIR)/equiv/pass: $(ECO_DIR)/equiv/inputs.sha256
	@rm -f $@
	$(call eco_equiv_step,$(ECO_DIR)/equiv,$(ECO_SYNTH_DIR),$(ECO_LAYOUT).v,$(ECO_RTL_FILES),$(ECO_STAGE)/register_names.txt)
	@touch $@

# sign-off of the ECO and the project's own checks on its layout
# The own checks are the targets of release 2.0, run on the ECO's layout, patched sources and
# folders of their own. The spare rules list the used spares from the change list.
ECO_SIGNOFF_REPORT := build/signoff/$(TOP)-eco2/report.json
ECO_ENABLES_SOURCES := $(addprefix $(ECO_SOURCES)/,tb/peterhead_dpd_tb_pkg.sv tb/peterhead_dpd_tb.sv) \
  tests/enables/enable_check_pkg.sv tests/enables/sram_enable_check.sv
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) ROUTED_STAGE=eco \
  SPARES_DEF=$(RELEASE_FLOW)/spares/$(TOP).def SPARES_USED=$(ECO_STAGE)/change_list.txt SPARES_BASE=$(ECO_START).def \
  CHECKS_DIR=$(ECO_DIR)/own_checks HANDOFF_DIR=$(ECO_DIR)/handoff \
  RTL_FILES="$(ECO_RTL_FILES)" ENABLES_SOURCES="$(ECO_ENABLES_SOURCES)" XCHECK_BENCH=$(ECO_SOURCES)/tests/xcheck/xcheck_tb.sv \
  SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_REPORT=$(ECO_SIGNOFF_REPORT)
ECO_OWN_CHECKS := gds scan_shift_routed xcheck_routed enables routed_rules clock_report hold_paths handoff

.PHONY: eco_signoff_run eco_abstract_equal $(addprefix eco_,$(ECO_OWN_CHECKS))

$(addprefix eco_,$(ECO_OWN_CHECKS)): eco_%: $(ECO_LAYOUT).odb $(ECO_SOURCES)/applied
	$(ECO_MAKE) $*

eco_signoff_run: eco_gds $(ECO_SYNTH_NETLIST)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# the 2.1 abstract against 2.0's
eco_abstract_equal: handoff eco_handoff
	cmp $(HANDOFF_DIR)/$(TOP).lef $(ECO_DIR)/handoff/$(TOP).lef
	@echo "abstract: the release 2.1 LEF equals release 2.0's"

# drc windows that hold the change, and the masks that it touches
.PHONY: eco_windows

eco_windows: $(ECO_DIR)/changed_windows.txt

$(ECO_DIR)/changed_windows.txt: $(ECO_LAYOUT).odb scripts/eco_windows.py
	python3 scripts/eco_windows.py --start $(ECO_START).def --eco $(ECO_LAYOUT).def --used $(ECO_STAGE)/change_list.txt -o $@

# picture of the ECO: used spares and the wiring of the edited nets
ECO_PICTURE := doc/layout_eco.png
.PHONY: eco_picture

eco_picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_LAYOUT).odb flow/picture_eco.tcl
	PICTURE_DEF=$(ECO_LAYOUT).def PICTURE_USED=$(ECO_STAGE)/change_list.txt PICTURE_NETS=$(ECO_STAGE)/edited_nets.txt \
	  PICTURE_FILE=$(ECO_STAGE)/layout.png QT_QPA_PLATFORM=offscreen openroad -gui -no_splash flow/picture_eco.tcl \
	  > $(ECO_STAGE)/picture.log 2>&1
	magick $(ECO_STAGE)/layout.png -colors 16 -strip $@
