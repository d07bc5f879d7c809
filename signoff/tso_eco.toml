include = "signoff/tso_eco.limits.toml"
design = "design.json"

# the layout is the base's with the ECO's few changes, and the base's timing audit needs up to six
# times the tools' time (signoff/tso.toml)
patience = 6

# the synthesized netlist is the base's, since the ECO changes no function
[files]
synth = "build/flow/orfs/results/asap7/tso/base/1_2_yosys.v"
def = "build/flow/orfs/results/asap7/tso/eco/6_final.def"
gds = "build/flow/orfs/results/asap7/tso/eco/6_final.gds"

# the clock raise is a timing ECO on the routed base: its function, outline, pins and clock tree stay,
# and so do the supply mesh's wires on M8 and M9
[frozen]
start = "build/flow/orfs/results/asap7/tso/base/6_final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]

[power]
# the bench's workload run at the raised clock, at which sign-off judges power
workload = "test=workload +period_ns=0.94"

# supply feed points of the chip's bumps above the block. Each rail's bumps stand on a 45 um grid,
# the other rail's offset by half a pitch both ways, and each bump is 16 um across, so it feeds
# every M9 strap of its net that runs under it, at the bump's centre
sources.VDD = [
  ["M9", 17.172, 20.0], ["M9", 25.812, 20.0], ["M9", 60.372, 20.0], ["M9", 69.012, 20.0], ["M9", 112.212, 20.0],
  ["M9", 155.412, 20.0], ["M9", 164.052, 20.0], ["M9", 198.612, 20.0], ["M9", 207.252, 20.0], ["M9", 241.812, 20.0],
  ["M9", 250.452, 20.0], ["M9", 285.012, 20.0], ["M9", 293.652, 20.0], ["M9", 336.852, 20.0], ["M9", 345.492, 20.0],
  ["M9", 380.052, 20.0], ["M9", 388.692, 20.0], ["M9", 423.252, 20.0], ["M9", 431.892, 20.0], ["M9", 466.452, 20.0],
  ["M9", 475.092, 20.0], ["M9", 509.652, 20.0], ["M9", 518.292, 20.0], ["M9", 17.172, 65.0], ["M9", 25.812, 65.0],
  ["M9", 60.372, 65.0], ["M9", 69.012, 65.0], ["M9", 112.212, 65.0], ["M9", 155.412, 65.0], ["M9", 164.052, 65.0],
  ["M9", 198.612, 65.0], ["M9", 207.252, 65.0], ["M9", 241.812, 65.0], ["M9", 250.452, 65.0], ["M9", 285.012, 65.0],
  ["M9", 293.652, 65.0], ["M9", 336.852, 65.0], ["M9", 345.492, 65.0], ["M9", 380.052, 65.0], ["M9", 388.692, 65.0],
  ["M9", 423.252, 65.0], ["M9", 431.892, 65.0], ["M9", 466.452, 65.0], ["M9", 475.092, 65.0], ["M9", 509.652, 65.0],
  ["M9", 518.292, 65.0], ["M9", 17.172, 110.0], ["M9", 25.812, 110.0], ["M9", 60.372, 110.0], ["M9", 69.012, 110.0],
  ["M9", 112.212, 110.0], ["M9", 155.412, 110.0], ["M9", 164.052, 110.0], ["M9", 198.612, 110.0], ["M9", 207.252, 110.0],
  ["M9", 241.812, 110.0], ["M9", 250.452, 110.0], ["M9", 285.012, 110.0], ["M9", 293.652, 110.0], ["M9", 336.852, 110.0],
  ["M9", 345.492, 110.0], ["M9", 380.052, 110.0], ["M9", 388.692, 110.0], ["M9", 423.252, 110.0], ["M9", 431.892, 110.0],
  ["M9", 466.452, 110.0], ["M9", 475.092, 110.0], ["M9", 509.652, 110.0], ["M9", 518.292, 110.0],
]
sources.VSS = [
  ["M9", 38.772, 42.5], ["M9", 47.412, 42.5], ["M9", 90.612, 42.5], ["M9", 133.812, 42.5], ["M9", 142.452, 42.5],
  ["M9", 177.012, 42.5], ["M9", 185.652, 42.5], ["M9", 220.212, 42.5], ["M9", 228.852, 42.5], ["M9", 263.412, 42.5],
  ["M9", 272.052, 42.5], ["M9", 315.252, 42.5], ["M9", 358.452, 42.5], ["M9", 367.092, 42.5], ["M9", 401.652, 42.5],
  ["M9", 410.292, 42.5], ["M9", 444.852, 42.5], ["M9", 453.492, 42.5], ["M9", 488.052, 42.5], ["M9", 496.692, 42.5],
  ["M9", 539.892, 42.5], ["M9", 38.772, 87.5], ["M9", 47.412, 87.5], ["M9", 90.612, 87.5], ["M9", 133.812, 87.5],
  ["M9", 142.452, 87.5], ["M9", 177.012, 87.5], ["M9", 185.652, 87.5], ["M9", 220.212, 87.5], ["M9", 228.852, 87.5],
  ["M9", 263.412, 87.5], ["M9", 272.052, 87.5], ["M9", 315.252, 87.5], ["M9", 358.452, 87.5], ["M9", 367.092, 87.5],
  ["M9", 401.652, 87.5], ["M9", 410.292, 87.5], ["M9", 444.852, 87.5], ["M9", 453.492, 87.5], ["M9", 488.052, 87.5],
  ["M9", 496.692, 87.5], ["M9", 539.892, 87.5], ["M9", 38.772, 132.5], ["M9", 47.412, 132.5], ["M9", 90.612, 132.5],
  ["M9", 133.812, 132.5], ["M9", 142.452, 132.5], ["M9", 177.012, 132.5], ["M9", 185.652, 132.5], ["M9", 220.212, 132.5],
  ["M9", 228.852, 132.5], ["M9", 263.412, 132.5], ["M9", 272.052, 132.5], ["M9", 315.252, 132.5], ["M9", 358.452, 132.5],
  ["M9", 367.092, 132.5], ["M9", 401.652, 132.5], ["M9", 410.292, 132.5], ["M9", 444.852, 132.5], ["M9", 453.492, 132.5],
  ["M9", 488.052, 132.5], ["M9", 496.692, 132.5], ["M9", 539.892, 132.5],
]

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/tso_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tso_eco_shift.sdc"]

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

# inputs that the engine does not read, as the interface document states
[[allow]]
what = "unread_input"
names = ["dma_tkeep", "ahb_htrans[0]"]
reason = "the engine takes a send's length from its descriptor (hlen and plen), so dma_tkeep is not read; SEQ and NONSEQ transfers are served alike and IDLE and BUSY are no transfers, so ahb_htrans[0] is not read"

# crossings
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
