# Kelantan-PB slice, as built
include = ["signoff/pb_slice.limits.toml", "signoff/pb_slice_bumps.toml"]
design = "designs/pb_slice.json"
patience = 3

[files]
synth = "build/pb_slice/synth.v"
def = "build/pb_slice/results/asap7/pb_slice/base/6_final.def"
gds = "build/pb_slice/results/asap7/pb_slice/base/6_final.gds"

# scan inputs in functional mode, where only the row 0 banks' scan inputs see them
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.471]

# scan outputs in functional mode, which only the last lock-up latch of each chain's top segment drives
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
reason = "the layout puts a lock-up latch behind each of a chain's two top segments, and the second drives the scan output"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after placement"

[[allow]]
what = "unread_input"
names = ["wr_empty", "sch_req[37]", "sch_req[38]", "sch_req[39]"]
reason = "the slice sizes a packet from wr_len at its first word, and bits 39:37 of a dequeue request are ignored, as the interface specifies"

[[allow]]
what = "constant_output"
names = ["qm_desc[36]", "qm_desc[37]", "qm_desc[38]", "qm_desc[39]"]
reason = "reserved descriptor bits, zero in every descriptor"

# ring status toggles between the top node's two clock domains
[[crossing]]
scheme = "synchroniser"
from = ["u_top_node.status_req", "u_top_node.status_ack"]
reason = "each toggle is held until the other side's acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_top_node.status_hold"]
to = ["u_top_node.status_cfg"]
reason = "held in clk from the request toggle until its acknowledge, and taken in cfg_clk when the synchronized request differs from the acknowledge"

# resets, each synchronized once in the top
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_1", "u_core_reset.stage_2"]
reason = "the core reset is asserted at once and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_ring_reset.stage_1", "u_ring_reset.stage_2", "u_ring_core_reset.stage_1", "u_ring_core_reset.stage_2"]
reason = "the ring reset is released through a synchronizer in each of the two clock domains"

# scan paths between the clock domains, through lock-up latches and the banks' chains
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in", "scan_lockup_*", "u_bank_*.scan_out"]
to = ["u_bank_*.scan_in", "scan_out"]
reason = "the scan inputs and chains carry data only in mode shift, where one clock drives both clock ports, and the lock-up latches cover skew between the ports"
