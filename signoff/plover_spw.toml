include = "signoff/plover_spw.limits.toml"
design = "design.json"

[vars]
layout = "build/final/final"

[files]
synth = "build/synth/plover_spw.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func/clocks.sdc", "constraints/func/modes.sdc", "constraints/func/drive.sdc", "constraints/func/column.sdc", "constraints/func/axi.sdc", "constraints/func/ring.sdc", "constraints/func/scan.sdc", "constraints/func/resets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/clocks.sdc", "constraints/shift/modes.sdc", "constraints/shift/drive.sdc", "constraints/shift/column.sdc", "constraints/shift/axi.sdc", "constraints/shift/ring.sdc", "constraints/shift/scan.sdc", "constraints/shift/resets.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist/clocks.sdc", "constraints/mbist/modes.sdc", "constraints/mbist/drive.sdc", "constraints/mbist/column.sdc", "constraints/mbist/axi.sdc", "constraints/mbist/ring.sdc", "constraints/mbist/scan.sdc", "constraints/mbist/resets.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[fault]]
patch = "tests/faults/page_buffer_stuck_bit.patch"
fails = "bench:run/test=mbist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cold_n", "rst_ring_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, each synchronized on both edges by a three-stage synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.rq_req", "u_regs.rq_ack", "u_clk_ctrl.u_core_sync.stage3_q"]
reason = "four-phase request and acknowledge levels, and the core reset level seen by the ring node, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.rq_we", "u_ring.rq_addr", "u_ring.rq_wdata", "u_regs.rq_status", "u_regs.rq_rdata"]
reason = "request and response words held stable while their synchronized request or acknowledge level is high"

# BUMP SOURCES
# Bumps stand on M9 at a 50 um pitch from (25, 25) um, VDD in the even columns and VSS in the
# odd ones. Each bump feeds its strap at three points within its 16 um pad.
[power]
sources.VDD = [["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0], ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0], ["M9", 25.0, 119.0], ["M9", 25.0, 125.0], ["M9", 25.0, 131.0], ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0], ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0], ["M9", 125.0, 119.0], ["M9", 125.0, 125.0], ["M9", 125.0, 131.0], ["M9", 225.0, 19.0], ["M9", 225.0, 25.0], ["M9", 225.0, 31.0], ["M9", 225.0, 69.0], ["M9", 225.0, 75.0], ["M9", 225.0, 81.0], ["M9", 225.0, 119.0], ["M9", 225.0, 125.0], ["M9", 225.0, 131.0]]
sources.VSS = [["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0], ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0], ["M9", 75.0, 119.0], ["M9", 75.0, 125.0], ["M9", 75.0, 131.0], ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0], ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0], ["M9", 175.0, 119.0], ["M9", 175.0, 125.0], ["M9", 175.0, 131.0]]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot"]
reason = "the interface note fixes these AXI fields: one ID, 16-byte INCR beats at 16-byte aligned addresses, bursts of at most eight beats, fixed lock, cache and protection"

[[allow]]
what = "unread_input"
names = ["axi_bid"]
reason = "every burst uses ID 0 and responses return in order, so the response ID carries no information"
