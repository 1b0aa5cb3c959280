include = "signoff/flu_engine.limits.toml"
design = "designs/flu_engine.json"

[files]
synth = "build/flu_engine/synth/synth.v"
def = "build/flu_engine/final/final.def"
gds = "build/flu_engine/final/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]
