include = "signoff/fdb_top.limits.toml"
design = "designs/fdb_top.json"
patience = 3

[files]
synth = "build/fdb_top/synth.v"
def = "build/fdb_top/final.def"
gds = "build/fdb_top/final.gds"

[[macro]]
name = "fdb_table"
lef = "build/fdb_table/fdb_table.lef"
gds = "build/fdb_table/final.gds"
lib = { slow = "build/fdb_table/fdb_table_SS.lib", typical = "build/fdb_table/fdb_table_TT.lib", fast = "build/fdb_table/fdb_table_FF.lib" }
report = "build/signoff/fdb_table/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[timing.port]]
name = "scan_*"                     # chain ends in functional mode, where they carry nothing
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/fdb_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fdb_top.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
