# Kelantan-PB packet buffer bank (hardened partition, placed eight times)
kind = "block"
kit = "asap7"
cells = 46000

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram_256x64 = 4.0
fakeregfile_128x64 = 3.0

# outline fixed at RTL freeze: 144.382 x 121.601 um
[[goal]]
figure = "die_area_um2"
min = 17547
max = 17567
