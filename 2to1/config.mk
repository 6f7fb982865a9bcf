# ADCCAL 2:1 derivative (adccal_2to1): the settings that differ from the low-power variant's, by
# stage. A sub-make with VARIANT=adccal_2to1 reads them after flow/config.mk and lp/config.mk, so
# that the base's stage rules build the derivative in a folder of its own. The design, its
# constraints, synthesis, threshold voltages, clock-tree cells and repair margins are release
# 1.4's; the outline, floorplan, pins and power grid are the derivative's own.

include lp/config.mk

# Design
export BUILD_DIR = build/adccal_2to1
export FLOW_THREADS = 8

# Outline: release 1.4's 7,485 um2 of cells and 2,478 um2 of macros in whole rows and sites,
# 358 rows of 0.27 um by 3,620 sites of 0.054 um, at 52.73% starting utilization. With the
# 1.08 um margins the die is 197.64 x 98.82 um, and the slot judges the aspect on the die.
export CORE_WIDTH = 195.48
export CORE_HEIGHT = 96.66
export CORE_ASPECT = 2
export CORE_ASPECT_OUTLINE = die
export CORE_ASPECT_TOLERANCE_PCT = 1

# Regions west to east in um, summing to the core's width: register port, lanes 0 to 3 in
# quarters of 13 um, the bank column with both waveform banks and the corrected snapshot, the
# correlator with the table at its east end, and the timing estimator with the raw snapshot
export REGION_WIDTHS = 5.4 52 40 42 56.08

# Register-port fence: a rectangle against the west edge at the strip's area and utilization,
# as wide as the register region and centred on the register-port pins
export PORT_REGION_CENTER = 0.5

# Floorplan of the derivative's own, with every signal pin where release 1.5's layout has it, from
# a table that scripts/pin_table.py wrote from that layout. 2to1/flow/pins.tcl placed them there.
export FLOORPLAN_SCRIPT = 2to1/flow/floorplan.tcl
export PIN_SCRIPT = 2to1/flow/pin_table.tcl
FLOORPLAN_EXTRA_SCRIPTS = 2to1/flow/regions.tcl
FLOORPLAN_EXTRA_SETTINGS = PORT_REGION_CENTER

# Clock tree: release 1.4's step, each memory's gate one level above its hang buffer and each
# memory's clock pin at its registers' latency. The derivative's timing models are new, so the
# port registers' arrival is left where the tree puts it: the step that holds it is not run.
export CTS_PORT_ARRIVAL =

# ECO round: the grade's, with each memory's clock gate and hang buffer sized first on the
# extracted wires. The clock tree's estimate puts the raw snapshot's and the table's clock pins
# within 2 ps of their registers, and the routed wires 15 ps later.
ECO_EXTRA_SCRIPTS = 2to1/flow/memory_trim.tcl lp/flow/memory_clock.tcl
export ECO_MEMORY_TRIM = 2to1/flow/memory_trim.tcl
export ECO_MEMORY_GATES = ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_L \
                          ICGx3_ASAP7_75t_R ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_L
ECO_EXTRA_SETTINGS += ECO_MEMORY_TRIM ECO_MEMORY_GATES CTS_MEMORY_SIZES CTS_MAX_SLEW
