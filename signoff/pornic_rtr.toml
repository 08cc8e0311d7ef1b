include = "signoff/pornic_rtr.limits.toml"
design = "designs/pornic_rtr.json"

[files]
synth = "build/pornic_rtr/synth/pornic_rtr.v"

[[mode]]
name = "func"
sdc = ["constraints/pornic_rtr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pornic_rtr/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# Scan ports in the functional mode: the top's share of the scan path to the
# partitions, which sit up to 440 um from the scan pins on the west edge
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.1777]
output_ns = [0.0, 0.1777]

# The hardened partition, placed eight times
[[macro]]
name = "rtr_port"
lef = "build/rtr_port/abstract/rtr_port.lef"
lib = { slow = "build/rtr_port/abstract/rtr_port_slow.lib", typical = "build/rtr_port/abstract/rtr_port_typical.lib", fast = "build/rtr_port/abstract/rtr_port_fast.lib" }
