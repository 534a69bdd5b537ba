kind = "block"
kit = "asap7"
cells = 40000                       # twice the estimate of 20,000

[limits]
ir_drop_pct = 1.0                   # the partition's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram7_256x32 = 0.8 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888                   # 1.125 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.025]

[[goal]]
figure = "die_area_um2"
max = 14535                         # 2,901.8 um2 of placed cells at 52% of the core outside SRAMs and halos, 1.4:1, on the site grid
