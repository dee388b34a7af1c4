# eder_sre detailed route, antenna check and repair, and filler cells
#
# Reads $DROUTE_IN (the global-routed database, whose guides it keeps) and
# writes $DROUTE_OUT.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/final_settings.tcl

# The typical corner's libraries are the slow corner's at TT (the SRAM view
# has one corner only): the sign-off judges hold and clock-pin slew at TT.
set typical_libs {}
foreach lib $::env(SLOW_LIB_FILES) {
  set tt [string map {_SS_ _TT_} $lib]
  if {![file exists $tt]} {
    error "droute: no typical library for $lib"
  }
  lappend typical_libs $tt
}
define_corners slow typical fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $typical_libs {
  read_liberty -corner typical $lib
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

# The test controls' nets that repair_design leaves over 240 ps (a quarter
# under the limit) are split in two (flow/pre_droute.tcl). On layout D three
# test_mode pins passed here and then missed the 320 ps limit after routing
# by up to 21.4 ps.
source flow/pre_droute.tcl
split_slow_test_nets 240.0

# clock pins over the clock-pin slew limit get a leaf buffer of their own
# Layout D's routed database had nine clock pins over 55 ps at TT on the
# sign-off's extraction (one register at 70.8 ps against the limit of 60 ps,
# and the clock gates of six SRAM columns up to 119.5 ps), each hanging
# directly on a long branch net of the tree. Global-route parasitics read
# these slews high (89.3 ps against the extraction's 70.8 ps for the
# register), so 45 ps here is on the safe side.
source flow/clock_leaf.tcl
set clock_slew_limit 45.0
repair_clock_slew droute_clkbuf

# port edits and timing repair, in the functional mode
# The first whole sign-off run of layout B missed setup by 12.6 ps at two
# clock-gate enables that global route had shown 3.4 ps clear, and hold at FF
# by 33.9 ps over 349 endpoints, nearly all scan inputs (SI) between leaf
# clusters; global route had shown -34.0 ps over 318. Setup is repaired here
# with 20 ps of margin for that gap, then hold (below). The scan outputs get
# their port buffers and early port registers a clock delay
# (flow/pre_droute.tcl) first, so that repair sees them.
report_clock_slack clk slow max
report_clock_slack clk fast min
detailed_placement
for {set round 0} {$round < 4 && [delay_early_port_registers]} {incr round} {}
buffer_scan_outputs
repair_timing -setup -setup_margin 20 -skip_last_gasp -max_passes 10
# Hold, at the three corners, in the functional mode and then in the shift
# mode's hold paths (shift_hold_setup, flow/pre_droute.tcl), with 10 ps of
# margin and, at the registers that layout D's sign-off run found under
# 8 ps, an extra margin of their own (flow/hold_margins.txt). Layout D was
# repaired here at FF only, in the functional mode, with 10 ps; its routed
# and extracted layout then missed hold at FF by 8.2 ps over 88 endpoints,
# at TT by 5.9 ps over 24 and at SS by 3.3 ps over 4, and in the shift mode
# by 51.8 ps over 32 SE pins from scan_en, which this stage did not time. At
# the endpoints under 5 ps the global route's hold slack was above the
# extraction's by 17.0 ps (median) at FF, 21.8 ps at TT and 27.1 ps at SS,
# so one margin for every endpoint would either miss these or buffer
# thousands of paths that met (25 ps at three corners found 10,729
# endpoints). scripts/hold_margins.py gives each register the margin that
# would have left its worst endpoint 5 ps clear on layout D.
apply_hold_margins flow/hold_margins.txt constraints/func.sdc
repair_timing -hold -hold_margin 10
shift_hold_setup
repair_timing -hold -hold_margin 10
shift_hold_restore
report_clock_slack clk slow max
report_clock_slack clk fast min
report_clock_slack clk typical min
report_clock_slack clk slow min
report_clock_slack fabric_clk slow max
report_clock_slack fabric_clk fast min
detailed_placement
# The reroute allows no congestion, so overflow stops the stage (GRT-0116).
global_route -end_incremental -congestion_report_file $::env(DROUTE_REPORTS)/droute_congestion.rpt
estimate_parasitics -global_routing
puts "droute: after legalization and reroute"
report_clock_slack clk slow max
report_clock_slack clk fast min
report_clock_slack clk typical min
report_clock_slack clk slow min
shift_hold_setup
puts "droute: shift mode's hold paths"
report_clock_slack clk fast min
report_clock_slack clk typical min
report_clock_slack clk slow min
shift_hold_restore
unset_case_analysis [get_ports {scan_en test_mode}]
puts "droute: with both test controls free, slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
set_case_analysis 0 [get_ports {scan_en test_mode}]
delay_early_port_registers 0
check_placement -verbose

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
