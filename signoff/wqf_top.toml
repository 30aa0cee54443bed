include = ["signoff/wqf_top.limits.toml", "signoff/wqf_top.power.toml"]
design = "designs/wqf_top.json"
patience = 3

[vars]
# the top after its routed hold repair (make top-eco)
top = "build/wqf_top/results/asap7/wqf_top/eco"
slice_views = "build/wqf_top/slice"
# the slice after its Vt swap on the routed database (make slice-eco)
slice = "build/wqf_slice/results/asap7/wqf_slice/eco"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# The slice is a hardened block. Its views are written from the slice's database
# by 'make top-slice-views', one corner a session, from its SDC without
# set_driving_cell; the GDS is the slice's own.
[[macro]]
name = "wqf_slice"
lef = "$slice_views/wqf_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice_views/wqf_slice_slow.lib", typical = "$slice_views/wqf_slice_typ.lib", fast = "$slice_views/wqf_slice_fast.lib" }

# The tag table's macros are the platform's, with a typical view only, which the
# SDC derates by 10%; their timing and power are estimates.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# the slice's SRAMs, simulated where the slice stands as its RTL
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# One SDC serves every mode; it reads the mode's name from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc = ["constraints/wqf_top.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/wqf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wqf_top.sdc"]

[[mode]]
name = "shift_off"
sdc = ["constraints/wqf_top.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports outside shift: the last flop of each chain still reaches its scan_out
[[timing.port]]
name = "scan_*"
modes = ["func", "func_off"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# in shift every port has 3 ns of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift", "shift_off"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# resets: each pin enters a reset synchronizer of its own domain (rst_n two, one
# on clk and one on reg_clk for the register front end)
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func", "func_off"]
reason = "asynchronous assertion and synchronous release in u_core_reset_sync, u_core_ready_sync and u_reg_reset_sync; every register that their outputs reach is reset by them, except the registered copies of core_rst_n, whose loads they all reset one clk edge later, and the register front end, which takes core_ready only through u_regs.u_front.u_core_sync and acknowledges a response only after three reg_clk edges with it high"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift", "shift_off"]
reason = "scan does not bypass the reset synchronizers, which are not scan flops; the resets are held inactive while shifting"

# register port, reg_clk to clk: a level request and the fields it holds
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_front.request"]
reason = "the access request, held until the response returns, into u_regs.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_front.write", "u_regs.u_front.addr", "u_regs.u_front.wdata"]
reason = "request fields, loaded before the request rises and held while it is high"

# register port, clk to reg_clk: the response level and the data it holds
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.response"]
reason = "the access response, held until the request drops, into u_regs.u_front.u_response_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata", "u_regs.response_err"]
reason = "read data and error, loaded with the response and held while it is high"

# Scan flops, the chains of the top and the clamps' test path are added by the flow.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and the top's four clk chains and one reg_clk chain are stitched after global placement"

[power]
workload = "test=workload"
mode = "func"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# coverage
[[coverage.exclude]]
module = "wqf_ctx"
text = ["init_active && reg_pending"]
reason = "the register file refuses a context access while the slice is not ready, and ready rises only after the context clear, so no access reaches a slice while it clears"

[[coverage.exclude]]
module = "wqf_regs"
text = ["default: begin"]
reason = "the register file is written only by an access without reg_err, and every address other than a writable register or a context word sets reg_err, so the write case never takes its default arm"
