include = "signoff/flu_pipe.limits.toml"
design = "designs/flu_pipe.json"

[files]
synth = "build/flu_pipe/synth/synth.v"
def = "build/flu_pipe/final/final.def"
gds = "build/flu_pipe/final/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
