include = ["signoff/dodger_mtr.limits.toml", "signoff/dodger_mtr.design.toml"]

# revision B0: the layout of A0 with the hold and transition ECO, timed to the revised fast-corner and slew guidance.
# the ECO's first round is timed from its own folder (-D layout=build/b0/dodger_mtr/round1)
[vars]
layout = "build/b0/dodger_mtr"

[files]
synth = "build/dodger_mtr/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dodger_mtr.func.sdc", "constraints/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dodger_mtr.shift.sdc", "constraints/b0.sdc"]

[[macro]]
name = "mtr_port"
lef = "build/b0/mtr_port/views/mtr_port.lef"
gds = "build/b0/mtr_port/final.gds"
lib = { slow = "build/b0/mtr_port/views/mtr_port_ss.lib", typical = "build/b0/mtr_port/views/mtr_port_tt.lib", fast = "build/b0/mtr_port/views/mtr_port_ff.lib" }
report = "build/signoff/mtr_port_b0/report.json"

[[macro]]
name = "mtr_crossbar"
lef = "build/b0/mtr_crossbar/views/mtr_crossbar.lef"
gds = "build/b0/mtr_crossbar/final.gds"
lib = { slow = "build/b0/mtr_crossbar/views/mtr_crossbar_ss.lib", typical = "build/b0/mtr_crossbar/views/mtr_crossbar_tt.lib", fast = "build/b0/mtr_crossbar/views/mtr_crossbar_ff.lib" }
report = "build/signoff/mtr_crossbar_b0/report.json"

[frozen]
start = "build/dodger_mtr/final.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "the ECO adds, sizes and moves cells within its budget; the clock tree, the partitions, the outline and the pins stay as in A0"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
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
