# Own checks of the 1.1 GHz grade

# Inputs: the grade's final layout and hand-off SPEF
GRADE_FINAL := $(GRADE_BUILD)/6_final
GRADE_SYNTH := $(GRADE_BUILD)/synth.v
GRADE_SPEF := $(GRADE_BUILD)/views/$(DESIGN_TOP).spef
GRADE_OWN_DIR := build/checks_1g1

# The grade's threshold voltages, for the timing sessions' libraries
GRADE_CELL_VT = $(shell sed -n -E 's/^export CELL_VT *[:?]?= *//p' grade/config.mk)

# Mean core_clk arrival at the port registers of release 1.2's layout, in ps at each corner,
# as port-clock-skew measures it on release 1.2's hand-off SPEF. The grade takes release
# 1.2's slot, so the top's clock balance to that arrival must still hold. The Clocks section
# of the ADCCAL integration notes gives the sign-off's means (203.7 and 123.8 ps), not this
# check's.
GRADE_ARRIVAL_REFERENCE := SS 203.6 FF 125.2
GRADE_ARRIVAL_WINDOW := 5
GRADE_ARRIVAL_SHIFT := 20

# The checks on the grade's layout, with the ECO's reset testbench in its three orders. They
# run from the top level rather than in a GRADE sub-make, where the SPEF would pull the
# grade's stage rules (the base's synthesis among them) and the ECO's source stamp would
# hash the grade's constraints and rebuild the patched copy.
GRADE_OWN_CHECKS := scan-shift eco-reset-x-netlist vt-share start-utilization port-clock-skew \
                    update-loop-slack floorplan
GRADE_OWN_ARGS = OWN_NETLIST=$(GRADE_FINAL).v OWN_DEF=$(GRADE_FINAL).def OWN_LAYOUT=$(GRADE_FINAL).odb \
                 OWN_SYNTH=$(GRADE_SYNTH) OWN_SPEF=$(GRADE_SPEF) OWN_SDC=$(GRADE_FUNC_SDC) \
                 OWN_DIR=$(GRADE_OWN_DIR) ECO_NETLIST=$(GRADE_FINAL).v OWN_GRADE=$(GRADE_LEVEL) \
                 CORE_ARRIVAL_REFERENCE="$(GRADE_ARRIVAL_REFERENCE)" CORE_ARRIVAL_WINDOW=$(GRADE_ARRIVAL_WINDOW)

# Give the grade's threshold voltages to the timing sessions alone. On the command line
# CELL_VT would also reach the base's floorplan stamp, which the floorplan check depends
# on, and rerun the base's floorplan.
ifeq ($(OWN_GRADE),$(GRADE_LEVEL))
port-clock-skew update-loop-slack own-checks-fails: CELL_VT = $(GRADE_CELL_VT)
endif

.PHONY: grade-own-checks grade-own-checks-fails grade-arrival-fails

ifeq ($(GRADE),)

grade-own-checks: grade-spef
	@test -n "$(GRADE_CELL_VT)" || { echo "FAIL: no CELL_VT in grade/config.mk"; exit 1; }
	$(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) own-checks OWN_CHECKS="$(GRADE_OWN_CHECKS)" $(GRADE_OWN_ARGS)

# Each check on a faulty copy of the grade's inputs, then the arrival bound against a
# reference moved later and the ECO's reset testbench on the undriven out_valid register
grade-own-checks-fails: grade-spef
	@test -n "$(GRADE_CELL_VT)" || { echo "FAIL: no CELL_VT in grade/config.mk"; exit 1; }
	$(MAKE) --no-print-directory -f $(OWN_CHECKS_MAKEFILE) grade-arrival-fails $(GRADE_OWN_ARGS)

grade-arrival-fails: own-checks-fails
	@echo "$(GRADE_ARRIVAL_REFERENCE)" | awk '{ for (i = 2; i <= NF; i += 2) $$i += $(GRADE_ARRIVAL_SHIFT); print }' \
	    > $(FAULT_DIR)/late_reference.txt
	@echo "Reference moved $(GRADE_ARRIVAL_SHIFT) ps later: $$(cat $(FAULT_DIR)/late_reference.txt)"
	$(call expect_failure,port-clock-skew,a reference $(GRADE_ARRIVAL_SHIFT) ps later,CORE_ARRIVAL_REFERENCE="$$(cat $(FAULT_DIR)/late_reference.txt)",FAIL: core_clk mean arrival,late_reference)
	$(call expect_failure,eco-reset-x-netlist,an undriven out_valid register,ECO_NETLIST=$(FAULT_DIR)/unknown_valid.v ECO_RESET_ORDERS=port_first,out_valid is x,eco_unknown_valid)
	@echo "PASS: the grade's own checks failed on their faulty inputs"

endif
