# Floorplan check of the 2:1 derivative and its faults

# The own checks' floorplan step, with the derivative's settings
2to1-floorplan-check:
	@mkdir -p $(DERIV_CHECK_DIR)
	PORT_REPORT=$(DERIV_CHECK_DIR)/port_registers.txt SAMPLE_REPORT=$(DERIV_CHECK_DIR)/sample_pins.txt \
	$(DERIV_MAKE) check-floorplan CHECK_DEF=$(DERIV_FINAL).def

# The check on a faulty copy of the derivative's global placement, with the derivative's
# settings. This passes only if the check fails and shows the planted fault.
define deriv_floorplan_failure
	@echo "== floorplan check on $(2)"
	@if $(DERIV_MAKE) check-floorplan CHECK_DEF=$(DERIV_BUILD)/fault_$(1).def \
	        > $(DERIV_BUILD)/fault_$(1).log 2>&1; then \
	    echo "FAIL: the floorplan check passed $(2)"; exit 1; \
	elif grep -q -E "$(3)" $(DERIV_BUILD)/fault_$(1).log; then \
	    grep -E "$(3)" $(DERIV_BUILD)/fault_$(1).log | head -3; \
	    grep "^Floorplan check" $(DERIV_BUILD)/fault_$(1).log; \
	    echo "PASS: the floorplan check rejected $(2)"; \
	else \
	    tail -5 $(DERIV_BUILD)/fault_$(1).log; \
	    echo "FAIL: the floorplan check failed on $(2) without showing the fault"; exit 1; \
	fi
endef

# The global placement is taken as it stands: no rule here rebuilds it.
2to1-floorplan-fails: $(DERIV_BUILD)/3_1_global.def
	tclsh scripts/break_derivative.tcl $< 359 3592 $(DERIV_BUILD)/fault_outline.def \
	    12 $(DERIV_BUILD)/fault_sample.def
	$(call deriv_floorplan_failure,outline,a 359-row outline of 3592 sites,FAIL: die aspect 1\.979 lies)
	$(call deriv_floorplan_failure,sample,in_data[0]'s register 12 um north,FAIL: register u_front0\.raw_sample\[0\]\S* lies [0-9.]+ um from in_data\[0\])
	@echo "PASS: the floorplan check failed on both faults of the derivative"
