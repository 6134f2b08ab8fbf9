include = "signoff/art_top.limits.toml"
design = "design.json"

[vars]
odb = "build/art_top/final.odb"

[files]
synth = "build/art_top/synth.v"
odb = "$odb"
gds = "build/art_top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/art_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/art_top.shift.sdc", "constraints/art_top.tester.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement and ordered again after the clock tree, so the synthesized netlist holds scan_out low and leaves scan_in unread"

# crossings
# The shift mode only shifts the chains, so only the functional mode has crossings.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "each reset pin enters a two-flop synchronizer on its own clock and is released synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request", "u_ring.config_acknowledge", "u_ring.resend", "u_ring.status_request", "u_ring.status_acknowledge"]
reason = "four-phase request and acknowledge of the configuration and status transfers, and the core's resend request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_root", "u_ring.held_region", "u_ring.held_lane_enable", "u_ring.snapshot_drained", "u_ring.snapshot_stale", "u_ring.snapshot_bus_error", "u_ring.snapshot_fault"]
reason = "held copies, loaded only while no transfer is in flight and sampled once the synchronized request is high"

# structure
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "every read is one whole 32-byte line, so the byte offset of the AXI4 address is always zero"
