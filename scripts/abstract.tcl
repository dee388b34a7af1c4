# LEF abstract of eder_sre, with its OBS drawn as the L

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set database [expr {[info exists ::env(ABSTRACT_DB)] ? $::env(ABSTRACT_DB) : "$flow_dir/final/eder_sre.odb"}]
set abstract [expr {[info exists ::env(ABSTRACT_LEF)] ? $::env(ABSTRACT_LEF) : "$flow_dir/final/eder_sre.lef"}]
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]

source $flow_dir/settings.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Notch corner
# The floorplan obstructs the notch on every routing layer, from its inner
# corner up to the die's top right corner, so the corner is read from there.
set corners {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getType] eq "ROUTING" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    lappend corners [list [$box xMin] [$box yMin]]
  }
}
set corners [lsort -unique $corners]
if {[llength $corners] != 1} {
  error "abstract: expected one notch corner among the routing obstructions, found {$corners}"
}
lassign [lindex $corners 0] notch_x notch_y

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend layers [$layer getName]
  }
}

# Abstract
# The technology LEF has no overlap layer, so the L can only be drawn with
# obstructions. write_abstract_lef blocks each occupied layer over the whole
# bounding box, notch included, and lef_outline.py cuts the notch back out.
file mkdir [file dirname $abstract]
set raw $abstract.raw
write_abstract_lef -bloat_occupied_layers $raw
exec $python [file join [file dirname [info script]] lef_outline.py] $raw $abstract \
  --dbu [$block getDbUnitsPerMicron] \
  --die [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
  --notch $notch_x $notch_y \
  --layers {*}$layers >@ stdout 2>@ stderr
file delete $raw
