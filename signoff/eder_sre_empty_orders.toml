include = "signoff/eder_sre.limits.toml"
design = "eco/empty_orders/design.json"
patience = 4

# Release 1.2: the empty-record ECO on release 1.1's final database
# (eco/eco.mk). The patched sources are built by make eco-sources.
[vars]
final = "build/eco/empty_orders/final"

[files]
synth = "build/eco/empty_orders/synth/eder_sre.v"
odb = "$final/eder_sre.odb"
gds = "$final/eder_sre.gds"

[frozen]
start = "build/flow/final/eder_sre.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_pairing._3785_", "u_pairing._3786_", "u_pairing._3788_", "u_pairing._3789_",
          "u_pairing._3791_", "u_pairing._3792_", "u_pairing._3794_", "u_pairing._3795_"]
reason = "the released drivers of rec_data[3:0] (OA211) and the NAND2 that fed only them, removed with the old cones"

# the patch's planned size: 12 cells of the resynthesized cones, the 8
# released cells that drove only the old ones, no start cell moved, and the
# 36 nets whose pins changed with the 4 nets removed with the old cones (the
# figure counts both; the first run's goal of 36 left the 4 out)
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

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

# scan is swapped after the floorplan and chains stitched after global placement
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

# generated views of the patched layout, kept apart from release 1.1's
# (make eco-views)
[[rebuilt]]
committed = "views/empty_orders/eder_sre.lef"
built = "$final/eder_sre.lef"

[[rebuilt]]
committed = "views/empty_orders/eder_sre_slow.lib"
built = "build/eco/empty_orders/handoff/eder_sre_slow.lib"

[[rebuilt]]
committed = "views/empty_orders/eder_sre_fast.lib"
built = "build/eco/empty_orders/handoff/eder_sre_fast.lib"
