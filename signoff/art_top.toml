include = "signoff/art_top.limits.toml"
design = "design.json"

[files]
synth = "build/art_top/synth.v"
odb = "build/art_top/final.odb"
gds = "build/art_top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]
