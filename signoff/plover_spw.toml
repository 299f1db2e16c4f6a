include = "signoff/plover_spw.limits.toml"
design = "design.json"

[files]
synth = "build/synth/plover_spw.v"
def = "build/final/final.def"
gds = "build/final/final.gds"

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
