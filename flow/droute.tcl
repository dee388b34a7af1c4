# eder_sre detailed route, antenna check and repair, and filler cells
#
# Reads $DROUTE_IN (the global-routed database, whose guides it keeps) and
# writes $DROUTE_OUT.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/final_settings.tcl

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(DROUTE_IN)
if {![grt::have_routes]} {
  error "$::env(DROUTE_IN) has no global routes"
}

# last repair on global-route parasitics, with the test controls free
# The first whole sign-off run of a routed layout found 1,430 pins over the
# 320 ps slew limit at SS and 18 over the capacitance limit. The worst were
# the clock gates' SE pins on test_mode (1.17 ns): the functional SDC holds
# test_mode and scan_en constant, so the global-route stage's repair_design
# left both nets as they were. Most of the rest were scan enable and data pins
# between 320 and 400 ps, from routed wires longer than the global route's.
# Here both test controls are free for one repair_design with 20% margins on
# slew and capacitance, and the moved and new cells are legalized and routed
# incrementally before detailed routing.
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source flow/route_layers.tcl
estimate_parasitics -global_routing
puts "droute: before repair, slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
unset_case_analysis [get_ports {scan_en test_mode}]
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "droute: after repair, slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# port edits and timing repair, in the functional mode
# The first whole sign-off run of layout B missed setup by 12.6 ps at two
# clock-gate enables that global route had shown 3.4 ps clear, and hold at FF
# by 33.9 ps over 349 endpoints, nearly all scan inputs (SI) between leaf
# clusters; global route had shown -34.0 ps over 318. Setup is repaired here
# with 20 ps of margin for that gap, then hold at the fast corner with 10 ps,
# which global route matched to 0.1 ps. The scan outputs get their port
# buffers and early port registers a clock delay (flow/pre_droute.tcl) first,
# so that repair sees them.
source flow/pre_droute.tcl
report_clock_slack clk slow max
report_clock_slack clk fast min
detailed_placement
for {set round 0} {$round < 4 && [delay_early_port_registers]} {incr round} {}
buffer_scan_outputs
repair_timing -setup -setup_margin 20 -skip_last_gasp -max_passes 10
repair_timing -hold -hold_margin 10
report_clock_slack clk slow max
report_clock_slack clk fast min
report_clock_slack fabric_clk slow max
report_clock_slack fabric_clk fast min
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(DROUTE_REPORTS)/droute_congestion.rpt
estimate_parasitics -global_routing
puts "droute: after legalization and reroute"
report_clock_slack clk slow max
report_clock_slack clk fast min
delay_early_port_registers 0
check_placement -verbose
if {[file exists $::env(DROUTE_REPORTS)/droute_congestion.rpt] && [file size $::env(DROUTE_REPORTS)/droute_congestion.rpt] > 0} {
  error "incremental global route overflow, see $::env(DROUTE_REPORTS)/droute_congestion.rpt"
}

# filler and decap cells of both Vt flavours, placed before routing so that
# the router sees their rails
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set reports $::env(DROUTE_REPORTS)
file mkdir $reports
write_db [file rootname $::env(DROUTE_OUT)]_input.odb

# The router runs to zero violations or its own cap of 64 iterations. Each
# iteration's markers are written beside the last report.
set route_args [list -output_drc $reports/droute_drc.rpt -drc_report_iter_step 1 -verbose 1]
detailed_route {*}$route_args

# antennas
# The kit's LEFs carry no antenna areas, so the check has nothing to measure
# against; it runs all the same, and its count is reported.
set antenna_rounds 0
while {[check_antennas -report_file $reports/droute_antennas.rpt] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
puts "droute: antenna repair rounds $antenna_rounds"

write_db $::env(DROUTE_OUT)
