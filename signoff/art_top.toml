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
sdc = ["constraints/art_top.shift.sdc"]

# crossings, shift mode first
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "in test mode the reset synchronizers are bypassed, so that the tester drives every reset directly"

[[crossing]]
scheme = "reset"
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
