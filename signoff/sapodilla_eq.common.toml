# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and scan_out is tied low in the RTL"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["cfg_rdata[24]", "cfg_rdata[26]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "bits 31:24 are set only by the identification register, whose value has 0 in these four bits, and every other register reads 0 there (interface specification, Register map)"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
         "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "registers sit at word addresses, so address bits 1:0 are ignored, and no register has a writable bit above 23 (interface specification, Ports and Register map)"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# BUILT FILES
[files]
synth = "build/flow/synth.v"
odb = "build/flow/results/asap7/sapodilla_eq/base/6_final.odb"
gds = "build/flow/results/asap7/sapodilla_eq/base/6_final.gds"

# SCAN PORT BUDGETS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "raw reset inputs, synchronised in each domain that they reset"

[[crossing]]
scheme = "synchroniser"
from = ["register_port.request", "register_port.acknowledge"]
reason = "four-phase request and acknowledge of the register port"

[[crossing]]
scheme = "qualified"
from = ["register_port.held_write", "register_port.held_word", "register_port.held_wdata", "register_port.read_data"]
reason = "request fields and read data held still across the handshake"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "resets are held inactive while the chains shift"
