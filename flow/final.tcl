# eder_sre final views: database, DEF and netlist of the routed design
#
# Reads $FINAL_IN and writes eder_sre.odb, .def and .v in $FINAL_DIR. The GDS
# is streamed from the DEF by scripts/stream_gds.sh and the LEF abstract is
# written by scripts/abstract.tcl.

source $::env(FLOW_DIR)/settings.tcl
read_db $::env(FINAL_IN)

# supplies of every cell, the tree's and the repair's included
global_connect

set block [ord::get_db_block]
set fillers 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    incr fillers
  } elseif {![$master isBlock]} {
    incr cells
  }
}
puts "final: $cells cells, $fillers filler and decap cells"

set out $::env(FINAL_DIR)
file mkdir $out
write_db $out/eder_sre.odb
write_def $out/eder_sre.def
write_verilog $out/eder_sre.v
