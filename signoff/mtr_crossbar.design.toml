design = "designs/mtr_crossbar.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "out_credit*"
input_ns = [0.0, 0.410]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.410]

[[timing.port]]
name = "credit_*"
output_ns = [0.0, 0.380]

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
names = ["cfg_wdata"]
reason = "the crossbar's configuration words are read-only counters, cleared by any write, so the write data of the shared configuration bus is not used here"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan mode acts at the top, where the resets are taken past their synchronizers; the partition carries it so that every partition has the same test interface"
