include = ["signoff/mtr_port.limits.toml", "signoff/mtr_port.design.toml"]

# revision B0: the layout of A0 with the hold and transition ECO, timed to the revised fast-corner and slew guidance.
# the ECO's first round is timed from its own folder (-D layout=build/b0/mtr_port/round1)
[vars]
layout = "build/b0/mtr_port"

[files]
synth = "build/mtr_port/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtr_port.func.sdc", "constraints/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtr_port.shift.sdc", "constraints/b0.sdc"]

[frozen]
start = "build/mtr_port/final.def"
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
