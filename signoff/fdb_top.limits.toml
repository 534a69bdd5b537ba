kind = "block"
kit = "asap7"
cells = 24000                       # twice the spine's estimate of 12,000

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.888                # bound on the management crossing and the asynchronous resets

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888                   # 1.125 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_mgmt"
modes = ["func"]
period_ns = 10.0                    # 100 MHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = "pipe*_lkp_*"                # north edge, from the abutting parser
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pipe*_res_*"                # south edge, to the forwarding stage
modes = ["func"]
output_ns = [0.0, 0.400]
load_ff = 4.0

[[timing.port]]
name = "mgmt_*"                     # register port on clk_mgmt
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"                          # clocks, resets and scan ports
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"                          # every port while scan shifts
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_lookups_per_kcycle"     # 6 lookups per 8 cycles in each pipe
min = 750

[[goal]]
figure = "bench_writes_per_kcycle"      # one learn or delete per 8 cycles, 140 M per second
min = 125

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 8

[[goal]]
figure = "bench_lookup_latency_spread_cycles"   # equal in every pipe
max = 0

[[goal]]
figure = "bench_learn_latency_cycles"   # missing lookup in to write landed, uncontended
max = 24
