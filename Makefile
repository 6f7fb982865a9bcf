# ADCCAL build

include flow/config.mk
# The 1.1 GHz grade's settings, for a sub-make that builds the grade with the stage rules below
ifeq ($(GRADE),adccal_1g1)
include grade/config.mk
endif
# The low-power variant's settings, for a sub-make that builds the variant likewise
ifeq ($(VARIANT),adccal_lp)
include lp/config.mk
endif
# The 2:1 derivative's settings, for a sub-make that builds it likewise
ifeq ($(VARIANT),adccal_2to1)
include 2to1/config.mk
endif
include tools/tools.mk

.DEFAULT_GOAL := place
.PHONY: synth floorplan global place image ci ci-verify cases ci-flow ci-flows ci-checks equiv early \
        check-floorplan check-floorplan-fails ci-checks-fails clean-flow FORCE

STAMPS := $(BUILD_DIR)/stamps

# A stage reruns when the hash of its inputs changes, not when their dates do. Each
# stamp holds that hash and is rewritten only when the hash differs. The hash is written to a
# file of the shell's own, since the levels' checks may hash the same stamp side by side.
define input_hash
	@mkdir -p $(STAMPS)
	@new=$@.$$$$.new; \
	{ $(foreach variable,$(2),echo '$(variable)=$($(variable))';) sha256sum $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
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
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
PIN_SCRIPT ?= flow/pin_table.tcl
FLOORPLAN_SCRIPTS := flow/setup.tcl $(FLOORPLAN_SCRIPT) flow/strip.tcl flow/scan_swap.tcl \
                     flow/macros.tcl flow/regions.tcl $(PIN_SCRIPT) flow/pdn.tcl $(FLOORPLAN_EXTRA_SCRIPTS)
FLOORPLAN_SETTINGS := DESIGN_TOP DESIGN_MACROS CELL_VT CORE_UTILIZATION CORE_ASPECT CORE_WIDTH \
                      CORE_HEIGHT CORE_MARGIN REGION_WIDTHS LANE_GUIDES LANE_REGION_TYPE LANE_PATTERNS PORT_REGION_CLOCK PORT_REGION_UTILIZATION MACRO_HALO MACRO_PIN_CHANNEL \
                      MACRO_BANK_UPPER MACRO_BANK_LOWER MACRO_RAW MACRO_CORRECTED \
                      MACRO_TABLE TAP_CELL TAP_DISTANCE PIN_LAYER_H PIN_LAYER_V SIGNAL_LAYERS \
                      CLOCK_LAYERS PNR_DONT_USE PDN_M9_WIDTH PDN_M9_SPACING PDN_M9_PITCH \
                      PDN_RAIL_VIA_COLUMNS PDN_RAIL_VIA_PITCH PDN_MACRO_HALO PDN_MACRO_M5_WIDTH PDN_MACRO_M5_PITCH \
                      PDN_MACRO_M8_WIDTH PDN_MACRO_M8_PITCH PDN_MACRO_VIA_ROWS $(FLOORPLAN_EXTRA_SETTINGS)

$(STAMPS)/floorplan.hash: $(BUILD_DIR)/synth.v FORCE
	$(call input_hash,$(BUILD_DIR)/synth.v $(FLOORPLAN_SCRIPTS) $(FLOW_SDC),$(FLOORPLAN_SETTINGS))

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	@echo "Floorplan"
	STAGE_INPUT=$(BUILD_DIR)/synth.v STAGE_OUTPUT=$(BUILD_DIR)/2_floorplan \
	$(PNR_RUN) -log $(BUILD_DIR)/floorplan.log $(FLOORPLAN_SCRIPT) > /dev/null 2>&1 \
	    || { tail -20 $(BUILD_DIR)/floorplan.log; exit 1; }
	grep -E "^(Floorplan|Regions|Macro|Region|Scan)[ :]" $(BUILD_DIR)/floorplan.log

floorplan: $(BUILD_DIR)/2_floorplan.odb

# Global placement with scan stitching
GLOBAL_SCRIPTS := flow/setup.tcl flow/strip.tcl flow/global_place.tcl flow/samples.tcl flow/scan_stitch.tcl \
                  flow/reports.tcl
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
PLACE_SCRIPTS := flow/setup.tcl flow/strip.tcl flow/detail_place.tcl flow/samples.tcl flow/reports.tcl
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

# Continuous integration: the function checks, then synthesis through global placement and
# the checks, of the base, the 1.1 GHz grade, the low-power variant and the 2:1 derivative
ci: ci-verify eco-verify grade-verify lp-verify ci-flows

# The four flows run side by side with the layout tool at four threads each, about the machine's
# 15 cores. Synthesis keeps each level's thread count, so that the netlists are the releases'.
CI_FLOW_THREADS := 4

ci-flows:
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-flow grade-ci-flow lp-ci-flow 2to1-ci-flow \
	    PNR_THREADS=$(CI_FLOW_THREADS)

# Sign-off's function checks on the sources, and the generated cases against their generator
CI_THREADS ?= 8

ci-verify:
	signoff run signoff/adccal.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
	    --out build/signoff/ci
	python3 model/make_cases.py --check
	python3 model/make_cases.py --selftest
	python3 model/make_cases.py --image-at-taps

# Rewrite the cases from the model
cases:
	python3 model/make_cases.py

# The routed layout's picture, kept in runs/
runs/layout.png: $(BUILD_DIR)/final.png
	convert $< -colors 64 $@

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

BROKEN_FAULTS := has orientation E|is on the south edge, not north|register-port register u_port.reg_rdata|register u_front0.raw_sample.* from in_data

check-floorplan-fails: $(BUILD_DIR)/3_1_global.odb
	tclsh scripts/break_layout.tcl $(BUILD_DIR)/3_1_global.def $(BUILD_DIR)/broken.def
	@if tclsh scripts/check_floorplan.tcl $(BUILD_DIR)/broken.def $(BUILD_DIR)/synth.v > $(BUILD_DIR)/broken_floorplan.log 2>&1; then \
	    echo "FAIL: the floorplan check passed a layout with a rotated macro, a moved pin and two registers far from their pins"; exit 1; \
	fi
	@grep -E "FAIL|^Floorplan check" $(BUILD_DIR)/broken_floorplan.log
	@echo '$(BROKEN_FAULTS)' | tr '|' '\n' | while read -r fault; do \
	    grep -q -E "FAIL: .*$$fault" $(BUILD_DIR)/broken_floorplan.log \
	        || { echo "FAIL: the floorplan check missed the planted fault '$$fault'"; exit 1; }; \
	done
	@echo "PASS: the floorplan check rejected the broken layout for each planted fault"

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

# Sizing: synthesize at every accepted DIFF_TAPS and count cells
SIZING_TAPS := 7 9 11 13 15
SIZING_DIR := build/sizing

sizing:
	@for taps in $(SIZING_TAPS); do \
	    mkdir -p $(SIZING_DIR)/$$taps; \
	    echo "Synthesis at DIFF_TAPS = $$taps"; \
	    $(MAKE) --no-print-directory sizing-one SIZING_TAPS_ONE=$$taps || exit 1; \
	done
	@for taps in $(SIZING_TAPS); do echo "DIFF_TAPS $$taps: $$(grep -m1 '^cells' $(SIZING_DIR)/$$taps/synth_cells.txt)"; done

sizing-one:
	SYNTH_NETLIST=$(SIZING_DIR)/$(SIZING_TAPS_ONE)/synth.v SYNTH_STAGES=$(SIZING_DIR)/$(SIZING_TAPS_ONE)/stages \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_SDC=$(FLOW_SDC) SYNTH_REPORT_DIR=$(SIZING_DIR)/$(SIZING_TAPS_ONE) \
	SYNTH_PARAMETERS="DIFF_TAPS=$(SIZING_TAPS_ONE)" BUILD_DIR=$(SIZING_DIR)/$(SIZING_TAPS_ONE) \
	$(SYNTH_RUN) > $(SIZING_DIR)/$(SIZING_TAPS_ONE)/synth.log 2>&1 || { tail -20 $(SIZING_DIR)/$(SIZING_TAPS_ONE)/synth.log; exit 1; }
	tclsh scripts/cell_counts.tcl $(SIZING_DIR)/$(SIZING_TAPS_ONE)/synth.v > $(SIZING_DIR)/$(SIZING_TAPS_ONE)/synth_cells.txt

.PHONY: sizing sizing-one unit-table

# Stages behind placement: clock trees, global and detailed routing, the ECO round,
# fill and the final files, the GDS, the hand-off set and the sign-off run
.PHONY: cts grt route eco finish gds views handoff check-timing-models check-timing-models-fails \
        final-image signoff signoff-quick

CTS_SCRIPT ?= flow/cts.tcl
CTS_SCRIPTS := flow/corners.tcl flow/strip.tcl flow/reports.tcl flow/stage_reports.tcl $(CTS_SCRIPT) $(CTS_EXTRA_SCRIPTS)
CTS_SETTINGS := FLOW_CORNERS CELL_VT PNR_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS MACRO_HALO PORT_BUFFER \
                CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW \
                CTS_MAX_SLEW CTS_NDR CTS_SETUP_MARGIN CTS_HOLD_MARGIN $(CTS_EXTRA_SETTINGS)

$(STAMPS)/cts.hash: $(BUILD_DIR)/3_place.odb FORCE
	$(call input_hash,$(BUILD_DIR)/3_place.def $(CTS_SCRIPTS) $(FLOW_SDC) $(SHIFT_SDC),$(CTS_SETTINGS))

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.hash
	@echo "Clock trees"
	STAGE_INPUT=$(BUILD_DIR)/3_place.odb STAGE_OUTPUT=$(BUILD_DIR)/4_cts \
	$(PNR_RUN) -log $(BUILD_DIR)/cts.log $(CTS_SCRIPT) > /dev/null 2>&1 \
	    || { tail -20 $(BUILD_DIR)/cts.log; exit 1; }
	grep -E "^(Memory clock|Port clock)" $(BUILD_DIR)/cts.log
	cat $(BUILD_DIR)/cts_report.txt

cts: $(BUILD_DIR)/4_cts.odb

# Global routing with repair. The stage stops if routing overflows or setup is far off.
GRT_SCRIPTS := flow/corners.tcl flow/strip.tcl flow/reports.tcl flow/stage_reports.tcl flow/global_route.tcl
GRT_SETTINGS := FLOW_CORNERS CELL_VT PNR_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS ROUTE_ADJUSTMENT \
                ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN ROUTE_SETUP_LIMIT

$(STAMPS)/grt.hash: $(BUILD_DIR)/4_cts.odb FORCE
	$(call input_hash,$(BUILD_DIR)/4_cts.def $(GRT_SCRIPTS) $(FLOW_SDC) $(SHIFT_SDC),$(GRT_SETTINGS))

$(BUILD_DIR)/5_1_grt.odb: $(STAMPS)/grt.hash
	@echo "Global routing"
	CLOCK_TREE_BUILT=1 STAGE_INPUT=$(BUILD_DIR)/4_cts.odb STAGE_OUTPUT=$(BUILD_DIR)/5_1_grt \
	$(PNR_RUN) -log $(BUILD_DIR)/grt.log flow/global_route.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD_DIR)/grt.log; exit 1; }
	cat $(BUILD_DIR)/global_route_report.txt

