# eder_sre timing ECO on the routed database
#
# Reads $ECO_IN, extracts its parasitics, repairs setup at the slow corner and
# hold at both, and routes only what changed: fillers out, the repair,
# legalization of the new and resized cells alone, the wires of every net
# whose pins were added, moved or resized destroyed, incremental global route
# and detailed route, fillers back. Writes $ECO_OUT.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/final_settings.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
# parasitics
# The kit has one set of extraction rules, so one SPEF serves both corners, as
# in the sign-off's own extraction.
set reports $::env(ECO_REPORTS)
file mkdir $reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $reports/eco_before.spef
}
set_dont_use $::env(DONT_USE_CELLS)

proc report_clock_slack {clock corner type} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $type -path_group $clock -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "slack: %s %s %s worst %.1f ps, total %.1f ps over %d endpoints" $clock $corner $type $worst $total $failing]
}
proc report_corners {} {
  foreach clock {clk fabric_clk} {
    report_clock_slack $clock slow max
    report_clock_slack $clock fast min
  }
}
puts "eco: before repair, extracted parasitics"
report_corners

# the cells as routed
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair on the extracted parasitics
# The resizer re-estimates the nets that it changes; the others keep their
# extracted values.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -max_passes 10
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Only new and resized cells move in legalization.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# nets to route again: those on any new, moved or resized cell
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells added, moved or resized; [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# timing on estimated parasitics of the changed nets
estimate_parasitics -global_routing
puts "eco: after repair"
report_corners

write_db $::env(ECO_OUT)
