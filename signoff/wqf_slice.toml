include = "signoff/wqf_slice.limits.toml"
design = "designs/wqf_slice.json"

[files]
synth = "build/wqf_slice/results/asap7/wqf_slice/base/1_2_yosys.v"
odb = "build/wqf_slice/results/asap7/wqf_slice/base/6_final.odb"
gds = "build/wqf_slice/results/asap7/wqf_slice/base/6_final.gds"

# The SRAM views are the platform's. Their Liberty is typical only, so SRAM
# timing and power are estimates and the SDC derates the SRAMs by 10%.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# the top's tag table, which the top testbench instantiates around the slice
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/wqf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wqf_slice_shift.sdc"]

# Slice port budgets, derived in the SDC from the top's paths around each port.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and the chains are stitched after global placement"

[power]
workload = "test=workload"
mode = "func"
