include = ["signoff/mtr_port.limits.toml", "signoff/mtr_port.design.toml"]

[files]
synth = "build/mtr_port/synth.v"
def = "build/mtr_port/final.def"
gds = "build/mtr_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtr_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtr_port.shift.sdc"]
