# ADCCAL sign-off configuration, following the implementation
include = "signoff/adccal.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/adccal/synth.v"
def = "build/adccal/6_final.def"
gds = "build/adccal/6_final.gds"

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

[[mode]]
name = "shift"
sdc = ["constraints/adccal_shift.sdc"]

# Scan is stitched after placement, so the RTL has its ports only
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and the first placement"

# Asynchronous reset pins reach only their two-flop synchronisers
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
