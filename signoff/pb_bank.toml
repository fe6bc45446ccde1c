# Kelantan-PB bank partition, as built
include = "signoff/pb_bank.limits.toml"
design = "designs/pb_bank.json"

[files]
synth = "build/pb_bank/synth.v"
def = "build/pb_bank/placed.def"

# virtual clock of the up bus feedthrough
[[timing.clock]]
name = "up_bus"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# up bus from the strip or the bank below, three feedthroughs at most
[[timing.port]]
name = "up_in_*"
modes = ["func"]
input_ns = [0.0, 0.56]

# down bus between the station registers of neighbouring banks
[[timing.port]]
name = "dn_in_*"
modes = ["func"]
input_ns = [0.0, 0.315]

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

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after placement"
