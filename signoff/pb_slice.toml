# Kelantan-PB slice, as built
include = ["signoff/pb_slice.limits.toml", "signoff/pb_slice_bumps.toml"]
design = "designs/pb_slice.json"
patience = 3

[files]
synth = "build/pb_slice/synth.v"
def = "build/pb_slice/results/asap7/pb_slice/base/6_final.def"
gds = "build/pb_slice/results/asap7/pb_slice/base/6_final.gds"

# scan inputs in functional mode, where only the first scan flops' test pins see them
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.471]

# scan outputs in functional mode, which only the top banks' lock-up latches drive
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.471]

[[mode]]
name = "func"
sdc = ["constraints/pb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pb_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "pb_bank"
lef = "build/pb_slice/bank/pb_bank.lef"
gds = "build/pb_bank/results/asap7/pb_bank/base/6_final.gds"
report = "build/signoff/pb_bank.full/report.json"
lib = { slow = "build/pb_slice/bank/pb_bank_slow.lib", typical = "build/pb_slice/bank/pb_bank_typical.lib", fast = "build/pb_slice/bank/pb_bank_fast.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the layout puts a lock-up latch behind each chain's clk segment and ahead of each column's first bank"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after placement"
