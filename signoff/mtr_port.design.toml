design = "designs/mtr_port.json"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

[[timing.port]]
name = "array_in_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "local_in_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "array_out_*"
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]

[[timing.port]]
name = "local_out_*"
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]

[[timing.port]]
name = "xbar_*_out_*"
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.290]

[[timing.port]]
name = "xbar_*"
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "credit_*"
input_ns = [0.0, 0.380]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_mode"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["cfg_address[11]", "cfg_address[12]", "cfg_wdata[15]", "cfg_wdata[30]", "cfg_wdata[31]", "scan_mode"]
reason = "the top decodes the port copy from cfg_address[12:11], no register word of the port has bits 15, 30 or 31, and scan mode acts at the top, where the resets are taken past their synchronizers; the partition carries the whole configuration and test interface so that every partition has the same one"
