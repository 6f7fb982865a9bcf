# ADCCAL build

include flow/config.mk
include tools/tools.mk

.DEFAULT_GOAL := place
.PHONY: synth floorplan global place image ci ci-flow ci-checks equiv early \
        check-floorplan check-floorplan-fails ci-checks-fails clean-flow FORCE

STAMPS := $(BUILD_DIR)/stamps

# A stage reruns when the hash of its inputs changes, not when their dates do. Each
# stamp holds that hash and is rewritten only when the hash differs.
define input_hash
	@mkdir -p $(STAMPS)
	@{ $(foreach variable,$(2),echo '$(variable)=$($(variable))';) sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) $(RTL_INCLUDES) tools/synth.tcl $(FLOW_SDC)
SYNTH_SETTINGS := DESIGN_TOP DESIGN_MACROS SYNTH_VT SYNTH_DONT_USE

$(STAMPS)/synth.hash: FORCE
	$(call input_hash,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD_DIR)/synth.v: $(STAMPS)/synth.hash
	@echo "Synthesis of $(DESIGN_TOP)"
	rm -rf $(BUILD_DIR)/synth_stages
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(BUILD_DIR)/synth_stages SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_REPORT_DIR=$(BUILD_DIR) \
	$(SYNTH_RUN) > $(BUILD_DIR)/synth.log 2>&1 || { tail -20 $(BUILD_DIR)/synth.log; exit 1; }
	tclsh scripts/cell_counts.tcl $@ > $(BUILD_DIR)/synth_cells.txt
	cat $(BUILD_DIR)/synth_cells.txt

synth: $(BUILD_DIR)/synth.v

# Floorplan, pins, taps, power grid and scan flops
FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/strip.tcl flow/scan_swap.tcl \
                     flow/macros.tcl flow/regions.tcl flow/pins.tcl flow/pdn.tcl
FLOORPLAN_SETTINGS := DESIGN_TOP DESIGN_MACROS CELL_VT CORE_UTILIZATION CORE_ASPECT CORE_WIDTH \
                      CORE_HEIGHT CORE_MARGIN REGION_WIDTHS LANE_GUIDES LANE_REGION_TYPE LANE_PATTERNS MACRO_HALO MACRO_PIN_CHANNEL \
                      MACRO_BANK_UPPER MACRO_BANK_LOWER MACRO_RAW MACRO_CORRECTED MACRO_CORRECTED_OFFSET \
                      MACRO_TABLE TAP_CELL TAP_DISTANCE PIN_LAYER_H PIN_LAYER_V SIGNAL_LAYERS \
                      CLOCK_LAYERS PNR_DONT_USE PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH PDN_M8_PITCH \
                      PDN_M9_PITCH

$(STAMPS)/floorplan.hash: $(BUILD_DIR)/synth.v FORCE
	$(call input_hash,$(BUILD_DIR)/synth.v $(FLOORPLAN_SCRIPTS) $(FLOW_SDC),$(FLOORPLAN_SETTINGS))

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	@echo "Floorplan"
	STAGE_INPUT=$(BUILD_DIR)/synth.v STAGE_OUTPUT=$(BUILD_DIR)/2_floorplan \
	$(PNR_RUN) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD_DIR)/floorplan.log; exit 1; }
	grep -E "^(Floorplan|Regions|Macro|Region|Scan)[ :]" $(BUILD_DIR)/floorplan.log

floorplan: $(BUILD_DIR)/2_floorplan.odb

# Global placement with scan stitching
GLOBAL_SCRIPTS := flow/setup.tcl flow/strip.tcl flow/global_place.tcl flow/scan_stitch.tcl flow/reports.tcl
GLOBAL_SETTINGS := PORT_BUFFER SCAN_CHAINS SCAN_OUT_GATE PLACE_DENSITY PLACE_SEED PNR_DONT_USE \
                   SIGNAL_LAYERS CLOCK_LAYERS

$(STAMPS)/global.hash: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call input_hash,$(BUILD_DIR)/2_floorplan.def $(GLOBAL_SCRIPTS) $(FLOW_SDC),$(GLOBAL_SETTINGS))

$(BUILD_DIR)/3_1_global.odb: $(STAMPS)/global.hash
	@echo "Global placement"
	STAGE_INPUT=$(BUILD_DIR)/2_floorplan.odb STAGE_OUTPUT=$(BUILD_DIR)/3_1_global \
	$(PNR_RUN) -log $(BUILD_DIR)/global.log flow/global_place.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD_DIR)/global.log; exit 1; }
	grep -E "^Scan:" $(BUILD_DIR)/global.log
	cat $(BUILD_DIR)/global_place_report.txt

global: $(BUILD_DIR)/3_1_global.odb

# Repair and detailed placement
PLACE_SCRIPTS := flow/setup.tcl flow/strip.tcl flow/detail_place.tcl flow/reports.tcl
PLACE_SETTINGS := PLACE_SEED PNR_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS

$(STAMPS)/place.hash: $(BUILD_DIR)/3_1_global.odb FORCE
	$(call input_hash,$(BUILD_DIR)/3_1_global.def $(PLACE_SCRIPTS) $(FLOW_SDC),$(PLACE_SETTINGS))

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.hash
	@echo "Repair and detailed placement"
	STAGE_INPUT=$(BUILD_DIR)/3_1_global.odb STAGE_OUTPUT=$(BUILD_DIR)/3_place \
	$(PNR_RUN) -log $(BUILD_DIR)/place.log flow/detail_place.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD_DIR)/place.log; exit 1; }
	cat $(BUILD_DIR)/place_report.txt

# The viewer leaves out cells that would be drawn under a pixel wide, so the picture
# needs about 1200 pixels across the strip.
$(BUILD_DIR)/place.png: $(BUILD_DIR)/3_place.odb flow/image.tcl
	IMAGE_DEF=$(BUILD_DIR)/3_place.def IMAGE_FILE=$@ IMAGE_WIDTH=1200 \
	$(VIEWER_RUN) flow/image.tcl > $(BUILD_DIR)/image.log 2>&1 || { tail $(BUILD_DIR)/image.log; exit 1; }

place: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/place.png
image: $(BUILD_DIR)/place.png

# Continuous integration: synthesis through global placement, then the checks
ci: ci-flow

ci-flow: $(BUILD_DIR)/3_1_global.odb
	$(MAKE) --no-print-directory ci-checks
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(BUILD_DIR)/3_1_global.def
	$(MAKE) --no-print-directory check-floorplan-fails
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory early

ci-checks: $(BUILD_DIR)/3_1_global.odb
	@echo "Flow checks on the global placement"
	$(LOG_CHECK) $(BUILD_DIR)/synth.log $(BUILD_DIR)/floorplan.log $(BUILD_DIR)/global.log
	STAGE_INPUT=$(BUILD_DIR)/3_1_global.odb \
	$(PNR_RUN) -log $(BUILD_DIR)/ci_checks.log flow/ci_checks.tcl > /dev/null 2>&1 \
	    || { grep -E "^(Check|FAIL)" $(BUILD_DIR)/ci_checks.log; tail -5 $(BUILD_DIR)/ci_checks.log; exit 1; }
	grep -E "^(Check|FAIL)" $(BUILD_DIR)/ci_checks.log

equiv: $(BUILD_DIR)/3_1_global.odb
	@echo "Equivalence of the scanned netlist with the RTL"
	$(EQUIV_FLOW) $(BUILD_DIR)/3_1_global.v

early: $(BUILD_DIR)/3_1_global.odb
	@echo "Early sign-off on the global placement"
	signoff run signoff/adccal.toml --early $(BUILD_DIR)/3_1_global.def

# Floorplan and scan targets, and the check's own demonstration on a broken layout
CHECK_DEF ?= $(BUILD_DIR)/3_place.def

check-floorplan:
	tclsh scripts/check_floorplan.tcl $(CHECK_DEF) $(BUILD_DIR)/synth.v

check-floorplan-fails: $(BUILD_DIR)/3_1_global.odb
	tclsh scripts/break_layout.tcl $(BUILD_DIR)/3_1_global.def $(BUILD_DIR)/broken.def
	@if tclsh scripts/check_floorplan.tcl $(BUILD_DIR)/broken.def $(BUILD_DIR)/synth.v; then \
	    echo "FAIL: the floorplan check passed a layout with a rotated macro and a moved pin"; exit 1; \
	else \
	    echo "PASS: the floorplan check rejected the broken layout"; \
	fi

# The flow checks' own demonstration: a database with overlapping macros and a cut supply
# pin, read with constraints that leave the scan inputs free and name a missing register
ci-checks-fails: $(BUILD_DIR)/3_1_global.odb
	STAGE_INPUT=$(BUILD_DIR)/3_1_global.odb STAGE_OUTPUT=$(BUILD_DIR)/broken \
	$(PNR_RUN) -log $(BUILD_DIR)/broken.log scripts/break_database.tcl > /dev/null 2>&1
	sed -e '/get_ports {scan_in\[\*\]}/d' -e 's/u_timing.coefficient_\*/u_timing.missing_register*/' \
	    $(FLOW_SDC) > $(BUILD_DIR)/broken.sdc
	@if FLOW_SDC=$(BUILD_DIR)/broken.sdc STAGE_INPUT=$(BUILD_DIR)/broken.odb \
	    $(PNR_RUN) -log $(BUILD_DIR)/broken_checks.log flow/ci_checks.tcl > /dev/null 2>&1; then \
	    echo "FAIL: the flow checks passed a broken database"; exit 1; fi
	@grep -E "^FAIL" $(BUILD_DIR)/broken_checks.log | cut -c1-160
	@if $(LOG_CHECK) $(BUILD_DIR)/broken_checks.log; then \
	    echo "FAIL: the log check passed a constraint that matches nothing"; exit 1; fi
	@echo "PASS: the flow checks rejected the broken database and constraints"

clean-flow:
	rm -rf $(BUILD_DIR)

FORCE:
