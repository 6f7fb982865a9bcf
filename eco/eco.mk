# Release 1.2: functional ECO on release 1.1's routed database

ECO_BUILD := build/adccal_eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_STAMPS := $(ECO_BUILD)/stamps

.PHONY: eco-sources eco-synth eco-patch eco-layout

# Patched copy of the frozen RTL and testbenches
$(ECO_STAMPS)/sources.hash: FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call input_hash,$(RTL_FILES) $(RTL_INCLUDES) $(wildcard rtl/models/*.v) tb/adccal_tb.sv tb/adccal_reset_x_tb.sv $(ECO_PATCHES),)

$(ECO_SOURCES)/applied: $(ECO_STAMPS)/sources.hash
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	    echo "Applying $$patch"; \
	    patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SOURCES)/applied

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

eco-synth: $(ECO_BUILD)/synth.v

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

eco-layout: $(ECO_BUILD)/6_final.odb