grt: $(BUILD_DIR)/5_1_grt.odb

# Detailed routing
ROUTE_SCRIPTS := flow/corners.tcl flow/reports.tcl flow/stage_reports.tcl flow/route.tcl
ROUTE_SETTINGS := FLOW_CORNERS CELL_VT PNR_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS

$(STAMPS)/route.hash: $(BUILD_DIR)/5_1_grt.odb FORCE
	$(call input_hash,$(BUILD_DIR)/5_1_grt.def $(BUILD_DIR)/5_1_grt.guide $(ROUTE_SCRIPTS) $(FLOW_SDC),$(ROUTE_SETTINGS))

$(BUILD_DIR)/5_route.odb: $(STAMPS)/route.hash
	@echo "Detailed routing"
	CLOCK_TREE_BUILT=1 STAGE_INPUT=$(BUILD_DIR)/5_1_grt.odb STAGE_OUTPUT=$(BUILD_DIR)/5_route \
	$(PNR_RUN) -log $(BUILD_DIR)/route.log flow/route.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD_DIR)/route.log; exit 1; }
	cat $(BUILD_DIR)/route_report.txt

route: $(BUILD_DIR)/5_route.odb

# ECO round on the routed database for what extraction shows
ECO_SCRIPT ?= flow/eco.tcl
ECO_SCRIPTS := flow/corners.tcl flow/reports.tcl flow/stage_reports.tcl $(ECO_SCRIPT) $(ECO_EXTRA_SCRIPTS)
ECO_SETTINGS := FLOW_CORNERS CELL_VT PNR_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS ECO_SETUP_MARGIN ECO_HOLD_MARGIN \
                $(ECO_EXTRA_SETTINGS)

