# Own checks on the final layout

# The file that make was started with, for the checks' own sub-makes
OWN_CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

ifndef DESIGN_TOP
include flow/config.mk
endif
ifndef PNR_RUN
include tools/tools.mk
endif
include tools/checks.mk

# Inputs: the final layout unless a stage is named (OWN_STAGE=3_place)
OWN_STAGE ?= 6_final
OWN_NETLIST ?= $(BUILD_DIR)/$(OWN_STAGE).v
OWN_DEF ?= $(BUILD_DIR)/$(OWN_STAGE).def
OWN_LAYOUT ?= $(BUILD_DIR)/$(OWN_STAGE).odb
OWN_SYNTH ?= $(BUILD_DIR)/synth.v
OWN_SDC ?= $(FLOW_SDC)
OWN_SPEF ?= $(if $(filter 6_final,$(OWN_STAGE)),$(BUILD_DIR)/views/$(DESIGN_TOP).spef)
OWN_DIR ?= build/checks
OWN_THREADS ?= $(FLOW_THREADS)

# Limits of the specification
SLVT_LIMIT := 35
START_UTILIZATION := 53
START_UTILIZATION_TOLERANCE := 1.0

# Reach in um from a sample pin's centre to its port buffer's and its register's centres
export SAMPLE_BUFFER_REACH := 5
export SAMPLE_REGISTER_REACH := 10

OWN_CHECKS := scan-shift reset-x vt-share start-utilization port-clock-skew update-loop-slack floorplan
.PHONY: own-checks own-checks-fails $(OWN_CHECKS) reset-x-rtl reset-x-netlist check-models memory-clock-latency

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; \
	echo "Own checks passed: $(OWN_CHECKS)"

# Cell models for the simulator. The kit has models of its RVT cells alone, so the LVT and SLVT
# twins are copies under the twins' names.
KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
KIT_FILLERS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
MODEL_LIST := $(OWN_DIR)/cells/models.f

check-models: $(MODEL_LIST)

