# ADCCAL release 1.5 sign-off configuration: the 2:1 derivative, release 1.4's RTL, bench,
# constraints and synthesis in a 197.64 x 98.82 um die with its own floorplan, pins, grid and
# clock tree
include = "signoff/adccal_2to1.limits.toml"
design = "lp/design.json"
patience = 3

[files]
synth = "build/adccal_2to1/synth.v"
def = "build/adccal_2to1/6_final.def"
gds = "build/adccal_2to1/6_final.gds"

# No frozen table: the outline, pins and grid are new, and the lock holds the RTL and bench.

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

# The shift constraints are release 1.4's, release 1.2's patched: the port reset pin's path into core_clk is
# bounded to the pin's input delay plus one core period, and its hold is dropped
[[mode]]
name = "shift"
sdc = ["build/adccal_lp/src/constraints/adccal_shift.sdc"]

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
