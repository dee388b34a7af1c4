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

# filler and decap cells of both Vt flavours, placed before routing so that
# the router sees their rails
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

set reports $::env(DROUTE_REPORTS)
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7
# DROUTE_ITERATIONS is the router's last iteration, counted from 0. At this
# size the first iteration took 35 to 40 minutes on 12 threads (40 GB) and
# left 61,355 markers, mostly M2 end-of-line keep-outs, and the second went at
# 10% in 7 minutes, so the first pass stops after one iteration to reach a
# GDS; what is left shows in the sign-off's routing check.
set route_args [list -output_drc $reports/droute_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DROUTE_ITERATIONS)]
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
