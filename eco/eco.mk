# Release 1.2: functional ECO on release 1.1's routed database

ECO_BUILD := build/adccal_eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_BASE := $(BUILD_DIR)

.PHONY: eco-sources eco-synth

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

$(ECO_BUILD)/synth.v: BUILD_DIR = $(ECO_BUILD)
$(ECO_BUILD)/synth.v: $(ECO_STAMPS)/synth.hash
	@echo "Synthesis of the patched RTL"
	rm -rf $(ECO_BUILD)/synth_stages
	RTL_DIR=$(ECO_SOURCES)/rtl RTL_FILES="$(ECO_RTL_FILES)" \
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO_BUILD)/synth_stages SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_REPORT_DIR=$(ECO_BUILD) \
	$(SYNTH_RUN) > $(ECO_BUILD)/synth.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	tclsh scripts/cell_counts.tcl $@ > $(ECO_BUILD)/synth_cells.txt
	cat $(ECO_BUILD)/synth_cells.txt

eco-synth: $(ECO_BUILD)/synth.v
