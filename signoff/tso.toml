include = "signoff/tso.limits.toml"
design = "design.json"

[files]
synth = "build/flow/orfs/results/asap7/tso/base/1_2_yosys.v"
def = "build/flow/orfs/results/asap7/tso/base/6_final.def"
gds = "build/flow/orfs/results/asap7/tso/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/tso_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tso_shift.sdc"]

# memories: the kit's views, with models of our own where the kit has none that fits
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# scan is added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement; the RTL ties scan_out low"

# crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "shift mode holds the core out of reset through scan_en"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_ahb.req_q", "u_csr.u_regs.ack_q", "u_csr.u_regs.down_q", "u_reset_sync.sync_q2"]
reason = "four-phase request and acknowledge of the CSR bridge, and the core's reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_ahb.xfer_addr_q", "u_csr.u_ahb.xfer_write_q", "u_csr.u_ahb.xfer_wdata_q", "u_csr.u_regs.rdata_q"]
reason = "fields held by one side for the whole handshake and sampled by the other only after its synchronized request or acknowledge"
