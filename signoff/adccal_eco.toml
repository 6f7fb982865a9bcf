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
    "_059589_", "_059624_", "_059625_", "_067528_", "_070512_", "_070764_", "_075978_", "_077210_",
    "_082208_", "_082209_", "_082210_", "_082211_", "_082212_", "_082213_", "_082214_", "_082215_",
    "_082216_", "_082217_", "_082218_", "_082219_", "_088785_", "_088786_", "_088869_", "_088870_",
    "_088871_", "_090053_", "_090054_", "_090055_", "_090056_", "_090057_", "_090058_", "_090059_",
    "_090060_", "_090061_", "_090062_", "_090063_", "_090064_", "_090065_", "_090066_", "_090067_",
    "_090068_", "_090069_", "_090070_", "_090071_", "_090072_", "_090073_", "_090074_", "_090075_",
    "_090076_", "_090077_", "_090078_", "_090079_", "_090080_", "_090081_", "_090082_", "_090083_",
    "_090084_", "_092979_", "load_slew4124", "load_slew5193", "load_slew5194", "rebuffer1449",
    "rebuffer1450", "rebuffer2167", "rebuffer2168", "rebuffer2170", "rebuffer2173", "rebuffer2175",
    "rebuffer2176", "rebuffer2179", "rebuffer2181", "rebuffer2183", "rebuffer2190", "rebuffer2192",
    "rebuffer2193", "rebuffer2194", "rebuffer2195", "rebuffer2196", "rebuffer2197", "rebuffer2198",
    "rebuffer2199", "rebuffer2201", "rebuffer2202", "rebuffer2203", "rebuffer2204", "rebuffer2206",
    "rebuffer2213", "rebuffer2214", "rebuffer2217", "rebuffer2219", "rebuffer2221", "rebuffer2223",
    "rebuffer2225", "rebuffer2226", "rebuffer2227", "rebuffer2229", "rebuffer2459", "rebuffer2772",
    "rebuffer3078", "rebuffer3732", "rebuffer3947", "rebuffer3948", "rebuffer4050", "rebuffer4244",
    "u_port.access_blocked$_DFF_P_", "u_port.u_port_reset_sync.sync_first$_DFF_P_",
    "u_port.u_port_reset_sync.sync_second$_DFF_P_"
]

# The ECO's own targets. Added cells and rerouted nets are bounded at 10% over the trial
# run's 202 and 546. No start cell moves or changes size, and only the listed ones go.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 104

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
