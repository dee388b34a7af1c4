# Timing repair of a functional ECO, on the endpoints that its nets reach
#
# Reads REPAIR_IN (the routed patch) and extracts it as the sign-off does.
# The endpoints in the fan-out of the nets in REPAIR_NETS are checked for
# setup at SS and hold at FF, TT and SS, in the functional mode and in the
# shift mode's hold paths. An endpoint under REPAIR_SETUP_MARGIN or
# REPAIR_HOLD_MARGIN (ps) is repaired on the ECO's own cells only, by a
# threshold-voltage swap (SL to L on a hold path, L to SL on a setup path),
# which moves no shape. Writes the swaps to REPAIR_SWAPS (one "cell master"
# a line, for flow/eco.tcl's apply step) and the counts to REPAIR_REPORT, and
# fails if a path with negative slack is left. It writes no database: the
# extraction re-encodes every wire.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/final_settings.tcl
source flow/pre_droute.tcl

set typical_libs {}
foreach lib $::env(SLOW_LIB_FILES) {
  set tt [string map {_SS_ _TT_} $lib]
  if {![file exists $tt]} {
    error "eco_repair: no typical library for $lib"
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
read_db $::env(REPAIR_IN)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# the sign-off's via resistances and the platform's extraction rules
source $::env(SET_RC_TCL)
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
set spef [file rootname $::env(REPAIR_SWAPS)].spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}
file delete $spef

# endpoints in the fan-out of the listed nets
set block [ord::get_db_block]
set nets {}
set file [open $::env(REPAIR_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_repair: no net $name"
  }
  lappend nets $net
}
close $file
set seen [dict create]
set endpoints {}
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend endpoints [get_ports [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      lappend endpoints [get_pins [$iterm getName]]
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
set endpoints [lsort -unique $endpoints]

# Paths to those endpoints under the margins. The margins are in ps, the
# SDC's time unit, as find_timing_paths takes them.
set setup_margin $::env(REPAIR_SETUP_MARGIN)
set hold_margin $::env(REPAIR_HOLD_MARGIN)
# Each failing path comes as its check (max or min), endpoint, slack and
# cells, read at once: a path found before the shift mode's case analysis
# changes is not valid after it.
proc path_entry {check path} {
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && [lsearch -exact $cells [get_full_name $cell]] < 0} {
      lappend cells [get_full_name $cell]
    }
  }
  return [list $check [get_full_name [get_property $path endpoint]] [get_property $path slack] $cells]
}

proc failing {setup_margin hold_margin} {
  global endpoints
  set paths {}
  foreach path [find_timing_paths -path_delay max -scenes slow -to $endpoints -slack_max $setup_margin \
    -group_path_count 100000 -endpoint_path_count 1] {
    lappend paths [path_entry max $path]
  }
  foreach free {0 1} {
    if {$free} {
      shift_hold_setup
    }
    foreach corner {fast typical slow} {
      foreach path [find_timing_paths -path_delay min -scenes $corner -to $endpoints -slack_max $hold_margin \
        -group_path_count 100000 -endpoint_path_count 1] {
        lappend paths [path_entry min $path]
      }
    }
    if {$free} {
      shift_hold_restore
    }
  }
  return $paths
}

set report [open $::env(REPAIR_REPORT) w]
set paths [failing $setup_margin $hold_margin]
puts $report "[llength $endpoints] endpoints, [llength $paths] paths under the margins (setup $setup_margin ps, hold $hold_margin ps)"
foreach entry $paths {
  lassign $entry check endpoint slack cells
  puts $report [format "  %s %s %.1f ps" $check $endpoint $slack]
}

# swaps on the ECO's own cells along each failing path
set prefix $::env(REPAIR_CELLS)
set swaps 0
set swap_file [open $::env(REPAIR_SWAPS) w]
foreach entry $paths {
  lassign $entry check endpoint slack cells
  set to [expr {$check eq "min" ? "L" : "SL"}]
  foreach name $cells {
    if {![string match $prefix $name]} {
      continue
    }
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set partner ""
    if {$to eq "L"} {
      regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} partner
    } else {
      regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} partner
    }
    if {$partner ne "" && $partner ne $master} {
      replace_cell $name $partner
      puts $swap_file [list $name $partner]
      puts $report "  swap $name $master to $partner"
      incr swaps
    }
  }
}
close $swap_file
set left [failing $setup_margin $hold_margin]
set negative [failing 0 0]
puts $report "$swaps swaps; after them [llength $left] paths under the margins, [llength $negative] under 0 ps"
close $report
puts "eco_repair: [llength $endpoints] endpoints, [llength $paths] paths under the margins, $swaps swaps, [llength $left] left, [llength $negative] under 0 ps"
if {[llength $negative] > 0} {
  error "eco_repair: [llength $negative] paths with negative slack, see $::env(REPAIR_REPORT)"
}