$(STAMPS)/eco.hash: $(BUILD_DIR)/5_route.odb FORCE
	$(call input_hash,$(BUILD_DIR)/5_route.def $(ECO_SCRIPTS) $(FLOW_SDC) $(SHIFT_SDC),$(ECO_SETTINGS))

$(BUILD_DIR)/5_2_eco.odb: $(STAMPS)/eco.hash
	@echo "ECO round"
	CLOCK_TREE_BUILT=1 STAGE_INPUT=$(BUILD_DIR)/5_route.odb STAGE_OUTPUT=$(BUILD_DIR)/5_2_eco \
	$(PNR_RUN) -log $(BUILD_DIR)/eco.log $(ECO_SCRIPT) > /dev/null 2>&1 \
	    || { tail -20 $(BUILD_DIR)/eco.log; exit 1; }
	cat $(BUILD_DIR)/eco_report.txt

eco: $(BUILD_DIR)/5_2_eco.odb

# Fill, final checks and the final database, DEF and netlist
FINISH_SCRIPTS := flow/corners.tcl flow/reports.tcl flow/stage_reports.tcl flow/finish.tcl
FINISH_SETTINGS := FLOW_CORNERS CELL_VT PNR_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS FILL_CELLS TAP_CELL

$(STAMPS)/finish.hash: $(BUILD_DIR)/5_2_eco.odb FORCE
	$(call input_hash,$(BUILD_DIR)/5_2_eco.def $(FINISH_SCRIPTS) $(FLOW_SDC),$(FINISH_SETTINGS))

