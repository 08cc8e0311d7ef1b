include = "signoff/rtr_port.limits.toml"
design = "designs/rtr_port.json"

[files]
synth = "build/rtr_port/synth/rtr_port.v"
def = "build/rtr_port/place/rtr_port.def"

[[mode]]
name = "func"
sdc = ["constraints/rtr_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtr_port/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# Partition pin budgets, derived from the top's paths in the floorplan document
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.43]
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 0.43]
[[timing.port]]
name = ["sa_gnt", "sa_rd", "sa_rd_vc", "sa_drained", "xb_in_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.2666]
# The mispredict loop leaves the partition combinationally from its registers
[[timing.port]]
name = ["sa_kill", "sa_kill_vc", "sa_confirm"]
modes = ["func"]
output_ns = [0.0, 0.5333]
[[timing.port]]
name = ["sa_*", "xb_out_*"]
modes = ["func"]
output_ns = [0.0, 0.6222]
[[timing.port]]
name = ["core_rst_n", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.3555]
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.3555]
output_ns = [0.0, 0.3555]
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
