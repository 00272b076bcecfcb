include = "signoff/penticton.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/penticton/synth/penticton.v"
def = "build/penticton/final/penticton.def"
gds = "build/penticton/final/penticton.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/penticton_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/penticton_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# PORT BUDGETS
# The scan pins carry delays in func too, at the shift budget of 30% of the clk period, so that
# every input and output has a bound in every mode.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.2856]
output_ns = [0.0, 0.2856]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "in shift the reset synchronizers are bypassed by scan_mode and every flop runs on clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
reason = "each reset pin is sampled by its own two-flop reset synchronizer and, for the other domain, by a sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_sync.control_req", "u_register_sync.control_ack", "u_register_sync.status_req", "u_register_sync.status_ack", "u_register_sync.error_req", "u_register_sync.error_ack"]
reason = "request and acknowledge toggles of the three handshakes between pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_sync.control_kind", "u_register_sync.control_flag", "u_register_sync.control_addr"]
gated_by = ["u_register_sync.u_control_req_sync"]
reason = "control value held in pclk from the request toggle until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_register_sync.status_hold"]
gated_by = ["u_register_sync.u_status_ack_sync"]
reason = "status snapshot held in clk, read in pclk only once the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_sync.error_word"]
gated_by = ["u_register_sync.u_error_req_sync"]
reason = "error word held in clk until acknowledged, ORed into ERRORS only on the request edge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned, so address bits 1 and 0 are ignored, and no register field lies above bit 10 of the write data"
