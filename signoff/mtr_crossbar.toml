include = ["signoff/mtr_crossbar.limits.toml", "signoff/mtr_crossbar.design.toml"]

# the constraint audit of the crossbar's 20,521 registers runs single-threaded and took over an hour with the
# machine's cores busy, which ended it at the tool's time-out (run 113): three times the time-outs
patience = 3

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
