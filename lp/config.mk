# ADCCAL low-power variant (adccal_lp): the settings that differ from the base's, by stage.
# A sub-make with VARIANT=adccal_lp reads them after flow/config.mk, so that the base's stage
# rules build the variant in a folder of its own. Every setting not named here is the base's,
# the outline, the threshold voltages and the power grid among them.

# Design
export BUILD_DIR = build/adccal_lp
export SHIFT_SDC = build/adccal_lp/src/constraints/adccal_shift.sdc
export FLOW_THREADS = 8

# Floorplan: every signal pin where release 1.2 has it, from the 1.1 GHz grade's pin table
export FLOORPLAN_SCRIPT = grade/flow/floorplan.tcl
export PIN_SCRIPT = flow/pin_table.tcl

# Clock tree and the repairs behind it: the hold margins that keep 5 ps at sign-off
export CTS_HOLD_MARGIN = 10
export ROUTE_HOLD_MARGIN = 10
export ECO_HOLD_MARGIN = 8

# Clock tree: the base's, with each memory's clock gate one level above its hang buffer, then
# the port registers' mean arrival held at release 1.1's value at the same stage
export CTS_SCRIPT = lp/flow/cts.tcl
CTS_EXTRA_SCRIPTS = grade/flow/port_clock.tcl lp/flow/memory_clock.tcl
export CTS_PORT_ARRIVAL = 233.2
export CTS_PORT_WINDOW = 1.0
export CTS_PORT_SIZES = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_MEMORY_SIZES = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_MEMORY_FEED = BUFx24_ASAP7_75t_L
export CTS_MEMORY_REACH = 15
export CTS_MEMORY_GUARD = 1.0
CTS_EXTRA_SETTINGS = CTS_PORT_ARRIVAL CTS_PORT_WINDOW CTS_PORT_SIZES CTS_MEMORY_SIZES CTS_MEMORY_FEED \
                     CTS_MEMORY_REACH CTS_MEMORY_GUARD

# ECO round on the routed layout: slew and capacitance repaired first, with the test controls'
# case analysis lifted
export ECO_SCRIPT = grade/flow/eco.tcl
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
ECO_EXTRA_SETTINGS = ECO_SLEW_MARGIN ECO_CAP_MARGIN

# ECO round: each memory's clock gate and hang buffer sized first on the extracted wires, as the
# derivative does. The clock tree's estimate left a bank's clock pin 4.6 ps after its registers,
# and the routed wires put it at 8.1 ps.
ECO_EXTRA_SCRIPTS = 2to1/flow/memory_trim.tcl lp/flow/memory_clock.tcl
export ECO_MEMORY_TRIM = 2to1/flow/memory_trim.tcl
export ECO_MEMORY_GATES = ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_L \
                          ICGx3_ASAP7_75t_R ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_L
ECO_EXTRA_SETTINGS += ECO_MEMORY_TRIM ECO_MEMORY_GATES CTS_MEMORY_SIZES CTS_MAX_SLEW