$(BUILD_DIR)/6_final.odb: $(STAMPS)/finish.hash
	@echo "Fill and final files"
	CLOCK_TREE_BUILT=1 STAGE_INPUT=$(BUILD_DIR)/5_2_eco.odb STAGE_OUTPUT=$(BUILD_DIR)/6_final \
	$(PNR_RUN) -log $(BUILD_DIR)/finish.log flow/finish.tcl > /dev/null 2>&1 \
	    || { tail -20 $(BUILD_DIR)/finish.log; exit 1; }
	cat $(BUILD_DIR)/final_report.txt

finish: $(BUILD_DIR)/6_final.odb

# Stream the final DEF with the cells' layouts. The memories have no layout and stay
# empty boxes.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,$(CELL_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef) \
            $(foreach macro,$(DESIGN_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,$(CELL_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb flow/gds.py
	@echo "GDS"
	klayout -zz -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd def_file=$(BUILD_DIR)/6_final.def -rd gds_file=$@ \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd cell_lefs='$(GDS_LEFS)' -rd cell_gds='$(GDS_CELLS)' \
	    > $(BUILD_DIR)/gds.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/gds.log; exit 1; }
	tail -3 $(BUILD_DIR)/gds.log

gds: $(BUILD_DIR)/6_final.gds

# Picture of the routed layout. Dense wiring compresses badly, so the picture is 800 pixels
# across to stay under 300 KB.
$(BUILD_DIR)/final.png: $(BUILD_DIR)/6_final.odb flow/route_image.tcl
	IMAGE_DEF=$(BUILD_DIR)/6_final.def IMAGE_FILE=$@ IMAGE_WIDTH=800 \
	$(VIEWER_RUN) flow/route_image.tcl > $(BUILD_DIR)/final_image.log 2>&1 \
	    || { tail $(BUILD_DIR)/final_image.log; exit 1; }

final-image: $(BUILD_DIR)/final.png

# The floorplan picture that the README shows: macros, regions, fences and pins with the
# placed cells, registers in their unit's colour, and no wiring
$(BUILD_DIR)/floorplan.png: $(BUILD_DIR)/6_final.odb flow/floorplan_image.py
	python3 flow/floorplan_image.py --def $(BUILD_DIR)/6_final.def \
	    --lef $(filter-out %asap7_tech_1x_201209.lef,$(GDS_LEFS)) --regions $(REGION_WIDTHS) --out $@

runs/floorplan.png: $(BUILD_DIR)/floorplan.png
	convert $< -colors 64 $@

floorplan-image: runs/floorplan.png

# Parasitics of the final layout, as the sign-off timing extracts them. The layout tool's own
# extractor gives some nets a tenth more wire capacitance than the sign-off's, so OpenROAD's
# extractor writes the hand-off SPEF. Its date is blanked, so that the same layout gives the
# same hash in the manifest.
VIEW_DIR := $(BUILD_DIR)/views
VIEW_SPEF := $(VIEW_DIR)/$(DESIGN_TOP).spef

$(VIEW_SPEF): $(BUILD_DIR)/6_final.odb flow/extract.tcl
	@mkdir -p $(VIEW_DIR)
	@echo "Parasitics of the final layout"
	EXTRACT_DEF=$(BUILD_DIR)/6_final.def EXTRACT_SPEF=$@.new \
	$(EXTRACT_RUN) flow/extract.tcl > $(VIEW_DIR)/extract.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/extract.log; exit 1; }
	grep -E "RCX-0045" $(VIEW_DIR)/extract.log
	sed -e 's/^\*DATE .*/*DATE ""/' $@.new > $@
	rm $@.new

# Hand-off views: abstract, netlist and constraints, and a timing model for each mode at
# each corner that sign-off times, each in a session of its own. The models come from
# constraints without driving cells, which would otherwise count into every arc from the
# clock ports.
VIEW_MODES := func shift
VIEW_SDC_func := $(FLOW_SDC)
VIEW_SDC_shift := $(SHIFT_SDC)
VIEW_CORNERS := SS TT FF
view_name = $(DESIGN_TOP)_$(if $(filter func,$(1)),,$(1)_)$(2)

define view_session
	@echo "Timing model of $(1) mode at $(2)"
	@FLOW_CORNERS=$(2) VIEW_CORNER=$(2) VIEW_MODE=$(1) VIEW_DIR=$(VIEW_DIR) VIEW_SPEF=$(VIEW_SPEF) \
	VIEW_ABSTRACT=$(3) CLOCK_TREE_BUILT=1 FLOW_SDC=$(VIEW_DIR)/$(DESIGN_TOP)_view_$(1).sdc \
	STAGE_INPUT=$(BUILD_DIR)/6_final.odb \
	$(PNR_RUN) -log $(VIEW_DIR)/views_$(1)_$(2).log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(VIEW_DIR)/views_$(1)_$(2).log; exit 1; }
	@grep -E "unannotated drivers" $(VIEW_DIR)/views_$(1)_$(2).log

