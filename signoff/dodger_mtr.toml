include = ["signoff/dodger_mtr.limits.toml", "signoff/dodger_mtr.design.toml"]

[files]
synth = "build/dodger_mtr/synth.v"
def = "build/dodger_mtr/final.def"
gds = "build/dodger_mtr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dodger_mtr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dodger_mtr.shift.sdc"]

[[macro]]
name = "mtr_port"
lef = "build/mtr_port/views/mtr_port.lef"
gds = "build/mtr_port/final.gds"
lib = { slow = "build/mtr_port/views/mtr_port_ss.lib", typical = "build/mtr_port/views/mtr_port_tt.lib", fast = "build/mtr_port/views/mtr_port_ff.lib" }

[[macro]]
name = "mtr_crossbar"
lef = "build/mtr_crossbar/views/mtr_crossbar.lef"
gds = "build/mtr_crossbar/final.gds"
lib = { slow = "build/mtr_crossbar/views/mtr_crossbar_ss.lib", typical = "build/mtr_crossbar/views/mtr_crossbar_tt.lib", fast = "build/mtr_crossbar/views/mtr_crossbar_ff.lib" }
