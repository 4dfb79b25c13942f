# Sign-off of mataura_imd, the dual-hypothesis revision as a metal-only change of the routed base
include = "signoff/mataura_imd.limits.toml"
design = "design_dual.json"
patience = 3

[files]
synth = "build/dual_metal/synth/mataura_imd.v"
def = "build/dual_metal/layout/final.def"
gds = "build/dual_metal/layout/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan is stitched at layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after the floorplan"

# Ports that the register map leaves fixed
[[allow]]
what = "constant_output"
names = ["hrdata[24]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]", "hresp"]
reason = "no register has bits 31:25 (the ID's revision byte is 2 in this revision), and the slave always answers OKAY"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "SEQ and NONSEQ transfers are handled alike, and no writable register has bits 31:24"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the chains run with the core reset released, and the synchronizer is outside the chains"

# Commit handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
reason = "commit request from the AHB side"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
gated_by = ["u_reset_sync.core_rst_n"]
reason = "commit acknowledge from the core side, masked by the core reset because its flop clears only at a clk edge"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.core_rst_n"]
reason = "the synchronized core reset masks the acknowledge at the synchronizer's input, as the acknowledge flop clears only at a clk edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_lambda", "u_regs.held_dist", "u_regs.held_enable"]
reason = "the held set is stable while the request is high, and the core copies it only after the synchronized request"

# Release 1.2 goals
# The cells' power on the workload at TT at least 15% below release 1.1's, from r13 (30.088 mW)
# The figure is the limits' formula (power_mw - macro_power_mw), whose own bound of 27.9 mW holds here too.
[[goal]]
figure = "cell_power_mw"
max = 25.57

# Leakage no higher than release 1.1's
[[goal]]
figure = "leakage_power_mw"
max = 1.3849

[power]
workload = "+test=workload +case=dual_workload"

# Metal and via layers only: the base's cells, fill and taps in place, and its outline and pins
[frozen]
start = "build/layout/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# Hand-off views kept in the repository
[[rebuilt]]
committed = "views/dual_metal/*"
built = "build/dual_metal/views/handoff/*"
