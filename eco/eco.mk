# Release 1.2: functional ECO on release 1.1's routed database

ECO_BUILD := build/adccal_eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_STAMPS := $(ECO_BUILD)/stamps

.PHONY: eco-sources eco-synth eco-patch eco-layout eco-gds

# Patched copy of the frozen RTL, testbenches and constraints
$(ECO_STAMPS)/sources.hash: FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call input_hash,$(RTL_FILES) $(RTL_INCLUDES) $(wildcard rtl/models/*.v) tb/adccal_tb.sv tb/adccal_reset_x_tb.sv $(FLOW_SDC) $(SHIFT_SDC) $(ECO_PATCHES),)

$(ECO_SOURCES)/applied: $(ECO_STAMPS)/sources.hash
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb constraints $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	    echo "Applying $$patch"; \
	    patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SOURCES)/applied

# The ECO's own stages, left out where a sub-make builds views with the ECO's folder as
# its build folder
ifneq ($(BUILD_DIR),$(ECO_BUILD))

# Synthesis of the patched RTL, with the frozen design's script and settings
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SOURCES)/rtl/*.v))

$(ECO_STAMPS)/synth.hash: $(ECO_SOURCES)/applied FORCE
	$(call input_hash,$(ECO_RTL_FILES) tools/synth.tcl $(FLOW_SDC),SYNTH_VT SYNTH_DONT_USE)

$(ECO_BUILD)/synth.v: $(ECO_STAMPS)/synth.hash
	@echo "Synthesis of the patched RTL"
	rm -rf $(ECO_BUILD)/synth_stages
	RTL_DIR=$(ECO_SOURCES)/rtl RTL_FILES="$(ECO_RTL_FILES)" \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO_BUILD)/synth_stages SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_REPORT_DIR=$(ECO_BUILD) \
	$(subst $(BUILD_DIR)/,$(ECO_BUILD)/,$(SYNTH_RUN)) > $(ECO_BUILD)/synth.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	tclsh scripts/cell_counts.tcl $@ > $(ECO_BUILD)/synth_cells.txt
	cat $(ECO_BUILD)/synth_cells.txt

endif

eco-synth: $(ECO_BUILD)/synth.v

ifneq ($(BUILD_DIR),$(ECO_BUILD))

# The patch: new gates and flip-flops, and the register inputs that move onto them
$(ECO_STAMPS)/patch.hash: $(ECO_BUILD)/synth.v $(BUILD_DIR)/6_final.odb FORCE
	$(call input_hash,$(BUILD_DIR)/synth.v $(BUILD_DIR)/6_final.v $(ECO_BUILD)/synth.v eco/patch_netlist.py scripts/netlist.py,)

$(ECO_BUILD)/patch.tcl: $(ECO_STAMPS)/patch.hash
	python3 eco/patch_netlist.py $(BUILD_DIR)/synth.v $(ECO_BUILD)/synth.v --layout $(BUILD_DIR)/6_final.v \
	    --flow-home $(FLOW_HOME) --output $@ > $(ECO_BUILD)/patch.log || { tail -5 $(ECO_BUILD)/patch.log; exit 1; }
	grep -E "^(Registers|Register inputs|Gates|Nets)" $(ECO_BUILD)/patch.log

eco-patch: $(ECO_BUILD)/patch.tcl

# The patch on release 1.1's final database: new cells placed with every start cell
# locked, touched nets routed again, fill put back
ECO_LAYOUT_SETTINGS := FLOW_CORNERS CELL_VT PNR_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS FILL_CELLS TAP_CELL \
                       ECO_SETUP_MARGIN ECO_HOLD_MARGIN

$(ECO_STAMPS)/layout.hash: $(ECO_BUILD)/patch.tcl $(BUILD_DIR)/6_final.odb FORCE
	$(call input_hash,$(BUILD_DIR)/6_final.def $(ECO_BUILD)/patch.tcl eco/patch_layout.tcl flow/corners.tcl \
	    flow/reports.tcl flow/stage_reports.tcl $(FLOW_SDC),$(ECO_LAYOUT_SETTINGS))

$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/layout.hash
	@echo "Functional ECO on the routed layout"
	BUILD_DIR=$(ECO_BUILD) CLOCK_TREE_BUILT=1 ECO_PATCH=$(ECO_BUILD)/patch.tcl STAGE_INPUT=$(BUILD_DIR)/6_final.odb \
	STAGE_OUTPUT=$(ECO_BUILD)/6_final \
	$(PNR_RUN) -log $(ECO_BUILD)/eco_layout.log eco/patch_layout.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO_BUILD)/eco_layout.log; exit 1; }
	grep -E "^ECO: [0-9]" $(ECO_BUILD)/eco_layout.log
	cat $(ECO_BUILD)/eco_final_report.txt

endif

eco-layout: $(ECO_BUILD)/6_final.odb

# Reset from an unknown start on the ECO, with the core released first, the port first and both
# together
ECO_RESET_ORDERS := port_first core_first both
ECO_NETLIST ?= $(ECO_BUILD)/6_final.v
ECO_RESET_TB := $(ECO_SOURCES)/tb/adccal_reset_x_tb.sv

.PHONY: eco-reset-x eco-reset-x-rtl eco-reset-x-netlist eco-reset-x-fails eco-bench-fails

eco-reset-x:
	@status=0; \
	$(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) eco-reset-x-rtl || status=1; \
	$(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) eco-reset-x-netlist || status=1; \
	exit $$status

eco-reset-x-rtl: $(ECO_SOURCES)/applied
	@status=0; for order in $(ECO_RESET_ORDERS); do \
	    echo "ECO RTL, $$order:"; \
	    $(SIM_RUN) -I $(ECO_SOURCES)/rtl $(KIT_MODELS) rtl/models/*.v \
	        $(ECO_RTL_FILES) $(ECO_RESET_TB) --top adccal_reset_x_tb +order=$$order || status=1; \
	done; exit $$status

eco-reset-x-netlist: $(MODEL_LIST) $(ECO_SOURCES)/applied
	@test -f $(ECO_NETLIST) || { echo "FAIL: no netlist $(ECO_NETLIST)"; exit 1; }
	@status=0; for order in $(ECO_RESET_ORDERS); do \
	    echo "$(ECO_NETLIST), $$order:"; \
	    $(SIM_RUN) -f $(MODEL_LIST) $(ECO_NETLIST) $(ECO_RESET_TB) --top adccal_reset_x_tb \
	        +order=$$order || status=1; \
	done; exit $$status

# Release 1.1 with the core released first, through its own reset checks and frozen testbench. It
# needs release 1.1's final netlist in $(BUILD_DIR). Its netlist turns the unknown request into
# unknown outputs. Its RTL passes, because an if statement on the unknown request takes its else
# branch, so the RTL run stays in as a listed miss and make goes on past it.
eco-reset-x-fails: $(MODEL_LIST)
	@mkdir -p $(FAULT_DIR)
	$(call expect_failure,reset-x-netlist,release 1.1's netlist with the core released first,OWN_NETLIST=$(BUILD_DIR)/6_final.v RESET_ORDERS=core_first,reg_ack is x|out_data is,release_netlist_core_first)
	-$(call expect_failure,reset-x-rtl,release 1.1's RTL with the core released first,RESET_ORDERS=core_first,is x|out_data is,release_rtl_core_first)

# The ECO's testbench on release 1.1's RTL, with release 1.1's sign-off configuration. The
# reg_reset run must fail on the STEP write that both resets meet, and every other run pass.
OLD_BENCH := build/adccal_eco_bench_1_1
OLD_BENCH_SIGNOFF := build/signoff/eco_bench_1_1
OLD_BENCH_RUNS := $(OLD_BENCH_SIGNOFF)/bench

eco-bench-fails:
	rm -rf $(OLD_BENCH)
	mkdir -p $(OLD_BENCH)
	cp -r tb $(OLD_BENCH)/
	patch -d $(OLD_BENCH) -p1 --no-backup-if-mismatch < eco/tb.patch
	sed 's|"tb/adccal_tb.sv"|"$(OLD_BENCH)/tb/adccal_tb.sv"|' design.json > $(OLD_BENCH)/design.json
	sed 's|^design = .*|design = "$(OLD_BENCH)/design.json"|' signoff/adccal.toml > $(OLD_BENCH)/adccal.toml
	@grep -q '"$(OLD_BENCH)/tb/adccal_tb.sv"' $(OLD_BENCH)/design.json \
	    && grep -q '^design = "$(OLD_BENCH)/design.json"' $(OLD_BENCH)/adccal.toml \
	    || { echo "FAIL: the copy does not name the patched testbench"; exit 1; }
	@echo "Sign-off bench of release 1.1's RTL with the patched testbench"
	@if signoff run $(OLD_BENCH)/adccal.toml --only bench -j $(CI_THREADS) --out $(OLD_BENCH_SIGNOFF) \
	        > $(OLD_BENCH)/signoff.log 2>&1; then \
	    tail -3 $(OLD_BENCH)/signoff.log; echo "FAIL: the patched testbench passed release 1.1's RTL"; exit 1; \
	fi
	@grep -E "^[A-Z]+ +bench|^ +fail " $(OLD_BENCH)/signoff.log || { tail -5 $(OLD_BENCH)/signoff.log; exit 1; }
	@grep -E "^ERROR" "$(OLD_BENCH_RUNS)/run.test=reg_reset.log" | head -3
	@grep -q -E "STEP reads 1f1f3f3f, not its reset value" "$(OLD_BENCH_RUNS)/run.test=reg_reset.log" \
	    || { echo "FAIL: the reg_reset run did not fail on the STEP read"; exit 1; }
	@failed=$$(grep -L -x "BENCH PASS" $(OLD_BENCH_RUNS)/run.*.log); \
	if [ "$$failed" != "$(OLD_BENCH_RUNS)/run.test=reg_reset.log" ]; then \
	    echo "FAIL: runs without BENCH PASS: $$failed"; exit 1; \
	fi
	@echo "PASS: the patched testbench fails release 1.1's RTL in the reg_reset run alone"

ifneq ($(BUILD_DIR),$(ECO_BUILD))

# Stream the ECO's final DEF
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb flow/gds.py
	@echo "GDS of the ECO"
	klayout -zz -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd def_file=$(ECO_BUILD)/6_final.def -rd gds_file=$@ \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd cell_lefs='$(GDS_LEFS)' -rd cell_gds='$(GDS_CELLS)' \
	    > $(ECO_BUILD)/gds.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }
	tail -3 $(ECO_BUILD)/gds.log

endif

eco-gds: $(ECO_BUILD)/6_final.gds

# The project's own checks on the ECO's layout, with the reset check in all three orders
ECO_OWN_CHECKS := scan-shift eco-reset-x vt-share start-utilization port-clock-skew update-loop-slack floorplan
ECO_OWN_FILES := OWN_NETLIST=$(ECO_BUILD)/6_final.v OWN_DEF=$(ECO_BUILD)/6_final.def \
                 OWN_LAYOUT=$(ECO_BUILD)/6_final.odb OWN_SYNTH=$(ECO_BUILD)/synth.v OWN_DIR=build/checks_eco \
                 OWN_SPEF=$(ECO_BUILD)/views/$(DESIGN_TOP).spef

# The hand-off stages of the base, run with the ECO's folder as the build folder and its final
# layout taken as built
ECO_SHIFT_SDC := $(ECO_SOURCES)/constraints/$(notdir $(SHIFT_SDC))
ECO_VIEW_ARGS := BUILD_DIR=$(ECO_BUILD) SHIFT_SDC=$(ECO_SHIFT_SDC) \
                 -o $(ECO_BUILD)/6_final.odb -o $(ECO_BUILD)/6_final.gds

.PHONY: eco-spef eco-handoff eco-final-image

eco-spef: $(ECO_BUILD)/6_final.odb
	$(MAKE) --no-print-directory $(ECO_BUILD)/views/$(DESIGN_TOP).spef $(ECO_VIEW_ARGS)

eco-handoff: $(ECO_BUILD)/6_final.gds
	$(MAKE) --no-print-directory handoff $(ECO_VIEW_ARGS)

eco-final-image: $(ECO_BUILD)/6_final.odb
	$(MAKE) --no-print-directory runs/layout.png floorplan-image $(ECO_VIEW_ARGS)

.PHONY: eco-own-checks eco-signoff eco-verify

eco-own-checks: $(ECO_BUILD)/6_final.odb $(ECO_SOURCES)/applied eco-spef
	$(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) own-checks OWN_CHECKS="$(ECO_OWN_CHECKS)" $(ECO_OWN_FILES)

# Sign-off of the ECO's layout, then its own checks
ECO_SIGNOFF_STATUS := $(ECO_BUILD)/signoff_status.txt

eco-signoff: $(ECO_BUILD)/6_final.gds $(ECO_SOURCES)/applied
	signoff run signoff/adccal_eco.toml -j $(or $(SIGNOFF_THREADS),$(FLOW_THREADS)) $(SIGNOFF_ARGS); echo "eco-signoff $$?" > $(ECO_SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) eco-own-checks; echo "eco-own-checks $$?" >> $(ECO_SIGNOFF_STATUS)
	@cat $(ECO_SIGNOFF_STATUS); ! grep -qv ' 0$$' $(ECO_SIGNOFF_STATUS)

# The ECO's function checks on the patched copy, for continuous integration
eco-verify: $(ECO_SOURCES)/applied
	signoff run signoff/adccal_eco.toml --only design,bench,coverage,mutants -j $(CI_THREADS) \
	    --out build/signoff/ci_eco
