include = "signoff/pifo_sched.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pifo_sched.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# SCAN PORTS IN FUNCTIONAL MODE
# They carry nothing there, and the SDC gives them the budgets of their clock's other ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pifo_sched.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pifo_sched.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched after the first placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each read only by two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_level"]
to = ["u_csr.u_request_sync.stage1"]
reason = "the fabric's request level into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.acknowledge", "u_csr.core_ready"]
reason = "the core's acknowledge and ready levels into the fabric"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_data"]
reason = "held from before the request rises until the acknowledge returns, and taken after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.response_data", "u_csr.response_error"]
reason = "held while the acknowledge is high, and taken after the acknowledge synchronizer"
