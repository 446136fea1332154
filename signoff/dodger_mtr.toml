include = "signoff/dodger_mtr.limits.toml"
design = "designs/dodger_mtr.json"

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
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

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

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset pin asserts asynchronously and is released through a two-flop synchronizer in its own clock domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "scan mode takes each reset straight from its pin past the synchronizer, so that the synchronizer flops can shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_cfg.ready", "u_cfg.busy", "u_cfg.acknowledge"]
reason = "four-phase request and acknowledge of the configuration access, and the core domain's status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_address", "u_apb.request_wdata", "u_cfg.response_error", "u_cfg.response_rdata"]
reason = "address, data and response are held from before the request or acknowledge rises until the other side has answered"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

[[timing.port]]
name = "array_*"
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "local_*"
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.020]
output_ns = [0.0, 0.020]
