# Sign-off of mataura_imd, the dual-hypothesis revision laid out afresh at the 1.25 GHz speed grade of release 1.3,
# with spares, in release 1.0's outline and pins
include = "signoff/mataura_imd_fast.limits.toml"
design = "design_dual_fast.json"
patience = 3

[files]
synth = "build/dual_fast/synth/mataura_imd.v"
def = "build/dual_fast/layout/final.def"
gds = "build/dual_fast/layout/final.gds"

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
sdc = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_fast.sdc"]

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

# The cells' power on the workload at TT at most the relaid dual revision's of release 1.1 (28.71 mW) scaled to the
# grade's clock, 28.71 x 1.25 / 1.1 = 32.6 mW (design review R29). The figure is the limits' formula, whose own bound
# of 37.3 mW holds here too.
[[goal]]
figure = "cell_power_mw"
max = 32.6

[power]
workload = "+test=workload +case=dual_workload"

# Release 1.0's outline, pins and pin order
[frozen]
start = "build/base_1.0/layout/final.def"
keep = ["pins", "pin_order", "outline"]

# Hand-off views kept in the repository
[[rebuilt]]
committed = "views/dual_fast/*"
built = "build/dual_fast/views/handoff/*"
