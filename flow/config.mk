# ADCCAL flow settings, by stage

# Design
export DESIGN_TOP = adccal
export DESIGN_MACROS = fakeram7_128x64 fakeram_256x64 fakeram7_256x32
export DESIGN_MACRO_COUNT = 5
export RTL_DIR = rtl
export RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.v $(RTL_DIR)/*.sv))
export RTL_INCLUDES = $(sort $(wildcard $(RTL_DIR)/*.vh $(RTL_DIR)/*.svh))
export FLOW_SDC = constraints/adccal_func.sdc
export SHIFT_SDC = constraints/adccal_shift.sdc
export BUILD_DIR = build/adccal
export FLOW_THREADS = 4

# Synthesis
export SYNTH_VT = LVT RVT
export SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*

# Floorplan
export CELL_VT = $(SYNTH_VT)
export CORE_UTILIZATION = 53
export CORE_UTILIZATION_TOLERANCE = 1.0
export CORE_ASPECT = 5
# The floorplan check judges the aspect on the core or the die, within a share of its target
export CORE_ASPECT_OUTLINE = core
export CORE_ASPECT_TOLERANCE_PCT = 1
# The outline of release 1.1: 53% starting utilization of its 53,765 synthesized cells
# gives 227 rows of this width, and integration places against it.
export CORE_WIDTH = 306.774
export CORE_HEIGHT = 61.29
export CORE_MARGIN = 1.08
# Widths of the plan's regions west to east, scaled to the core: register port, lanes,
# banks with the corrected snapshot, correlator with the units around it, and the timing
# estimator with the raw snapshot
export REGION_WIDTHS = 4 80 45 73 98
# The placer fences every region, and fenced lanes cost the update loops 60 to 200 ps
# at global placement, so the lane guides are off.
export LANE_GUIDES = 0
export LANE_REGION_TYPE = INCLUSIVE
export LANE_PATTERNS = u_front%.* u_diff%.* u_tcorr%.* u_spur%.* u_window.lane_copy\\[%\\].*
export PORT_REGION_CLOCK = reg_clk
export PORT_REGION_UTILIZATION = 40
export MACRO_HALO = 2
export MACRO_PIN_CHANNEL = 4
export MACRO_BANK_UPPER = u_wave.u_bank0.*
export MACRO_BANK_LOWER = u_wave.u_bank1.*
export MACRO_RAW = u_snap.u_raw.*
export MACRO_CORRECTED = u_snap.u_cor.*
export MACRO_TABLE = u_table.u_ram.*
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export PIN_LAYER_H = M4
export PIN_LAYER_V = M5
# M1 carries the cells' pins and rails, so signal routes start on M2.
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7
export PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*

# Power grid. Straps lie on M8 and M9 only, and M5 only over the macros. The M9 pitch is a
# third of release 1.0's, so its straps stay in place, and every macro, the 8.36 um table
# too, is crossed by both rails.
export PDN_M9_WIDTH = 1.6
export PDN_M9_SPACING = 1.6
export PDN_M9_PITCH = 7.2
export PDN_RAIL_VIA_COLUMNS = 3
export PDN_RAIL_VIA_PITCH = 0.114
# The macro grid's halo is narrower than the rows' cut, so that the rails beside a macro
# keep their stacks.
export PDN_MACRO_HALO = 1.0
export PDN_MACRO_M5_WIDTH = 0.216
export PDN_MACRO_M5_PITCH = 5.4
export PDN_MACRO_M8_WIDTH = 1.6
export PDN_MACRO_M8_PITCH = 5.4
export PDN_MACRO_VIA_ROWS = 4

# Global placement and scan stitching
export PLACE_DENSITY = 0.65
export PLACE_SEED = 1
export PORT_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_CHAINS = 8
export SCAN_OUT_GATE = AND2x2_ASAP7_75t_R
export SCAN_REPORT = $(BUILD_DIR)/scan_chains.txt

# Timing corners of the stages behind placement
export FLOW_CORNERS = SS FF

# Clock tree
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
export CTS_MAX_SKEW = 30
export CTS_MAX_SLEW = 60
export CTS_NDR = root_only
export CTS_SETUP_MARGIN = 0
export CTS_HOLD_MARGIN = 5

# Global routing: capacity kept back on every signal layer, repair margins, and the
# setup miss in ps beyond which detailed routing does not start
export ROUTE_ADJUSTMENT = 0.25
export ROUTE_SETUP_MARGIN = 0
export ROUTE_HOLD_MARGIN = 5
export ROUTE_SETUP_LIMIT = 20

# ECO round on extracted parasitics
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 3

# Fill and stream. Fill comes in each cell flavour, and the memories ship no layout.
VT_TAG_LVT = L
VT_TAG_RVT = R
VT_TAG_SLVT = SL
export FILL_CELLS = $(foreach vt,$(CELL_VT),FILLER_ASAP7_75t_$(VT_TAG_$(vt)) FILLERxp5_ASAP7_75t_$(VT_TAG_$(vt)))
export GDS_ALLOW_EMPTY = fake.*
