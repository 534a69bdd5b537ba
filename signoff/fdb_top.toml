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
# Feed points stand for the bumps that integration is asked to place over the band: one a rail on every
# fifth M9 strap (54 um) and every 50.4 um up the band, the two rails 19 um apart.
[power]
sources.VDD = [
  ["M9", 6.76, 25.2], ["M9", 60.76, 25.2], ["M9", 114.76, 25.2],
  ["M9", 168.76, 25.2], ["M9", 222.76, 25.2], ["M9", 276.76, 25.2],
  ["M9", 330.76, 25.2], ["M9", 384.76, 25.2], ["M9", 438.76, 25.2],
  ["M9", 6.76, 75.6], ["M9", 60.76, 75.6], ["M9", 114.76, 75.6],
  ["M9", 168.76, 75.6], ["M9", 222.76, 75.6], ["M9", 276.76, 75.6],
  ["M9", 330.76, 75.6], ["M9", 384.76, 75.6], ["M9", 438.76, 75.6],
  ["M9", 6.76, 126.0], ["M9", 60.76, 126.0], ["M9", 114.76, 126.0],
  ["M9", 168.76, 126.0], ["M9", 222.76, 126.0], ["M9", 276.76, 126.0],
  ["M9", 330.76, 126.0], ["M9", 384.76, 126.0], ["M9", 438.76, 126.0],
]
sources.VSS = [
  ["M9", 25.76, 25.2], ["M9", 79.76, 25.2], ["M9", 133.76, 25.2],
  ["M9", 187.76, 25.2], ["M9", 241.76, 25.2], ["M9", 295.76, 25.2],
  ["M9", 349.76, 25.2], ["M9", 403.76, 25.2], ["M9", 25.76, 75.6],
  ["M9", 79.76, 75.6], ["M9", 133.76, 75.6], ["M9", 187.76, 75.6],
  ["M9", 241.76, 75.6], ["M9", 295.76, 75.6], ["M9", 349.76, 75.6],
  ["M9", 403.76, 75.6], ["M9", 25.76, 126.0], ["M9", 79.76, 126.0],
  ["M9", 133.76, 126.0], ["M9", 187.76, 126.0], ["M9", 241.76, 126.0],
  ["M9", 295.76, 126.0], ["M9", 349.76, 126.0], ["M9", 403.76, 126.0],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"
