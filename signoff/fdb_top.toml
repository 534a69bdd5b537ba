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

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_spine.u_reset.u_sync.first_stage", "u_spine.u_reset.u_sync.reset_out_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_mgmt_n"]
to = ["u_spine.u_mgmt_port.u_reset_sync.first_stage", "u_spine.u_mgmt_port.u_reset_sync.reset_out_n"]
modes = ["func"]
reason = "management reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_spine.u_mgmt_port.u_reset_sync.reset_out_n", "u_spine.u_reset.u_sync.reset_out_n"]
reason = "each domain's synchronized reset, which the other domain samples through a synchronizer as the level that says the other side is up"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_mgmt_port.request", "u_spine.u_mgmt_core.acknowledge", "u_spine.u_mgmt_core.busy"]
reason = "handshake levels of a management access, each from one register"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_mgmt_port.field_write", "u_spine.u_mgmt_port.field_address", "u_spine.u_mgmt_port.field_data"]
reason = "held while the request is up; the core captures them once its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_mgmt_core.response_data", "u_spine.u_mgmt_core.response_error"]
reason = "held while the acknowledge is up; the management side copies them once its synchronized acknowledge is high"

# SUPPLY BUMPS
# Feed points stand for the bumps that integration is asked to place over the band. They are printed
# by scripts/feed_points.py from the top's DEF; that script gives the bump map.
[power]
sources.VDD = [
  ["M9", 17.56, 17.2], ["M9", 17.56, 25.2], ["M9", 17.56, 33.2], ["M9", 12.16, 17.2],
  ["M9", 12.16, 25.2], ["M9", 12.16, 33.2], ["M9", 6.76, 17.2], ["M9", 6.76, 25.2],
  ["M9", 6.76, 33.2], ["M9", 17.56, 67.6], ["M9", 17.56, 75.6], ["M9", 17.56, 83.6],
  ["M9", 12.16, 67.6], ["M9", 12.16, 75.6], ["M9", 12.16, 83.6], ["M9", 6.76, 67.6],
  ["M9", 6.76, 75.6], ["M9", 6.76, 83.6], ["M9", 17.56, 118.0], ["M9", 17.56, 126.0],
  ["M9", 17.56, 134.0], ["M9", 12.16, 118.0], ["M9", 12.16, 126.0], ["M9", 12.16, 134.0],
  ["M9", 6.76, 118.0], ["M9", 6.76, 126.0], ["M9", 6.76, 134.0], ["M9", 71.56, 17.2],
  ["M9", 71.56, 25.2], ["M9", 71.56, 33.2], ["M9", 66.16, 17.2], ["M9", 66.16, 25.2],
  ["M9", 66.16, 33.2], ["M9", 60.76, 17.2], ["M9", 60.76, 25.2], ["M9", 60.76, 33.2],
  ["M9", 71.56, 67.6], ["M9", 71.56, 75.6], ["M9", 71.56, 83.6], ["M9", 66.16, 67.6],
  ["M9", 66.16, 75.6], ["M9", 66.16, 83.6], ["M9", 60.76, 67.6], ["M9", 60.76, 75.6],
  ["M9", 60.76, 83.6], ["M9", 71.56, 118.0], ["M9", 71.56, 126.0], ["M9", 71.56, 134.0],
  ["M9", 66.16, 118.0], ["M9", 66.16, 126.0], ["M9", 66.16, 134.0], ["M9", 60.76, 118.0],
  ["M9", 60.76, 126.0], ["M9", 60.76, 134.0], ["M9", 120.16, 17.2], ["M9", 120.16, 25.2],
  ["M9", 120.16, 33.2], ["M9", 114.76, 17.2], ["M9", 114.76, 25.2], ["M9", 114.76, 33.2],
  ["M9", 109.36, 17.2], ["M9", 109.36, 25.2], ["M9", 109.36, 33.2], ["M9", 120.16, 67.6],
  ["M9", 120.16, 75.6], ["M9", 120.16, 83.6], ["M9", 114.76, 67.6], ["M9", 114.76, 75.6],
  ["M9", 114.76, 83.6], ["M9", 109.36, 67.6], ["M9", 109.36, 75.6], ["M9", 109.36, 83.6],
  ["M9", 120.16, 118.0], ["M9", 120.16, 126.0], ["M9", 120.16, 134.0], ["M9", 114.76, 118.0],
  ["M9", 114.76, 126.0], ["M9", 114.76, 134.0], ["M9", 109.36, 118.0], ["M9", 109.36, 126.0],
  ["M9", 109.36, 134.0], ["M9", 168.76, 17.2], ["M9", 168.76, 25.2], ["M9", 168.76, 33.2],
  ["M9", 163.36, 17.2], ["M9", 163.36, 25.2], ["M9", 163.36, 33.2], ["M9", 157.96, 17.2],
  ["M9", 157.96, 25.2], ["M9", 157.96, 33.2], ["M9", 168.76, 67.6], ["M9", 168.76, 75.6],
  ["M9", 168.76, 83.6], ["M9", 163.36, 67.6], ["M9", 163.36, 75.6], ["M9", 163.36, 83.6],
  ["M9", 157.96, 67.6], ["M9", 157.96, 75.6], ["M9", 157.96, 83.6], ["M9", 168.76, 118.0],
  ["M9", 168.76, 126.0], ["M9", 168.76, 134.0], ["M9", 163.36, 118.0], ["M9", 163.36, 126.0],
  ["M9", 163.36, 134.0], ["M9", 157.96, 118.0], ["M9", 157.96, 126.0], ["M9", 157.96, 134.0],
  ["M9", 222.76, 17.2], ["M9", 222.76, 25.2], ["M9", 222.76, 33.2], ["M9", 217.36, 17.2],
  ["M9", 217.36, 25.2], ["M9", 217.36, 33.2], ["M9", 211.96, 17.2], ["M9", 211.96, 25.2],
  ["M9", 211.96, 33.2], ["M9", 222.76, 67.6], ["M9", 222.76, 75.6], ["M9", 222.76, 83.6],
  ["M9", 217.36, 67.6], ["M9", 217.36, 75.6], ["M9", 217.36, 83.6], ["M9", 211.96, 67.6],
  ["M9", 211.96, 75.6], ["M9", 211.96, 83.6], ["M9", 222.76, 118.0], ["M9", 222.76, 126.0],
  ["M9", 222.76, 134.0], ["M9", 217.36, 118.0], ["M9", 217.36, 126.0], ["M9", 217.36, 134.0],
  ["M9", 211.96, 118.0], ["M9", 211.96, 126.0], ["M9", 211.96, 134.0], ["M9", 271.36, 17.2],
  ["M9", 271.36, 25.2], ["M9", 271.36, 33.2], ["M9", 265.96, 17.2], ["M9", 265.96, 25.2],
  ["M9", 265.96, 33.2], ["M9", 260.56, 17.2], ["M9", 260.56, 25.2], ["M9", 260.56, 33.2],
  ["M9", 271.36, 67.6], ["M9", 271.36, 75.6], ["M9", 271.36, 83.6], ["M9", 265.96, 67.6],
  ["M9", 265.96, 75.6], ["M9", 265.96, 83.6], ["M9", 260.56, 67.6], ["M9", 260.56, 75.6],
  ["M9", 260.56, 83.6], ["M9", 271.36, 118.0], ["M9", 271.36, 126.0], ["M9", 271.36, 134.0],
  ["M9", 265.96, 118.0], ["M9", 265.96, 126.0], ["M9", 265.96, 134.0], ["M9", 260.56, 118.0],
  ["M9", 260.56, 126.0], ["M9", 260.56, 134.0], ["M9", 319.96, 17.2], ["M9", 319.96, 25.2],
  ["M9", 319.96, 33.2], ["M9", 314.56, 17.2], ["M9", 314.56, 25.2], ["M9", 314.56, 33.2],
  ["M9", 309.16, 17.2], ["M9", 309.16, 25.2], ["M9", 309.16, 33.2], ["M9", 319.96, 67.6],
  ["M9", 319.96, 75.6], ["M9", 319.96, 83.6], ["M9", 314.56, 67.6], ["M9", 314.56, 75.6],
  ["M9", 314.56, 83.6], ["M9", 309.16, 67.6], ["M9", 309.16, 75.6], ["M9", 309.16, 83.6],
  ["M9", 319.96, 118.0], ["M9", 319.96, 126.0], ["M9", 319.96, 134.0], ["M9", 314.56, 118.0],
  ["M9", 314.56, 126.0], ["M9", 314.56, 134.0], ["M9", 309.16, 118.0], ["M9", 309.16, 126.0],
  ["M9", 309.16, 134.0], ["M9", 373.96, 17.2], ["M9", 373.96, 25.2], ["M9", 373.96, 33.2],
  ["M9", 368.56, 17.2], ["M9", 368.56, 25.2], ["M9", 368.56, 33.2], ["M9", 363.16, 17.2],
  ["M9", 363.16, 25.2], ["M9", 363.16, 33.2], ["M9", 373.96, 67.6], ["M9", 373.96, 75.6],
  ["M9", 373.96, 83.6], ["M9", 368.56, 67.6], ["M9", 368.56, 75.6], ["M9", 368.56, 83.6],
  ["M9", 363.16, 67.6], ["M9", 363.16, 75.6], ["M9", 363.16, 83.6], ["M9", 373.96, 118.0],
  ["M9", 373.96, 126.0], ["M9", 373.96, 134.0], ["M9", 368.56, 118.0], ["M9", 368.56, 126.0],
  ["M9", 368.56, 134.0], ["M9", 363.16, 118.0], ["M9", 363.16, 126.0], ["M9", 363.16, 134.0],
  ["M9", 422.56, 17.2], ["M9", 422.56, 25.2], ["M9", 422.56, 33.2], ["M9", 417.16, 17.2],
  ["M9", 417.16, 25.2], ["M9", 417.16, 33.2], ["M9", 411.76, 17.2], ["M9", 411.76, 25.2],
  ["M9", 411.76, 33.2], ["M9", 422.56, 67.6], ["M9", 422.56, 75.6], ["M9", 422.56, 83.6],
  ["M9", 417.16, 67.6], ["M9", 417.16, 75.6], ["M9", 417.16, 83.6], ["M9", 411.76, 67.6],
  ["M9", 411.76, 75.6], ["M9", 411.76, 83.6], ["M9", 422.56, 118.0], ["M9", 422.56, 126.0],
  ["M9", 422.56, 134.0], ["M9", 417.16, 118.0], ["M9", 417.16, 126.0], ["M9", 417.16, 134.0],
  ["M9", 411.76, 118.0], ["M9", 411.76, 126.0], ["M9", 411.76, 134.0],
]
sources.VSS = [
  ["M9", 41.96, 17.2], ["M9", 41.96, 25.2], ["M9", 41.96, 33.2], ["M9", 36.56, 17.2],
  ["M9", 36.56, 25.2], ["M9", 36.56, 33.2], ["M9", 41.96, 67.6], ["M9", 41.96, 75.6],
  ["M9", 41.96, 83.6], ["M9", 36.56, 67.6], ["M9", 36.56, 75.6], ["M9", 36.56, 83.6],
  ["M9", 41.96, 118.0], ["M9", 41.96, 126.0], ["M9", 41.96, 134.0], ["M9", 36.56, 118.0],
  ["M9", 36.56, 126.0], ["M9", 36.56, 134.0], ["M9", 95.96, 17.2], ["M9", 95.96, 25.2],
  ["M9", 95.96, 33.2], ["M9", 90.56, 17.2], ["M9", 90.56, 25.2], ["M9", 90.56, 33.2],
  ["M9", 85.16, 17.2], ["M9", 85.16, 25.2], ["M9", 85.16, 33.2], ["M9", 95.96, 67.6],
  ["M9", 95.96, 75.6], ["M9", 95.96, 83.6], ["M9", 90.56, 67.6], ["M9", 90.56, 75.6],
  ["M9", 90.56, 83.6], ["M9", 85.16, 67.6], ["M9", 85.16, 75.6], ["M9", 85.16, 83.6],
  ["M9", 95.96, 118.0], ["M9", 95.96, 126.0], ["M9", 95.96, 134.0], ["M9", 90.56, 118.0],
  ["M9", 90.56, 126.0], ["M9", 90.56, 134.0], ["M9", 85.16, 118.0], ["M9", 85.16, 126.0],
  ["M9", 85.16, 134.0], ["M9", 144.56, 17.2], ["M9", 144.56, 25.2], ["M9", 144.56, 33.2],
  ["M9", 139.16, 17.2], ["M9", 139.16, 25.2], ["M9", 139.16, 33.2], ["M9", 133.76, 17.2],
  ["M9", 133.76, 25.2], ["M9", 133.76, 33.2], ["M9", 144.56, 67.6], ["M9", 144.56, 75.6],
  ["M9", 144.56, 83.6], ["M9", 139.16, 67.6], ["M9", 139.16, 75.6], ["M9", 139.16, 83.6],
  ["M9", 133.76, 67.6], ["M9", 133.76, 75.6], ["M9", 133.76, 83.6], ["M9", 144.56, 118.0],
  ["M9", 144.56, 126.0], ["M9", 144.56, 134.0], ["M9", 139.16, 118.0], ["M9", 139.16, 126.0],
  ["M9", 139.16, 134.0], ["M9", 133.76, 118.0], ["M9", 133.76, 126.0], ["M9", 133.76, 134.0],
  ["M9", 193.16, 17.2], ["M9", 193.16, 25.2], ["M9", 193.16, 33.2], ["M9", 187.76, 17.2],
  ["M9", 187.76, 25.2], ["M9", 187.76, 33.2], ["M9", 193.16, 67.6], ["M9", 193.16, 75.6],
  ["M9", 193.16, 83.6], ["M9", 187.76, 67.6], ["M9", 187.76, 75.6], ["M9", 187.76, 83.6],
  ["M9", 193.16, 118.0], ["M9", 193.16, 126.0], ["M9", 193.16, 134.0], ["M9", 187.76, 118.0],
  ["M9", 187.76, 126.0], ["M9", 187.76, 134.0], ["M9", 247.16, 17.2], ["M9", 247.16, 25.2],
  ["M9", 247.16, 33.2], ["M9", 241.76, 17.2], ["M9", 241.76, 25.2], ["M9", 241.76, 33.2],
  ["M9", 236.36, 17.2], ["M9", 236.36, 25.2], ["M9", 236.36, 33.2], ["M9", 247.16, 67.6],
  ["M9", 247.16, 75.6], ["M9", 247.16, 83.6], ["M9", 241.76, 67.6], ["M9", 241.76, 75.6],
  ["M9", 241.76, 83.6], ["M9", 236.36, 67.6], ["M9", 236.36, 75.6], ["M9", 236.36, 83.6],
  ["M9", 247.16, 118.0], ["M9", 247.16, 126.0], ["M9", 247.16, 134.0], ["M9", 241.76, 118.0],
  ["M9", 241.76, 126.0], ["M9", 241.76, 134.0], ["M9", 236.36, 118.0], ["M9", 236.36, 126.0],
  ["M9", 236.36, 134.0], ["M9", 295.76, 17.2], ["M9", 295.76, 25.2], ["M9", 295.76, 33.2],
  ["M9", 290.36, 17.2], ["M9", 290.36, 25.2], ["M9", 290.36, 33.2], ["M9", 284.96, 17.2],
  ["M9", 284.96, 25.2], ["M9", 284.96, 33.2], ["M9", 295.76, 67.6], ["M9", 295.76, 75.6],
  ["M9", 295.76, 83.6], ["M9", 290.36, 67.6], ["M9", 290.36, 75.6], ["M9", 290.36, 83.6],
  ["M9", 284.96, 67.6], ["M9", 284.96, 75.6], ["M9", 284.96, 83.6], ["M9", 295.76, 118.0],
  ["M9", 295.76, 126.0], ["M9", 295.76, 134.0], ["M9", 290.36, 118.0], ["M9", 290.36, 126.0],
  ["M9", 290.36, 134.0], ["M9", 284.96, 118.0], ["M9", 284.96, 126.0], ["M9", 284.96, 134.0],
  ["M9", 344.36, 17.2], ["M9", 344.36, 25.2], ["M9", 344.36, 33.2], ["M9", 338.96, 17.2],
  ["M9", 338.96, 25.2], ["M9", 338.96, 33.2], ["M9", 344.36, 67.6], ["M9", 344.36, 75.6],
  ["M9", 344.36, 83.6], ["M9", 338.96, 67.6], ["M9", 338.96, 75.6], ["M9", 338.96, 83.6],
  ["M9", 344.36, 118.0], ["M9", 344.36, 126.0], ["M9", 344.36, 134.0], ["M9", 338.96, 118.0],
  ["M9", 338.96, 126.0], ["M9", 338.96, 134.0], ["M9", 398.36, 17.2], ["M9", 398.36, 25.2],
  ["M9", 398.36, 33.2], ["M9", 392.96, 17.2], ["M9", 392.96, 25.2], ["M9", 392.96, 33.2],
  ["M9", 387.56, 17.2], ["M9", 387.56, 25.2], ["M9", 387.56, 33.2], ["M9", 398.36, 67.6],
  ["M9", 398.36, 75.6], ["M9", 398.36, 83.6], ["M9", 392.96, 67.6], ["M9", 392.96, 75.6],
  ["M9", 392.96, 83.6], ["M9", 387.56, 67.6], ["M9", 387.56, 75.6], ["M9", 387.56, 83.6],
  ["M9", 398.36, 118.0], ["M9", 398.36, 126.0], ["M9", 398.36, 134.0], ["M9", 392.96, 118.0],
  ["M9", 392.96, 126.0], ["M9", 392.96, 134.0], ["M9", 387.56, 118.0], ["M9", 387.56, 126.0],
  ["M9", 387.56, 134.0], ["M9", 446.96, 17.2], ["M9", 446.96, 25.2], ["M9", 446.96, 33.2],
  ["M9", 441.56, 17.2], ["M9", 441.56, 25.2], ["M9", 441.56, 33.2], ["M9", 436.16, 17.2],
  ["M9", 436.16, 25.2], ["M9", 436.16, 33.2], ["M9", 446.96, 67.6], ["M9", 446.96, 75.6],
  ["M9", 446.96, 83.6], ["M9", 441.56, 67.6], ["M9", 441.56, 75.6], ["M9", 441.56, 83.6],
  ["M9", 436.16, 67.6], ["M9", 436.16, 75.6], ["M9", 436.16, 83.6], ["M9", 446.96, 118.0],
  ["M9", 446.96, 126.0], ["M9", 446.96, 134.0], ["M9", 441.56, 118.0], ["M9", 441.56, 126.0],
  ["M9", 441.56, 134.0], ["M9", 436.16, 118.0], ["M9", 436.16, 126.0], ["M9", 436.16, 134.0],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
