# Timing around a functional ECO, on the sign-off's extraction
#
# Reads TIMING_DB with TIMING_SDC (one mode) and writes to TIMING_OUT, for
# every timing endpoint in the fan-out of the nets listed in TIMING_NETS
# that the database has, the worst setup slack at SS and the worst hold
# slack at FF, TT and SS. The same list of nets is read on the start and on
# the patched database, so the two reports pair up by endpoint.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/final_settings.tcl

# The typical corner's libraries are the slow corner's at TT; the SRAM view
# has one corner only.
set typical_libs {}
foreach lib $::env(SLOW_LIB_FILES) {
  set tt [string map {_SS_ _TT_} $lib]
  if {![file exists $tt]} {
    error "eco_timing: no typical library for $lib"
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
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# the sign-off's via resistances and the platform's extraction rules, as in
# flow/eco.tcl
source $::env(SET_RC_TCL)
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
set spef [file rootname $::env(TIMING_OUT)].spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}
file delete $spef

# Endpoints in the fan-out of the listed nets that this database has: the
# walk goes through combinational cells and stops at register and macro
# inputs and at output ports.
set block [ord::get_db_block]
set missing 0
set nets {}
set file [open $::env(TIMING_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr missing
  } else {
    lappend nets $net
  }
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
puts "eco_timing: [dict size $seen] nets walked, $missing listed nets not in this database, [llength $endpoints] endpoints"

proc worst {check corner pin} {
  set paths [find_timing_paths -path_delay $check -scenes $corner -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set out [open $::env(TIMING_OUT) w]
puts $out "# mode $::env(TIMING_MODE), database $::env(TIMING_DB)"
puts $out "# endpoint setup_ss hold_ff hold_tt hold_ss (ps)"
set rows {}
foreach pin $endpoints {
  set name [get_full_name $pin]
  lappend rows [format "%s %s %s %s %s" $name [worst max slow $pin] [worst min fast $pin] [worst min typical $pin] [worst min slow $pin]]
}
puts $out [join [lsort $rows] "\n"]
close $out
report_worst_slack -max
report_worst_slack -min
puts "eco_timing: [llength $endpoints] endpoints written to $::env(TIMING_OUT)"
