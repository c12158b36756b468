include = "signoff/penola_fcx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/1_2_yosys.v"
odb = "build/final/final.odb"
gds = "build/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/penola_fcx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/penola_fcx_shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the RTL ties scan_out low until then"

# No register has a writable bit above 15 (Interface, Register port), so synthesis drops the
# upper half of the held write data.
[[allow]]
what = "unread_input"
names = [
    "reg_write_data[16]", "reg_write_data[17]", "reg_write_data[18]", "reg_write_data[19]",
    "reg_write_data[20]", "reg_write_data[21]", "reg_write_data[22]", "reg_write_data[23]",
    "reg_write_data[24]", "reg_write_data[25]", "reg_write_data[26]", "reg_write_data[27]",
    "reg_write_data[28]", "reg_write_data[29]", "reg_write_data[30]", "reg_write_data[31]",
]
reason = "no register has a writable bit above 15, so the upper half of a write is never read"

# register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.mgmt_request", "u_register_bridge.core_acknowledge"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.mgmt_write", "u_register_bridge.mgmt_address", "u_register_bridge.mgmt_write_data"]
reason = "held while the request is up and taken by a clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_control_registers.access_read_data"]
reason = "held while the acknowledge is up and taken by a clock gate that the synchronized acknowledge opens"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer of each domain"

# In scan test scan_mode takes the reset ports straight to the flops, so that the tester controls
# them. They are held inactive while shifting.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers and the tester holds both resets inactive in shift"

# register map: every unused address read straight after a counter with a known count
[[extra_bench]]
top = "register_map_tb"
files = ["tb/fc_words_pkg.sv", "tb/register_master.sv", "tests/cases/register_map_tb.sv", "tb/fakeram7_2048x39.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=unused_addresses"]

[power]
workload = "test=workload"

# The shift SDC keeps the functional port budgets, and the scan ports get their own.
[[timing.port]]
name = "pcs_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "framer_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
