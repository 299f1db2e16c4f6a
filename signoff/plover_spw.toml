include = "signoff/plover_spw.limits.toml"
design = "design.json"

[files]
synth = "build/synth/plover_spw.v"
def = "build/route/plover_spw.def"
gds = "build/route/plover_spw.gds"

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
