# Planet-PPE, flat block: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 2.4              # 3 % at 1.25 times full-load power, judged at full load

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
corner = "SS"                  # targets stand at SS, 0.63 V, 100 C

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
# one message per 32/CONTEXTS cycles, capped at one per 8, from the workload run
[[goal]]
figure = "message_rate_vs_stated"
value = "max(8.0, 32.0 / bench_contexts) / bench_message_cycles"
min = 1.0

# OUTLINE
# fixed at RTL freeze: 200.88 x 133.92 um, 1.5:1, long side west to east, 53 % utilization after global placement
[[goal]]
figure = "die_area_um2"
min = 26900.0
max = 26903.0
