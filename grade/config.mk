# ADCCAL 1.1 GHz grade (adccal_1g1): the settings that differ from the base's, by stage.
# A sub-make with GRADE=adccal_1g1 reads them after flow/config.mk, so that the base's
# stage rules and scripts build the grade in a folder of its own. Every setting not named
# here is the base's, the outline, the pins and the power grid among them.

# Design
export BUILD_DIR = build/adccal_1g1
export FLOW_SDC = constraints/adccal_1g1_func.sdc
export SHIFT_SDC = constraints/adccal_1g1_shift.sdc
export FLOW_THREADS = 8

# Synthesis: the base's threshold voltages, so that the synthesized area stays within the
# fixed core. SYNTH_VT is not changed.

# Floorplan and every stage behind it: super-low threshold cells join the library, for the
# repair steps to swap onto the late paths. Flip-flops, latches and clock gates stay on the
# base's flavours, so the clock tree's cells and the high-pass filter's sample line keep
# their threshold, and the hold paths with them.
export CELL_VT = LVT RVT SLVT
export PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* \
                      *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL \
                      ICG*_ASAP7_75t_SL

# Clock tree and the repairs behind it: more hold margin, since faster cells shorten the
# hold paths too
export CTS_HOLD_MARGIN = 10
export ROUTE_HOLD_MARGIN = 10
export ECO_HOLD_MARGIN = 8

# ECO round on the routed layout: the base's, with slew and capacitance repaired first, with a
# margin against the sign-off's extraction (grade/flow/eco.tcl)
export ECO_SCRIPT = grade/flow/eco.tcl
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
ECO_EXTRA_SETTINGS = ECO_SLEW_MARGIN ECO_CAP_MARGIN

# Clock tree: the base's stage, then the port registers' leaves and the buffers above them
# sized within the tree's buffers until the port registers' mean late arrival at SS, timed as
# the stage times it, is release 1.1's at the same stage (make grade-port-arrival-reference)
export CTS_SCRIPT = grade/flow/cts.tcl
CTS_EXTRA_SCRIPTS = grade/flow/port_clock.tcl
export CTS_PORT_ARRIVAL = 233.2
export CTS_PORT_WINDOW = 1.0
export CTS_PORT_SIZES = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
CTS_EXTRA_SETTINGS = CTS_PORT_ARRIVAL CTS_PORT_WINDOW CTS_PORT_SIZES

# Floorplan: the base's, with every signal pin placed where release 1.2 has it, from a table
# that scripts/pin_table.py writes from release 1.2's final layout (make grade-pin-table)
export FLOORPLAN_SCRIPT = grade/flow/floorplan.tcl
export PIN_SCRIPT = flow/pin_table.tcl