endef

# The port delays count from the register nearest the mean clock arrival, which differs
# from corner to corner, so the constraints are written for each corner too.

define view_constraints
	@echo "Constraints of $(1) mode at $(2)"
	@FLOW_CORNERS=$(2) VIEW_MODE=$(1) VIEW_DIR=$(VIEW_DIR) VIEW_SPEF=$(VIEW_SPEF) CLOCK_TREE_BUILT=1 \
	FLOW_SDC=/dev/null VIEW_SDC=$(VIEW_SDC_$(1)) STAGE_INPUT=$(BUILD_DIR)/6_final.odb \
	$(PNR_RUN) -log $(VIEW_DIR)/view_sdc_$(1)_$(2).log flow/view_sdc.tcl > /dev/null 2>&1 \
	    || { tail -20 $(VIEW_DIR)/view_sdc_$(1)_$(2).log; exit 1; }

endef

views: $(BUILD_DIR)/6_final.odb $(VIEW_SPEF) flow/views.tcl flow/view_sdc.tcl
	@mkdir -p $(VIEW_DIR)
	rm -f $(VIEW_DIR)/*.lib $(VIEW_DIR)/*.sdc $(VIEW_DIR)/view*.log $(VIEW_DIR)/$(DESIGN_TOP).lef $(VIEW_DIR)/$(DESIGN_TOP).v
	$(foreach mode,$(VIEW_MODES),sed -e '/set_driving_cell/d' $(VIEW_SDC_$(mode)) > $(VIEW_DIR)/$(DESIGN_TOP)_view_$(mode).sdc;)
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_session,$(mode),$(corner),$(if $(filter func-SS,$(mode)-$(corner)),1,0))))
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_constraints,$(mode),$(corner))))
	ls -l $(VIEW_DIR)

# The hand-off set in one folder, the timing models' check, and a manifest of what was
# delivered and from which commit. The manifest is written whatever the check found, and
# the target then fails with the check.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_STATUS := $(BUILD_DIR)/handoff_status.txt
HANDOFF_VIEWS := $(DESIGN_TOP).lef $(DESIGN_TOP).v $(DESIGN_TOP).spef \
                 $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_$(mode)_$(corner).sdc \
                     $(call view_name,$(mode),$(corner)).lib))

handoff: views $(BUILD_DIR)/6_final.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/6_final.gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds
	cp $(addprefix $(VIEW_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/
	$(MAKE) --no-print-directory check-timing-models; echo "check-timing-models $$?" > $(HANDOFF_STATUS)
	cp $(MODEL_CHECK_DIR)/summary.txt $(HANDOFF_DIR)/timing_model_check.txt
	python3 scripts/view_figures.py $(HANDOFF_DIR) > $(HANDOFF_DIR)/view_figures.rst; echo "view-figures $$?" >> $(HANDOFF_STATUS)
	python3 scripts/manifest.py $(HANDOFF_DIR) --output $(HANDOFF_DIR)/MANIFEST.txt
	cat $(HANDOFF_DIR)/MANIFEST.txt
	@cat $(HANDOFF_STATUS); ! grep -qv ' 0$$' $(HANDOFF_STATUS)

# Timing models against flat timing of the hand-off netlist and SPEF, port by port, in each
# mode at every corner of the views. The judged runs read the constraints that the models
# were written from, without driving cells, once with ideal edges at the ports and once with
# the transition of MODEL_CHECK_TRANSITION (ps), so that each arc is compared from the port
# itself. A third run with the committed constraints' port drivers is reported alone: a
# model's pin is one lumped capacitance, so a driver sees no wire resistance behind it.
# MODEL_CHECK_BOUND is in ps.
MODEL_CHECK_VIEWS ?= $(HANDOFF_DIR)
MODEL_CHECK_DIR ?= $(BUILD_DIR)/model_check
MODEL_CHECK_CORNERS := $(VIEW_CORNERS)
MODEL_CHECK_BOUND := 5
MODEL_CHECK_TRANSITION := 50

define port_timing
	@PORT_SIDE=$(1) PORT_CORNER=$(3) PORT_SDC=$(4)/constraints_$(2).sdc PORT_REPORT=$(4)/$(1)_$(2)_$(3).txt \
	PORT_NETLIST=$(if $(filter flat,$(1)),$(MODEL_CHECK_VIEWS)/$(DESIGN_TOP).v,$(MODEL_CHECK_DIR)/wrapper.v) \
	PORT_SPEF=$(MODEL_CHECK_VIEWS)/$(DESIGN_TOP).spef PORT_LEF=$(MODEL_CHECK_VIEWS)/$(DESIGN_TOP).lef \
	PORT_LIB=$(MODEL_CHECK_VIEWS)/$(call view_name,$(2),$(3)).lib \
	$(PNR_RUN) -log $(4)/$(1)_$(2)_$(3).log scripts/port_timing.tcl > /dev/null 2>&1 \
	    || { grep -E "^FAIL|ERROR" $(4)/$(1)_$(2)_$(3).log; echo "FAIL: the $(1) session of $(2) mode at $(3) ended early"; exit 1; }
	@echo "$(1), $(2) mode at $(3), $(notdir $(4)): $$(grep -E '^(Parasitics|Ports):' $(4)/$(1)_$(2)_$(3).log | tr '\n' ' ')"

endef

model_check_sessions = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(MODEL_CHECK_CORNERS),\
    $(foreach side,flat model,$(call port_timing,$(side),$(mode),$(corner),$(1)))))

check-timing-models:
	rm -rf $(MODEL_CHECK_DIR)
	mkdir -p $(MODEL_CHECK_DIR)/edges $(MODEL_CHECK_DIR)/slewed $(MODEL_CHECK_DIR)/driven
	python3 scripts/model_wrapper.py $(MODEL_CHECK_VIEWS)/$(DESIGN_TOP).v $(MODEL_CHECK_DIR)/wrapper.v --top $(DESIGN_TOP)
	$(foreach mode,$(VIEW_MODES),sed -e '/set_driving_cell/d' $(VIEW_SDC_$(mode)) > $(MODEL_CHECK_DIR)/edges/constraints_$(mode).sdc;)
	$(foreach mode,$(VIEW_MODES),{ cat $(MODEL_CHECK_DIR)/edges/constraints_$(mode).sdc; \
	    echo "set_input_transition $(MODEL_CHECK_TRANSITION) [all_inputs]"; } > $(MODEL_CHECK_DIR)/slewed/constraints_$(mode).sdc;)
	$(foreach mode,$(VIEW_MODES),cp $(VIEW_SDC_$(mode)) $(MODEL_CHECK_DIR)/driven/constraints_$(mode).sdc;)
	$(call model_check_sessions,$(MODEL_CHECK_DIR)/edges)
	$(call model_check_sessions,$(MODEL_CHECK_DIR)/slewed)
	$(call model_check_sessions,$(MODEL_CHECK_DIR)/driven)
	@status=0; \
	python3 scripts/compare_port_timing.py $(MODEL_CHECK_DIR)/edges --modes "$(VIEW_MODES)" --corners "$(MODEL_CHECK_CORNERS)" \
	    --bound $(MODEL_CHECK_BOUND) --summary $(MODEL_CHECK_DIR)/edges/summary.txt \
	    --title "from the ports, ideal edges" || status=1; \
	echo; \
	python3 scripts/compare_port_timing.py $(MODEL_CHECK_DIR)/slewed --modes "$(VIEW_MODES)" --corners "$(MODEL_CHECK_CORNERS)" \
	    --bound $(MODEL_CHECK_BOUND) --summary $(MODEL_CHECK_DIR)/slewed/summary.txt \
	    --title "from the ports, $(MODEL_CHECK_TRANSITION) ps transitions" || status=1; \
	echo; \
	python3 scripts/compare_port_timing.py $(MODEL_CHECK_DIR)/driven --modes "$(VIEW_MODES)" --corners "$(MODEL_CHECK_CORNERS)" \
	    --summary $(MODEL_CHECK_DIR)/driven/summary.txt --title "with the constraints' port drivers, not judged" || status=1; \
	cat $(MODEL_CHECK_DIR)/edges/summary.txt $(MODEL_CHECK_DIR)/slewed/summary.txt $(MODEL_CHECK_DIR)/driven/summary.txt \
	    > $(MODEL_CHECK_DIR)/summary.txt; \
	exit $$status

# The check's own demonstration: the functional models of SS and TT, each with 50 ps more on
# the late clock-to-output arc of out_valid, beside the other views unchanged. The reports of
# that run are then spoilt one way at a time: a line that does not parse, a missing report,
# and a scan input without its arcs in the model.
MODEL_FAULT_DIR := $(BUILD_DIR)/model_check_fault
MODEL_FAULT_CORNERS := SS TT

define report_fault
	@rm -rf $(MODEL_FAULT_DIR)/$(1)
	@cp -r $(MODEL_FAULT_DIR)/run/edges $(MODEL_FAULT_DIR)/$(1)
	@cd $(MODEL_FAULT_DIR)/$(1) && $(2)
	@if python3 scripts/compare_port_timing.py $(MODEL_FAULT_DIR)/$(1) --modes "$(VIEW_MODES)" --corners "$(MODEL_CHECK_CORNERS)" \
	        --bound $(MODEL_CHECK_BOUND) --summary $(MODEL_FAULT_DIR)/$(1)/summary.txt > $(MODEL_FAULT_DIR)/$(1).log 2>&1; then \
	    echo "FAIL: the model check passed $(4)"; exit 1; \
	elif grep -q -F "$(3)" $(MODEL_FAULT_DIR)/$(1).log; then \
	    grep -m1 -F "$(3)" $(MODEL_FAULT_DIR)/$(1).log; echo "PASS: the model check rejected $(4)"; \
	else \
	    tail -5 $(MODEL_FAULT_DIR)/$(1).log; echo "FAIL: the model check failed on $(4) without showing it"; exit 1; \
	fi

endef

check-timing-models-fails:
	rm -rf $(MODEL_FAULT_DIR)
	mkdir -p $(MODEL_FAULT_DIR)/views
	ln -s $(abspath $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))) $(MODEL_FAULT_DIR)/views/
	for corner in $(MODEL_FAULT_CORNERS); do \
	    rm $(MODEL_FAULT_DIR)/views/$(DESIGN_TOP)_$$corner.lib && \
	    python3 scripts/faulty_copies.py late-arc $(HANDOFF_DIR)/$(DESIGN_TOP)_$$corner.lib \
	        $(MODEL_FAULT_DIR)/views/$(DESIGN_TOP)_$$corner.lib --pin out_valid --delay 50 || exit 1; \
	done
	@if $(MAKE) --no-print-directory check-timing-models MODEL_CHECK_VIEWS=$(MODEL_FAULT_DIR)/views \
	        MODEL_CHECK_DIR=$(MODEL_FAULT_DIR)/run > $(MODEL_FAULT_DIR)/check.log 2>&1; then \
	    cat $(MODEL_FAULT_DIR)/check.log; echo "FAIL: the model check passed models 50 ps late on out_valid"; exit 1; \
	fi
	@grep -E "^FAIL" $(MODEL_FAULT_DIR)/run/edges/summary.txt || true
	@for corner in $(MODEL_FAULT_CORNERS); do \
	    if grep -q -E "^FAIL: func mode at $$corner: out_valid" $(MODEL_FAULT_DIR)/check.log; then \
	        echo "PASS: the model check rejected the late out_valid arc at $$corner"; \
	    else \
	        tail -20 $(MODEL_FAULT_DIR)/check.log; \
	        echo "FAIL: the model check failed without showing the late arc at $$corner"; exit 1; \
	    fi; \
	done
	$(call report_fault,unparsed,echo "port in_valid input setup 1.0" >> model_shift_FF.txt,unparsed line,a report with a line it cannot read)
	$(call report_fault,missing,rm flat_shift_FF.txt,flat_shift_FF.txt is missing,a missing report)
	$(call report_fault,no_arc,sed -i -E 's/^port scan_in\[3\] input .*/port scan_in[3] input setup none hold none/' model_shift_FF.txt,scan_in[3] has a setup path in the block and no arc in the model,a scan input without arcs in the model)

