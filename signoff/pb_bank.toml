# Kelantan-PB bank partition, as built
include = "signoff/pb_bank.limits.toml"
design = "designs/pb_bank.json"

# the routed bank's final database, written as DEF, and its GDS
[files]
synth = "build/pb_bank/synth.v"
def = "build/pb_bank/results/asap7/pb_bank/base/6_final.def"
gds = "build/pb_bank/results/asap7/pb_bank/base/6_final.gds"

# virtual clock of the up bus feedthrough
[[timing.clock]]
name = "up_bus"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# up bus from the strip or the bank below, three feedthroughs at most; the minimum is the earliest
# arrival that the slice gives at the fast corner, less a guard (Bank port budgets)
[[timing.port]]
name = "up_in_*"
modes = ["func"]
input_ns = [0.003, 0.56]

# down bus between the station registers of neighbouring banks, minimum as for the up bus
[[timing.port]]
name = "dn_in_*"
modes = ["func"]
input_ns = [0.008, 0.315]

[[timing.port]]
name = "dn_out_*"
modes = ["func"]
output_ns = [0.0, 0.615]

# core resets from the top's synchronizers, and the row strap
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "cfg_core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "bank_row*"
modes = ["func"]
input_ns = [0.0, 0.1]

# ring, cfg_clk
[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "cfg_in*"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "cfg_out*"
modes = ["func"]
output_ns = [0.0, 3.2]

# scan chains between neighbouring banks
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.471]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.471]

# every port during scan shift, the buses at their functional minimum budgets, since the same launch
# registers and wires drive them
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.008, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "up_in_*"
modes = ["shift"]
input_ns = [0.003, 4.0]

# drive and load at every port, in both modes
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/pb_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pb_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# bank partition messages at its own ports, against the rules of the offer slots
[[extra_bench]]
top = "pb_bank_tb"
files = ["tb/macros/fakeram_256x128.v", "tb/macros/fakeram_256x64.v", "tb/macros/fakeregfile_128x64.v", "tb/pb_bank_tb.sv"]
plusargs = ["+test=messages"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches of the scan chains, at each change of clock and ahead of each scan output"

# request and acknowledge toggles of the ring node's two handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_node.settings_req", "u_node.settings_ack", "u_node.status_req", "u_node.status_ack"]
reason = "each toggle is held until the other side's acknowledge returns"

# settings and status words, loaded on the synchronized request
[[crossing]]
scheme = "qualified"
from = ["u_node.settings_hold"]
to = ["u_node.settings_core"]
reason = "held in cfg_clk from the request toggle until its acknowledge, and taken in clk when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_node.status_hold"]
to = ["u_node.status_cfg"]
reason = "held in clk from the request toggle until its acknowledge, and taken in cfg_clk when the synchronized request differs from the acknowledge"

# the last lock-up latch of each chain, on cfg_clk, drives its scan output, which is timed on clk
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_lockup_*"]
to = ["scan_out"]
reason = "scan outputs carry data only in mode shift, where one clock drives both clock ports"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after placement"
