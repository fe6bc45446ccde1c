# Kelantan-PB packet buffer slice (top level with eight bank instances)
kind = "block"
kit = "asap7"
cells = 32000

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

# ingress side of the ingress/egress block
[[timing.port]]
name = "wr_*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.377]

# egress side of the ingress/egress block
[[timing.port]]
name = "rd_*"
modes = ["func"]
output_ns = [0.0, 0.377]

# queue-manager link
[[timing.port]]
name = "qm_*"
modes = ["func"]
input_ns = [0.0, 0.519]
output_ns = [0.0, 0.519]

# scheduler link
[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.519]
output_ns = [0.0, 0.519]

# configuration ring, cfg_clk
[[timing.port]]
name = "cfg_in*"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "cfg_out*"
modes = ["func"]
output_ns = [0.0, 3.2]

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

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0

[[goal]]
figure = "bench_write_gbps"
min = 542.7

[[goal]]
figure = "bench_read_gbps"
min = 542.7

[[goal]]
figure = "bench_read_latency_max_cycles"
max = 15

[[goal]]
figure = "bench_read_latency_spread_cycles"
max = 0

# outline fixed at RTL freeze: 294.624 x 561.060 um
[[goal]]
figure = "die_area_um2"
min = 165282
max = 165322