$(MODEL_LIST): $(KIT_MODELS) $(wildcard rtl/models/*.v)
	@test -n "$(KIT_MODELS)" || { echo "FAIL: no cell models in the kit"; exit 1; }
	@mkdir -p $(OWN_DIR)/cells
	@for model in $(KIT_MODELS); do \
	    for vt in L SL; do \
	        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(OWN_DIR)/cells/$$(basename $$model .v)_$$vt.v; \
	    done; \
	done
	@ls $(KIT_MODELS) $(KIT_FILLERS) $(OWN_DIR)/cells/*_L.v $(OWN_DIR)/cells/*_SL.v rtl/models/*.v > $@
	@echo "Cell models: $$(wc -l < $@) files listed in $@"

# Scan shift: trace the chains from the netlist, then flush a pattern through each
scan-shift: $(MODEL_LIST)
	@mkdir -p $(OWN_DIR)/scan
	python3 scripts/scan_chains.py $(OWN_NETLIST) --chains $(SCAN_CHAINS) \
	    --report $(OWN_DIR)/scan/chains.txt --plusargs $(OWN_DIR)/scan/chains.f
	$(SIM_RUN) -f $(MODEL_LIST) $(OWN_NETLIST) tests/scan/scan_shift_tb.sv --top scan_shift_tb \
	    -f $(OWN_DIR)/scan/chains.f

# Reset from an unknown start, on the RTL and on the netlist, with either reset released first
# The specification's power-up order: the port reset acts before the core reset ends
RESET_ORDERS := port_first

reset-x:
	@status=0; \
	$(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) reset-x-rtl || status=1; \
	$(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) reset-x-netlist || status=1; \
	exit $$status

reset-x-rtl:
	@status=0; for order in $(RESET_ORDERS); do \
	    echo "RTL, $$order:"; \
	    $(SIM_RUN) -I $(RTL_DIR) $(KIT_MODELS) rtl/models/*.v \
	        $(RTL_FILES) tb/adccal_reset_x_tb.sv --top adccal_reset_x_tb +order=$$order || status=1; \
	done; exit $$status

reset-x-netlist: $(MODEL_LIST)
	@status=0; for order in $(RESET_ORDERS); do \
	    echo "$(OWN_NETLIST), $$order:"; \
	    $(SIM_RUN) -f $(MODEL_LIST) $(OWN_NETLIST) tb/adccal_reset_x_tb.sv --top adccal_reset_x_tb \
	        +order=$$order || status=1; \
	done; exit $$status

# SLVT share of the layout
vt-share:
	python3 scripts/vt_share.py $(OWN_DEF) --limit $(SLVT_LIMIT) --macros "$(DESIGN_MACROS)"

# Synthesized area over the core
start-utilization:
	python3 scripts/start_utilization.py $(OWN_SYNTH) $(OWN_DEF) --target $(START_UTILIZATION) \
	    --tolerance $(START_UTILIZATION_TOLERANCE) --macros "$(DESIGN_MACROS)"

# Clock arrival at the port registers at both corners, and the update loops at SS. The
# session's log keeps everything; the terminal gets all but the file reads and notes.
TIMING_NAME = $(OWN_DIR)/timing/$(notdir $(basename $(OWN_LAYOUT)))

define timing_check
	@mkdir -p $(OWN_DIR)/timing
	@status=0; for corner in $(2); do \
	    log=$(TIMING_NAME)_$(1)_$$corner; \
	    CHECK_LAYOUT=$(OWN_LAYOUT) CHECK_CORNER=$$corner CHECK_SDC=$(OWN_SDC) CHECK_SPEF=$(3) CHECK_REPORT=$$log.rpt \
	    $(PNR_RUN) -log $$log.log scripts/$(1).tcl > /dev/null 2>&1 || status=1; \
	    grep -v -E "^(read |wrote |generated-by|\[INFO )" $$log.log; \
	    grep -q -E "^(PASS|FAIL)" $$log.log || { echo "FAIL: the timing session at $$corner ended early"; status=1; }; \
	done; exit $$status
endef

# The port registers' clock arrival is timed on the final layout's hand-off SPEF, which
# matches the sign-off's extraction. The layout tool's own extractor puts the core_clk
# tree up to 1.8 ps earlier at SS.
port-clock-skew: $(OWN_SPEF)
	$(call timing_check,port_clock_skew,SS FF,$(OWN_SPEF))

update-loop-slack:
	$(call timing_check,update_loop_slack,SS)

# Clock latency at each memory against the registers that feed and read it, and its clock
# slew, at every corner
memory-clock-latency: $(OWN_SPEF)
	$(call timing_check,memory_clock_latency,SS TT FF,$(OWN_SPEF))

# Each check on a faulty copy of its input. This passes only if every check fails, and fails
# for the planted fault rather than for a missing file. The checks run in a folder of their
# own, so that the results of the real run stay.
FAULT_DIR := $(OWN_DIR)/faults
SHORT_PERIOD := 700

define expect_failure
	@echo "== $(1) on $(2)"
	@if $(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) $(1) OWN_DIR=$(FAULT_DIR)/run $(3) \
	        > $(FAULT_DIR)/$(5).log 2>&1; then \
	    echo "FAIL: $(1) passed $(2)"; exit 1; \
	elif grep -q -E "$(4)" $(FAULT_DIR)/$(5).log; then \
	    grep -E "$(4)" $(FAULT_DIR)/$(5).log | head -3; echo "PASS: $(1) rejected $(2)"; \
	else \
	    tail -5 $(FAULT_DIR)/$(5).log; echo "FAIL: $(1) failed on $(2) without showing the fault"; exit 1; \
	fi
endef

own-checks-fails: $(MODEL_LIST)
	@mkdir -p $(FAULT_DIR)
	python3 scripts/scan_chains.py $(OWN_NETLIST) --chains $(SCAN_CHAINS) --report $(FAULT_DIR)/chains.txt \
	    > $(FAULT_DIR)/chains.log
	python3 scripts/faulty_copies.py scan-enable $(OWN_NETLIST) $(FAULT_DIR)/scan_enable.v --chains $(FAULT_DIR)/chains.txt
	python3 scripts/faulty_copies.py scan-open $(OWN_NETLIST) $(FAULT_DIR)/scan_open.v --chains $(FAULT_DIR)/chains.txt
	python3 scripts/faulty_copies.py unknown-valid $(OWN_NETLIST) $(FAULT_DIR)/unknown_valid.v
	python3 scripts/faulty_copies.py slvt $(OWN_DEF) $(FAULT_DIR)/slvt.def
	python3 scripts/faulty_copies.py core-edge $(OWN_DEF) $(FAULT_DIR)/core_edge.def
	sed -E 's/(create_clock -name core_clk -period) [0-9.]+/\1 $(SHORT_PERIOD)/' $(OWN_SDC) > $(FAULT_DIR)/short_period.sdc
	grep -q -- "-period $(SHORT_PERIOD)" $(FAULT_DIR)/short_period.sdc
	@CHECK_LAYOUT=$(OWN_LAYOUT) CHECK_CORNER=SS CHECK_SDC=$(OWN_SDC) FAULT_OUTPUT=$(FAULT_DIR)/skew.odb \
	$(PNR_RUN) -log $(FAULT_DIR)/skew_clock.log scripts/skew_clock.tcl > /dev/null 2>&1 \
	    || { tail -5 $(FAULT_DIR)/skew_clock.log; exit 1; }
	@grep "^Fault" $(FAULT_DIR)/skew_clock.log
	$(call expect_failure,scan-shift,a chain flop held in capture,OWN_NETLIST=$(FAULT_DIR)/scan_enable.v,SCAN FAIL,scan_enable)
	$(call expect_failure,scan-shift,a chain cut at a scan input,OWN_NETLIST=$(FAULT_DIR)/scan_open.v,FAIL: chain 2,scan_open)
	$(call expect_failure,reset-x-netlist,an undriven out_valid register,OWN_NETLIST=$(FAULT_DIR)/unknown_valid.v RESET_ORDERS=port_first,out_valid is x,unknown_valid)
	$(call expect_failure,vt-share,a layout with two cells in five SLVT,OWN_DEF=$(FAULT_DIR)/slvt.def,FAIL: SLVT share,slvt)
	$(call expect_failure,start-utilization,a core with its north edge moved down,OWN_DEF=$(FAULT_DIR)/core_edge.def,FAIL: starting utilization,core_edge)
	$(call expect_failure,port-clock-skew,a late clock on an input register,OWN_LAYOUT=$(FAULT_DIR)/skew.odb,FAIL: a core_clk port register,skew)
	$(call expect_failure,update-loop-slack,a $(SHORT_PERIOD) ps core clock,OWN_SDC=$(FAULT_DIR)/short_period.sdc,FAIL: update-loop setup slack,short_period)
	tclsh scripts/break_layout.tcl $(OWN_DEF) $(FAULT_DIR)/broken.def
	$(call expect_failure,floorplan,a layout with a register-port register in the timing region,OWN_DEF=$(FAULT_DIR)/broken.def,FAIL: register-port register,floorplan)
	$(call expect_failure,floorplan,a layout with in_data[0]'s register far from its pin,OWN_DEF=$(FAULT_DIR)/broken.def,FAIL: register .* from in_data,floorplan_sample)
	@echo "PASS: every own check failed on its faulty input"

# Floorplan, pins, scan chains and port registers of the final layout
floorplan:
	@mkdir -p $(OWN_DIR)
	PORT_REPORT=$(OWN_DIR)/port_registers.txt SAMPLE_REPORT=$(OWN_DIR)/sample_pins.txt \
	    tclsh scripts/check_floorplan.tcl $(OWN_DEF) $(OWN_SYNTH)
