# Sign-off of mataura_imd, the dual-hypothesis revision, in the base's frozen outline
include = "signoff/mataura_imd.limits.toml"
design = "design_dual.json"
patience = 3

[files]
synth = "build/dual/synth/mataura_imd.v"
def = "build/dual/layout/final.def"
gds = "build/dual/layout/final.gds"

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
# The cells' power on the workload at TT at least 15% below release 1.1's, from the relaid dual revision's sign-off of release 1.1 (28.713 mW)
# The figure is the limits' formula (power_mw - macro_power_mw), whose own bound of 27.9 mW holds here too.
[[goal]]
figure = "cell_power_mw"
max = 24.4

# Leakage no higher than release 1.1's
[[goal]]
figure = "leakage_power_mw"
max = 1.357

[power]
workload = "+test=workload +case=dual_workload"

# Same outline and pins as the routed base
[frozen]
start = "build/layout/final.def"
keep = ["pins", "pin_order", "outline"]

# Hand-off views kept in the repository
[[rebuilt]]
committed = "views/dual/*"
built = "build/dual/views/handoff/*"
