include = "signoff/flu_top.limits.toml"
design = "design.json"

[files]
synth = "build/flu_top/synth/synth.v"
def = "build/flu_top/final/final.def"
gds = "build/flu_top/final/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
