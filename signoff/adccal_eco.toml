# ADCCAL release 1.2 sign-off configuration: the functional ECO on release 1.1's layout
include = "signoff/adccal.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/adccal_eco/synth.v"
def = "build/adccal_eco/6_final.def"
gds = "build/adccal_eco/6_final.gds"

# Release 1.1's final layout is the start. The ECO adds cells and moves none. The cells
# that it removes are the gates of the changed registers' old fan-in cones, which the copied
# cones replace, listed from eco_removed.txt of the ECO's layout run. The clock tree gains
# the three new flip-flops as sinks.
[frozen]
start = "build/adccal/6_final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "gates of the replaced fan-in cones, swept once dead, and the new flip-flops on core_clk's tree"
except = [
    "_059713_", "_060179_", "_060328_", "_060329_", "_060330_", "_070980_", "_076909_", "_078002_",
    "_078003_", "_083287_", "_083288_", "_083289_", "_083290_", "_083291_", "_083292_", "_083293_",
    "_083294_", "_083295_", "_083296_", "_083297_", "_083298_", "_089583_", "_089584_", "_089639_",
    "_089640_", "_089641_", "_091459_", "_091460_", "_091461_", "_091462_", "_091463_", "_091464_",
    "_091465_", "_091466_", "_091467_", "_091468_", "_091469_", "_091470_", "_091471_", "_091472_",
    "_091473_", "_091474_", "_091475_", "_091476_", "_091477_", "_091478_", "_091479_", "_091480_",
    "_091481_", "_091482_", "_091483_", "_091484_", "_091485_", "_091486_", "_091487_", "_091488_",
    "_091489_", "_091490_", "_094403_", "load_slew8185", "rebuffer1349", "rebuffer1558", "rebuffer1559", "rebuffer3061",
    "rebuffer3062", "rebuffer3063", "rebuffer3064", "rebuffer3065", "rebuffer3066", "rebuffer3067", "rebuffer3068", "rebuffer3069",
    "rebuffer3070", "rebuffer3071", "rebuffer3072", "rebuffer3073", "rebuffer3075", "rebuffer3076", "rebuffer3077", "rebuffer3687",
    "rebuffer3811", "rebuffer4251", "rebuffer4253", "rebuffer4299", "rebuffer4301", "rebuffer4317", "rebuffer4378", "rebuffer4474",
    "rebuffer4573", "rebuffer4574", "rebuffer4575", "rebuffer4576", "rebuffer4578", "rebuffer4579", "rebuffer4580", "rebuffer4581",
    "rebuffer4582", "rebuffer4583", "rebuffer701", "rebuffer702", "rebuffer703", "rebuffer704", "rebuffer709", "rebuffer710",
    "rebuffer711", "rebuffer712", "rebuffer713", "rebuffer714", "rebuffer715", "rebuffer716", "rebuffer719", "rebuffer720",
    "rebuffer723", "rebuffer724", "rebuffer728", "rebuffer732", "rebuffer733", "rebuffer734", "rebuffer735", "rebuffer736",
    "rebuffer746", "rebuffer747", "rebuffer748", "rebuffer749", "rebuffer752", "rebuffer753", "rebuffer764", "rebuffer765",
    "rebuffer766",
    "u_port.access_blocked$_DFF_P_", "u_port.u_port_reset_sync.sync_first$_DFF_P_",
    "u_port.u_port_reset_sync.sync_second$_DFF_P_"
]

# The ECO's own targets. Added cells and rerouted nets are bounded at 10% over the trial
# run's 202 and 546. No start cell moves or changes size, and only the listed ones go, so the
# removed cells are bounded by the list's length.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 129

[[goal]]
figure = "cells_added"
max = 222

[[goal]]
figure = "nets_rerouted"
max = 600

# Behavioural models: the kit ships a stub or an OR-write model for these
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/adccal_func.sdc"]

# The shift constraints are patched: the port reset pin's new path into core_clk is bounded
# to the pin's input delay plus one core period, and its hold is dropped
[[mode]]
name = "shift"
sdc = ["build/adccal_eco/src/constraints/adccal_shift.sdc"]

# Scan is stitched after placement, so the RTL has its ports only
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and the first placement"

# The port reset pin also feeds the core side's block on requests, through a synchroniser of
# its own, and the reset pins otherwise reach only their two-flop synchronisers
[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
to = ["u_port.u_port_reset_sync.sync_first*"]
reason = "register-port reset pin into the core domain, for the block on register requests"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronised into their own domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_port.request"]
reason = "register request into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "register acknowledge back into the port domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_port.edge_toggle"]
reason = "reg_clk edge marker into the core domain, for the wait after a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_port.held_write", "u_port.held_address", "u_port.held_data"]
reason = "held command, taken when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "read data, loaded as the acknowledge rises and then held until three reg_clk edges after it falls, so that it is steady at every edge where the port can capture it on its synchronised acknowledge"

[[mutants.keep]]
module = "adccal_clock_gate"
reason = "it wraps the kit's clock-gate cell, whose latch model needs the delays that the mutation flow drops"

# The ECO's fix taken out: the register file takes the synchronised request alone
[[fault]]
patch = "eco/faults/unblocked_request.patch"
build = "make eco-sources"
fails = "bench"

# The block's hold term taken out: the block ends as soon as the synchronised pin is released
[[fault]]
patch = "eco/faults/block_without_hold.patch"
build = "make eco-sources"
fails = "bench"
