include = "signoff/eder_sre.limits.toml"
design = "design.json"
patience = 4

# the folder of the final views; -D final=FOLDER judges another layout
[vars]
final = "build/flow/final"

[files]
synth = "build/flow/synth/eder_sre.v"
odb = "$final/eder_sre.odb"
gds = "$final/eder_sre.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the project's own model overwrites on write, as the macro does
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

# scan is swapped after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_det_fifo/crossing_gray*", "u_det_fifo/read_gray*", "u_det_fifo.crossing[4]", "u_det_fifo.read_pointer[4]"]
reason = "Gray pointers of the detection FIFO, one bit changing per clk cycle; a Gray pointer's top bit equals its binary pointer's, and synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["u_det_fifo/memory*"]
reason = "FIFO words are read only behind the synchronized crossing pointer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "fabric_rst_n"]
modes = ["func", "shift"]
reason = "each reset passes a reset_sync and a sync_2ff in every domain that uses it; the shift mode times the same synchronizers, now that its SDC leaves scan_en free"

# generated views kept in views/ (make views), equal to the ones that make
# abstract and make handoff build
[[rebuilt]]
committed = "views/eder_sre.lef"
built = "$final/eder_sre.lef"

[[rebuilt]]
committed = "views/eder_sre_slow.lib"
built = "build/flow/handoff/eder_sre_slow.lib"

[[rebuilt]]
committed = "views/eder_sre_fast.lib"
built = "build/flow/handoff/eder_sre_fast.lib"
