include = ["signoff/mtr_crossbar.limits.toml", "signoff/mtr_crossbar.design.toml"]

[files]
synth = "build/mtr_crossbar/synth.v"
def = "build/mtr_crossbar/final.def"
gds = "build/mtr_crossbar/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtr_crossbar.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtr_crossbar.shift.sdc"]
