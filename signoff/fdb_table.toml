include = "signoff/fdb_table.limits.toml"
design = "designs/fdb_table.json"

[files]
synth = "build/fdb_table/synth.v"
def = "build/fdb_table/final.def"
gds = "build/fdb_table/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# PORT BUDGETS
# Derived in the budget record; the first entry that matches binds.

[[timing.port]]
name = "lkp_*"                      # north edge: top's 355 ps plus 45 ps of top buffer and wire; lkp_ready 400 plus 140
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.540]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_*"                      # south edge: top's 400 ps plus 140 ps of top wire and buffers
modes = ["func"]
output_ns = [0.0, 0.540]
load_ff = 4.0

[[timing.port]]
name = "lrn_*"                      # spine edge: one hop across the top (outer context), revised from the flat run
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [-0.040, 0.350]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [-0.040, 0.350]
load_ff = 4.0

[[timing.port]]
name = "rst_n"                      # from the spine's reset register for this partition, 200 ps outside
modes = ["func"]
input_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"                          # clock
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lkp_*"
modes = ["shift"]
input_ns = [0.0, 4.545]
output_ns = [0.0, 4.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 4.640]
load_ff = 4.0

[[timing.port]]
name = "lrn_*"                      # spine-edge hold budget holds in every mode
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [-0.040, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sts_*"
modes = ["shift"]
output_ns = [-0.040, 4.5]
load_ff = 4.0

[[timing.port]]
name = "scan_*"                     # chain ends, with the top's wires between partitions
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"                          # every other port while scan shifts
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/fdb_table.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fdb_table.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/fdb_table.lef"
built = "build/fdb_table/fdb_table.lef"

[[rebuilt]]
committed = "views/fdb_table_*.lib"
built = "build/fdb_table/fdb_table_*.lib"

[[rebuilt]]
committed = "views/fdb_table_pins_*.txt"
built = "build/fdb_table/views/fdb_table_pins_*.txt"
