# eder_sre global route and timing on its parasitics

source $::env(FLOW_DIR)/settings.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(FLOW_DIR)/cts.odb

# constraints
# The SDC is read before routing so that the router knows the clock nets. The
# port delays then count from the mean arrival on placement wires, as at the
# clock tree stage.
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# global route
set reports $::env(FLOW_DIR)/reports
source flow/route_layers.tcl
# Overflow stops the flow: no global route here allows congestion, so the
# router ends with GRT-0116 on any overflow after layer assignment. Its
# report file is kept for the DRC viewer, and it can also list 2D edges one
# track over capacity that layer assignment then resolved.
file delete -force $reports/groute_congestion.rpt
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)

# Worst slack and total negative slack of one clock's endpoints at one corner.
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

puts "before repair"
foreach clock {clk fabric_clk} {
  report_clock_slack $clock slow max
  report_clock_slack $clock fast min
}

# repair on global-route parasitics
# Without it the first routed pass missed setup by 83.7 ps, on paths that the
# placement wires had shown closed: an AND3x1 on 23 fF of route had 296 ps of
# slew into a clock gate's enable. Slew and capacitance first, then setup at
# the slow corner, each followed by legalization and an incremental global
# route of the moved nets.
#
# Hold is not repaired here. On global-route parasitics, repair_timing -hold
# ran 50 minutes on 2,735 endpoints (worst -162 ps, scan inputs) without
# finishing its first pass, where the tree stage's repair on placement
# estimates took under 8 minutes.
proc reroute {name} {
  global reports
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/groute_congestion_$name.rpt
  estimate_parasitics -global_routing
}
repair_design
reroute design
repair_timing -setup -skip_last_gasp -max_passes 10
reroute setup
check_placement -verbose

# timing at both corners
puts "after repair"
foreach clock {clk fabric_clk} {
  report_clock_slack $clock slow max
  report_clock_slack $clock fast min
}
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -scenes slow > $reports/groute_latency_slow.txt
report_clock_latency -scenes fast > $reports/groute_latency_fast.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} > $reports/groute_setup_slow.txt
report_checks -path_delay max -scenes slow -path_group fabric_clk -group_path_count 5 -fields {fanout cap slew} >> $reports/groute_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} > $reports/groute_hold_fast.txt
report_checks -path_delay max -scenes slow -format end
report_checks -path_delay min -scenes fast -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow

write_db $::env(FLOW_DIR)/groute.odb
