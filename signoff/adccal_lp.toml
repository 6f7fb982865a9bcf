# ADCCAL release 1.4 sign-off configuration: the low-power variant, release 1.2's patched RTL
# with its memory clocks gated, implemented anew in release 1.2's outline and pins
include = "signoff/adccal_lp.limits.toml"
design = "lp/design.json"
patience = 3

[files]
synth = "build/adccal_lp/synth.v"
def = "build/adccal_lp/6_final.def"
gds = "build/adccal_lp/6_final.gds"

# The variant drops into release 1.2's slot: the die, the core, every pin's shape, layer and
# place and the pin order are release 1.2's, and so are the M9 supply straps that the top's
# grid joins. Cells, wires below M9 and the clock tree are new.
[frozen]
start = "build/adccal_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "a drop-in for release 1.2: same outline, pins, pin order and M9 straps, new cells and wiring inside"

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

# The shift constraints are release 1.2's, patched: the port reset pin's path into core_clk is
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
