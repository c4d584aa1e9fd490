include = "signoff/foraker_ela.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/foraker_ela.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/foraker_ela.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/foraker_ela.sdc"]
vars = { MODE = "shift" }