# Sign-off: every release's layout from its netlist to the GDS, then each level's checks of
# the sign-off command and the project's own checks on its final layout: release 1.1's layout,
# release 1.2's ECO on it, the 1.1 GHz grade, the low-power variant and the 2:1 derivative.
# The layouts are built three at a time at their own thread counts, so that each repeats
# exactly. The five levels are then judged three at a time at five threads each, which fill the
# machine's 15 cores, and a sign-off run's largest process holds about 7 GB. All run before the
# verdict.
# SIGNOFF_ARGS=--record writes each run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_LEVELS := base-signoff eco-signoff grade-signoff lp-signoff 2to1-signoff
LEVEL_JOBS := 3
LEVEL_THREADS := 5

# Each exit status goes to a file, so that `make -n signoff` runs nothing but the checks'
# own dry run.
SIGNOFF_STATUS := $(BUILD_DIR)/signoff_status.txt
BASE_SIGNOFF_STATUS := $(BUILD_DIR)/base_signoff_status.txt

.PHONY: layouts base-layout grade-layout lp-layout 2to1-layout base-signoff

layouts:
	$(MAKE) --no-print-directory -j 3 --output-sync=target base-layout eco-gds grade-layout lp-layout 2to1-layout

base-layout: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/final.png

signoff:
	@mkdir -p $(BUILD_DIR)
	$(MAKE) --no-print-directory layouts; echo "layouts $$?" > $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -j $(LEVEL_JOBS) --output-sync=target -k $(SIGNOFF_LEVELS) \
	    SIGNOFF_THREADS=$(LEVEL_THREADS) OWN_THREADS=$(LEVEL_THREADS); echo "levels $$?" >> $(SIGNOFF_STATUS)
	@cat $(SIGNOFF_STATUS) $(BASE_SIGNOFF_STATUS) $(ECO_BUILD)/signoff_status.txt $(GRADE_BUILD)/signoff_status.txt \
	    $(LP_BUILD)/signoff_status.txt $(DERIV_BUILD)/signoff_status.txt
	@! cat $(SIGNOFF_STATUS) $(BASE_SIGNOFF_STATUS) | grep -qv ' 0$$'

