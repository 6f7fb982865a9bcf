# Low-power variant's own checks

LP_CHECK_DIR ?= build/checks_lp
LP_FAULT_DIR := $(LP_CHECK_DIR)/faults
LP_CHECK_RTL ?= $(LP_SOURCES)/rtl
LP_CHECK_FILES = $(sort $(wildcard $(LP_CHECK_RTL)/*.v))
LP_BENCH := $(LP_SOURCES)/tb/adccal_tb.sv
LP_RESET_TB := $(LP_SOURCES)/tb/adccal_reset_x_tb.sv

.PHONY: lp-memory-clock lp-memory-clock-fails lp-gate-reset-x lp-gate-reset-x-rtl lp-gate-reset-x-netlist \
        lp-gate-reset-x-fails

# Edges at each macro's clock pin against its accesses, over the workload
LP_CLOCK_LOG = $(LP_CHECK_DIR)/memory_clock.log

lp-memory-clock: $(LP_SOURCES)/applied
	@mkdir -p $(LP_CHECK_DIR)
	@echo "Memory clocks of $(LP_CHECK_RTL) under the workload"
	@status=0; \
	$(SIM_RUN) -I $(LP_CHECK_RTL) $(KIT_MODELS) rtl/models/*.v $(LP_CHECK_FILES) $(LP_BENCH) \
	    tests/lp/memory_clock_tb.sv --top memory_clock_tb +test=workload > $(LP_CLOCK_LOG) 2>&1 || status=1; \
	cat $(LP_CLOCK_LOG); \
	grep -q -x "BENCH PASS" $(LP_CLOCK_LOG) || { echo "FAIL: the workload bench printed no pass"; status=1; }; \
	exit $$status

# The clock check on a copy whose snapshot wrapper has its gate enable tied high. Both snapshot
# memories use that wrapper, so both are clocked in every cycle.
LP_OPEN_GATE := $(LP_FAULT_DIR)/open_gate

lp-memory-clock-fails: FAULT_DIR := $(LP_FAULT_DIR)
lp-memory-clock-fails: $(LP_SOURCES)/applied
	@rm -rf $(LP_OPEN_GATE)
	@mkdir -p $(LP_OPEN_GATE)
	cp -r $(LP_SOURCES)/rtl $(LP_OPEN_GATE)/
	sed -i -E "s/(\.enable +)\(chip_enable\)/\1(1'b1)/" $(LP_OPEN_GATE)/rtl/adccal_sram_256x64.v
	@grep -q -E "\.enable +\(1'b1\)" $(LP_OPEN_GATE)/rtl/adccal_sram_256x64.v \
	    || { echo "FAIL: the snapshot gate enable was not tied high"; exit 1; }
	$(call expect_failure,lp-memory-clock,the forced-open enable of the raw snapshot's gate,LP_CHECK_RTL=$(LP_OPEN_GATE)/rtl LP_CHECK_DIR=$(LP_FAULT_DIR)/run,FAIL: u_snap.u_raw clocked in [0-9]+ cycles without an access,open_gate)

# Every clock gate's enable after a reset from an unknown start, on the RTL and on the netlist,
# in the three release orders
LP_RESET_ORDERS := port_first core_first both
LP_NETLIST ?= $(LP_BUILD)/6_final.v

lp-gate-reset-x:
	@status=0; \
	$(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) lp-gate-reset-x-rtl || status=1; \
	$(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) lp-gate-reset-x-netlist || status=1; \
	exit $$status

lp-gate-reset-x-rtl: $(LP_SOURCES)/applied
	@status=0; for order in $(LP_RESET_ORDERS); do \
	    echo "Clock gates of $(LP_CHECK_RTL), $$order:"; \
	    $(SIM_RUN) -I $(LP_CHECK_RTL) $(KIT_MODELS) rtl/models/*.v $(LP_CHECK_FILES) $(LP_RESET_TB) \
	        tests/lp/gate_reset_x_tb.sv --top gate_reset_x_tb +order=$$order || status=1; \
	done; exit $$status

# The netlist keeps each gate as a flat cell, which the define selects
lp-gate-reset-x-netlist: $(MODEL_LIST) $(LP_SOURCES)/applied
	@test -f $(LP_NETLIST) || { echo "FAIL: no netlist $(LP_NETLIST)"; exit 1; }
	@status=0; for order in $(LP_RESET_ORDERS); do \
	    echo "Clock gates of $(LP_NETLIST), $$order:"; \
	    $(SIM_RUN) -f $(MODEL_LIST) $(LP_NETLIST) $(LP_RESET_TB) tests/lp/gate_reset_x_tb.sv --top gate_reset_x_tb \
	        +define+NETLIST +order=$$order || status=1; \
	done; exit $$status

# The gate check on a copy whose wave reader leaves the read bank out of its reset, so both bank
# enables stay unknown
LP_UNKNOWN_BANK := $(LP_FAULT_DIR)/unknown_bank

lp-gate-reset-x-fails: FAULT_DIR := $(LP_FAULT_DIR)
lp-gate-reset-x-fails: $(LP_SOURCES)/applied
	@rm -rf $(LP_UNKNOWN_BANK)
	@mkdir -p $(LP_UNKNOWN_BANK)
	cp -r $(LP_SOURCES)/rtl $(LP_UNKNOWN_BANK)/
	sed -i "/read_bank <= 1'b0;/d" $(LP_UNKNOWN_BANK)/rtl/adccal_wave_reader.v
	@if cmp -s $(LP_SOURCES)/rtl/adccal_wave_reader.v $(LP_UNKNOWN_BANK)/rtl/adccal_wave_reader.v; then \
	    echo "FAIL: the read bank's reset was not removed"; exit 1; \
	fi
	$(call expect_failure,lp-gate-reset-x-rtl,a wave reader whose read bank is not reset,LP_CHECK_RTL=$(LP_UNKNOWN_BANK)/rtl,FAIL: u_wave.u_bank0.u_gate enable unknown,unknown_bank)

# Own checks of the variant's final layout and hand-off SPEF, with the reset check in three orders
# on its netlist, the port registers' arrival held to release 1.2's, the memories' clock latency
# and the memory clock and gate checks above
LP_FINAL := $(LP_BUILD)/6_final
LP_SPEF := $(LP_BUILD)/views/$(DESIGN_TOP).spef

# Mean core_clk arrival at the port registers of release 1.2's layout, in ps at each corner, as
# port-clock-skew measures it on release 1.2's hand-off SPEF
LP_ARRIVAL_REFERENCE := SS 203.6 FF 125.2
LP_ARRIVAL_WINDOW := 5
LP_ARRIVAL_SHIFT := 20

LP_OWN_CHECKS := scan-shift eco-reset-x-netlist lp-gate-reset-x vt-share start-utilization port-clock-skew \
                 update-loop-slack memory-clock-latency floorplan lp-memory-clock
LP_OWN_ARGS = OWN_NETLIST=$(LP_FINAL).v OWN_DEF=$(LP_FINAL).def OWN_LAYOUT=$(LP_FINAL).odb \
              OWN_SYNTH=$(LP_BUILD)/synth.v OWN_SPEF=$(LP_SPEF) OWN_DIR=$(LP_CHECK_DIR) \
              ECO_NETLIST=$(LP_FINAL).v ECO_RESET_TB=$(LP_RESET_TB) LP_NETLIST=$(LP_FINAL).v \
              CORE_ARRIVAL_REFERENCE="$(LP_ARRIVAL_REFERENCE)" CORE_ARRIVAL_WINDOW=$(LP_ARRIVAL_WINDOW)

.PHONY: lp-own-checks lp-own-checks-fails lp-arrival-fails lp-memory-latency-fails

ifeq ($(VARIANT),)

lp-own-checks: lp-spef
	$(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) own-checks OWN_CHECKS="$(LP_OWN_CHECKS)" $(LP_OWN_ARGS)

# Each check on a faulty copy of the variant's inputs, the arrival bound against a reference
# moved later, the memories' latency on release 1.2's layout, whose memories hang below their
# registers' leaves, and the memory clock and gate checks on their faulty copies
lp-own-checks-fails: lp-spef eco-spef
	$(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) lp-arrival-fails $(LP_OWN_ARGS)
	$(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) lp-memory-latency-fails $(LP_OWN_ARGS)
	$(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) lp-memory-clock-fails
	$(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) lp-gate-reset-x-fails
	@echo "PASS: the variant's own checks failed on their faulty inputs"

endif

lp-arrival-fails: own-checks-fails
	@echo "$(LP_ARRIVAL_REFERENCE)" | awk '{ for (i = 2; i <= NF; i += 2) $$i += $(LP_ARRIVAL_SHIFT); print }' \
	    > $(FAULT_DIR)/late_reference.txt
	@echo "Reference moved $(LP_ARRIVAL_SHIFT) ps later: $$(cat $(FAULT_DIR)/late_reference.txt)"
	$(call expect_failure,port-clock-skew,a reference $(LP_ARRIVAL_SHIFT) ps later,CORE_ARRIVAL_REFERENCE="$$(cat $(FAULT_DIR)/late_reference.txt)",FAIL: core_clk mean arrival,late_reference)
	$(call expect_failure,eco-reset-x-netlist,an undriven out_valid register,ECO_NETLIST=$(FAULT_DIR)/unknown_valid.v ECO_RESET_ORDERS=port_first,out_valid is x,eco_unknown_valid)

lp-memory-latency-fails:
	@mkdir -p $(FAULT_DIR)
	$(call expect_failure,memory-clock-latency,release 1.2's layout,OWN_LAYOUT=$(ECO_BUILD)/6_final.odb OWN_SPEF=$(ECO_BUILD)/views/$(DESIGN_TOP).spef,FAIL: u_snap.u_raw.u_mem at SS,release_1_2_memories)
