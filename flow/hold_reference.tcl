# eder_sre: hold slack of chosen endpoints on a global-routed database
#
# Reads $HOLD_REF_DB (a database with global routes, such as the detailed
# route stage's checkpoint of its repaired input) and the endpoint pins
# listed in $HOLD_REF_PINS, and writes one line per endpoint, corner and
# mode to $HOLD_REF_OUT: mode, corner, slack in ps, pin. Mode func is the
# functional SDC as it stands; mode shift is the same SDC with scan_en free,
# as the detailed route stage repairs the shift mode's paths. Used by
# scripts/hold_margins.py, which compares these slacks with a sign-off run's
# extracted slacks of the same layout.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/final_settings.tcl

set typical_libs {}
foreach lib $::env(SLOW_LIB_FILES) {
  set tt [string map {_SS_ _TT_} $lib]
  if {![file exists $tt]} {
    error "hold_reference: no typical library for $lib"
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
read_db $::env(HOLD_REF_DB)
source flow/pre_droute.tcl
if {![grt::have_routes]} {
  error "hold_reference: $::env(HOLD_REF_DB) has no global routes"
}
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/route_layers.tcl
estimate_parasitics -global_routing

set names [split [string trim [read [open $::env(HOLD_REF_PINS)]]] "\n"]
set pins [get_pins $names]
if {[llength $pins] != [llength $names]} {
  error "hold_reference: [llength $names] names, [llength $pins] pins found"
}
set out [open $::env(HOLD_REF_OUT) w]
foreach mode {func shift} {
  if {$mode eq "shift"} {
    shift_hold_setup
  }
  foreach corner {fast typical slow} {
    set found 0
    foreach path [find_timing_paths -path_delay min -scenes $corner -to $pins -slack_max 1000 -group_path_count 100000 -endpoint_path_count 1] {
      puts $out [format "%s %s %.2f %s" $mode $corner [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path endpoint]]]
      incr found
    }
    puts "hold_reference: $mode $corner: $found of [llength $pins] endpoints timed"
  }
}
close $out
# slews of the pins named in $HOLD_REF_SLEW_PINS, with both test controls free
if {[info exists ::env(HOLD_REF_SLEW_PINS)]} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach name $::env(HOLD_REF_SLEW_PINS) {
    puts [format "hold_reference: slew %s %.1f ps (slowest corner)" $name [get_property [get_pins $name] slew_max]]
  }
  # every pin over 240 ps, with its net's driver and the net's bounding box
  set_max_transition 240 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> name slew]} {
      set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
      set box [$net getTermBBox]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
        }
      }
      puts [format "hold_reference: over 240 ps: %s %s ps, net %s (%d pins), driver %s, box %.1f x %.1f um" $name $slew [$net getName] [llength [$net getITerms]] $driver [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]]
    }
  }
}