# Release 1.1's layout alone
SIGNOFF_THREADS ?=

base-signoff: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/final.png
	signoff run signoff/adccal.toml -j $(or $(SIGNOFF_THREADS),$(FLOW_THREADS)) $(SIGNOFF_ARGS); echo "signoff $$?" > $(BASE_SIGNOFF_STATUS)
	$(MAKE) --no-print-directory own-checks; echo "own-checks $$?" >> $(BASE_SIGNOFF_STATUS)
	@cat $(BASE_SIGNOFF_STATUS); ! grep -qv ' 0$$' $(BASE_SIGNOFF_STATUS)

# Timing and electrical checks alone, between layouts, in a folder of their own so that
# the last whole run's reports stay
signoff-quick: $(BUILD_DIR)/6_final.gds
	signoff run signoff/adccal.toml -j $(FLOW_THREADS) --only slack,electrical \
	    --out build/signoff/adccal-quick

include scripts/checks.mk
include eco/eco.mk
include grade/grade.mk
include lp/lp.mk
include 2to1/2to1.mk

# Each level's layout in one sub-make, after the includes that name their folders
grade-layout: $(GRADE_BUILD)/synth.v
	$(GRADE_MAKE) gds final-image

lp-layout: $(LP_BUILD)/synth.v
	$(LP_MAKE) gds final-image

2to1-layout: $(DERIV_BUILD)/synth.v
	$(DERIV_MAKE) gds final-image

# Cells, flip-flops and area per unit of the synthesized netlist, and the RTL's largest operators
unit-table: $(BUILD_DIR)/synth.v
	python3 scripts/unit_cells.py $(BUILD_DIR)/synth.v $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	    --csv $(BUILD_DIR)/unit_cells.csv
	python3 scripts/rtl_operators.py design.json --top 30
