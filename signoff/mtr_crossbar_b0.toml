include = ["signoff/mtr_crossbar.limits.toml", "signoff/mtr_crossbar.design.toml"]

# the constraint audit of the crossbar's 20,521 registers runs single-threaded and took over an hour with the
# machine's cores busy, which ended it at the tool's time-out (run 113): three times the time-outs
patience = 3

# revision B0: the layout of A0 with the hold and transition ECO, timed to the revised fast-corner and slew guidance.
# the ECO's first round is timed from its own folder (-D layout=build/b0/mtr_crossbar/round1)
[vars]
layout = "build/b0/mtr_crossbar"

[files]
synth = "build/mtr_crossbar/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtr_crossbar.func.sdc", "constraints/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtr_crossbar.shift.sdc", "constraints/b0.sdc"]

[frozen]
start = "build/mtr_crossbar/final.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "the ECO adds, sizes and moves cells within its budget; the clock tree, the SRAMs, the outline and the pins stay as in A0"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_resized) / placed_cells"
max = 4.0

[[goal]]
figure = "eco_moved_pct"
value = "100 * cells_moved / placed_cells"
max = 2.0
