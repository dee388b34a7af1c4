# eder_sre post-route ECO: hold, setup, slew, capacitance and clock-pin slew
# on extracted parasitics, in rounds on the routed database
#
# flow/eco.sh runs the rounds, each step in a process of its own, since the
# detailed router and the timer together would not fit in memory beside each
# other (the router alone peaked at 45.1 GB on layout D):
#
#   ECO_STEP=check  reads $ECO_IN, extracts it with the sign-off's RC setup
#                   (OpenRCX with the platform's rules and the sign-off's via
#                   resistances, one SPEF for the three corners), and writes
#                   the failing count to $ECO_REPORTS/round$ECO_ROUND.count.
#                   With ECO_REPAIR=1 and something failing it repairs,
#                   legalizes only the new and resized cells, destroys the
#                   wires of every net whose pins changed, routes them
#                   globally, and writes $ECO_OUT for the route step.
#   ECO_STEP=route  reads $ECO_IN, routes the open nets in detail, places
#                   fillers and writes $ECO_OUT.
#
# The failing count covers setup at SS, hold at FF, TT and SS in the
# functional mode and in the shift mode's hold paths (shift_hold_setup in
# flow/pre_droute.tcl: the scan enable free, the reset synchronizers'
# bypass timed), slew and capacitance with both test controls free, and clock
# pins over the sign-off's clock-pin slew limit at TT (60 ps for this kit).
#
# Margins (ECO_HOLD_MARGIN, ECO_SETUP_MARGIN, in ps): the extraction here is
# the sign-off's, and on layout C's routed database it read setup at SS
# -9.6 ps over 2 endpoints and hold at FF -6.5 ps over 22, exactly the
# sign-off's figures. The margins cover the router's detours after the
# repair, so 5 ps serves.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/final_settings.tcl
source flow/pre_droute.tcl

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set reports $::env(ECO_REPORTS)
file mkdir $reports

set step $::env(ECO_STEP)
set round $::env(ECO_ROUND)

# route step: the open nets in detail, then fillers
if {$step eq "route"} {
  read_db $::env(ECO_IN)
  source flow/route_layers.tcl
  detailed_route -output_drc $reports/eco_drc_$round.rpt -drc_report_iter_step 1 -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  write_db $::env(ECO_OUT)
  exit
}
# apply step: the swap step's list of cell swaps, in order, on $ECO_IN, whose
# wires stay as the router wrote them
if {$step eq "apply"} {
  read_db $::env(ECO_IN)
  set block [ord::get_db_block]
  set db [ord::get_db]
  # The list names instances as the timer does; the database escapes a
  # divider or bracket that is part of a name (the tree's buffers carry
  # their net's name, as in clkbuf_4_7__f_u_covariance\/gclk).
  set index [dict create]
  foreach inst [$block getInsts] {
    set key [string map [list "\\/" "/" "\\\[" "\[" "\\\]" "\]"] [$inst getName]]
    if {[dict exists $index $key]} {
      error "eco: two instances read as $key"
    }
    dict set index $key $inst
  }
  set file [open $::env(ECO_SWAPS)]
  set count 0
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2} {
      error "eco: cannot read swap line: $line"
    }
    lassign $line name master
    set inst [expr {[dict exists $index $name] ? [dict get $index $name] : "NULL"}]
    set new [$db findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
      error "eco: no instance $name or master $master"
    }
    if {![$inst swapMaster $new]} {
      error "eco: $name could not take $master"
    }
    incr count
  }
  close $file
  puts "eco: $count swaps applied"
  write_db $::env(ECO_OUT)
  exit
}
if {$step ne "check" && $step ne "swap"} {
  error "eco: unknown step $step"
}

# The typical corner's libraries are the slow corner's at TT; the SRAM view
# has one corner only.
set typical_libs {}
foreach lib $::env(SLOW_LIB_FILES) {
  set tt [string map {_SS_ _TT_} $lib]
  if {![file exists $tt]} {
    error "eco: no typical library for $lib"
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
read_db $::env(ECO_IN)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
source flow/route_layers.tcl

# The sign-off's via resistances (ohm per cut), which its extraction sets on
# the technology before it runs OpenRCX with the platform's rules.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

proc extract {tag} {
  global reports
  set spef $reports/eco_$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# clock pins over the clock-pin slew limit at TT, and their leaf buffers
source flow/clock_leaf.tcl
set clock_slew_limit 55.0

# Failing counts on the sign-off's terms: setup at the slow corner, hold at
# both, in the functional mode and with the scan enable free (the shift
# mode's scan paths), and slew and capacitance with both test controls free.
proc eco_report {tag} {
  global hold_margin setup_margin clock_slew_limit
  puts "eco: $tag"
  foreach clock {clk fabric_clk} {
    report_clock_slack $clock slow max
    report_clock_slack $clock fast min
    report_clock_slack $clock typical min
    report_clock_slack $clock slow min
  }
  set setup [llength [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1]]
  set hold 0
  foreach corner {fast typical slow} {
    incr hold [llength [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]]
  }
  shift_hold_setup
  foreach corner {fast typical slow} {
    incr hold [llength [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]]
  }
  shift_hold_restore
  unset_case_analysis [get_ports {scan_en test_mode}]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set clock_slew [llength [clock_slew_pins]]
  puts [format "eco: %s: setup endpoints under %s ps %d, hold endpoints under %s ps %d (both modes, three corners), slew %d, capacitance %d, clock pins over %s ps at TT %d" \
    $tag $setup_margin $setup $hold_margin $hold $slew $cap $clock_slew_limit $clock_slew]
  return [expr {$setup + $hold + $slew + $cap + $clock_slew}]
}

# Setup slack at every clock gate's enable at the slow corner, worst first.
proc report_clock_gate_slack {tag} {
  global reports
  set enables [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
  set lines {}
  foreach path [find_timing_paths -path_delay max -scenes slow -to $enables -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    lappend lines [format "%8.1f  %s" [sta::time_sta_ui [$path slack]] [get_full_name [get_property $path endpoint]]]
  }
  set file [open $reports/clock_gate_slack_$tag.txt w]
  puts $file [join $lines "\n"]
  close $file
  puts "eco: $tag: [llength $enables] clock-gate enables, [llength $lines] timed, worst: [lindex $lines 0]"
}

# Base-layer ECO: threshold-voltage swaps, which leave every wire valid
# The kit's L and SL cells have the same outline, pins and obstructions in
# their LEF views (they differ only in the implant layers), so a swap between
# them changes no routing, and the extraction stays valid.
proc vt_partner {master to} {
  if {$to eq "SL" && [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} partner]} {
    return $partner
  }
  if {$to eq "L" && [regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} partner]} {
    return $partner
  }
  return ""
}

# Every swap is kept, in order, for the apply step.
set swaps {}
# A cell is passed as the timer's object, since a tree buffer's name holds
# its net's divider and brackets, which a lookup by name reads as hierarchy.
proc swap_cell {cell master} {
  global swaps
  replace_cell $cell $master
  lappend swaps [list [get_full_name $cell] $master]
}

# the cell that drives a pin's net, or "" for a port
proc net_driver_cell {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}

# Pins over their slew limit with both test controls free, from the timer's
# own report; every violating line must be read.
proc slew_violators {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set count [sta::max_slew_violation_count]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
        error "eco: cannot read slew line: $line"
      }
      lappend pins $name
    }
  }
  if {[llength $pins] != $count} {
    error "eco: read [llength $pins] slew violators, the timer counts $count"
  }
  return $pins
}

# Swap the driver of each pin to SL, the stronger flavour.
proc strengthen_drivers {pins what} {
  set swapped 0
  foreach name $pins {
    set cell [net_driver_cell [get_pins $name]]
    if {$cell eq ""} {
      puts "eco: $what: $name has no driving cell"
      continue
    }
    set master [get_property $cell ref_name]
    set partner [vt_partner $master SL]
    if {$partner eq ""} {
      puts "eco: $what: driver [get_full_name $cell] of $name is $master, no stronger flavour"
      continue
    }
    swap_cell $cell $partner
    puts "eco: $what: [get_full_name $cell] $master to $partner for $name"
    incr swapped
  }
  return $swapped
}

# Worst setup slack through a cell's outputs, in ps.
proc cell_setup_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold endpoints under the margin, at the three corners, in the functional
# mode and with the scan enable free.
proc hold_paths {} {
  global hold_margin
  set paths {}
  foreach free {0 1} {
    if {$free} {
      shift_hold_setup
    }
    foreach corner {fast typical slow} {
      foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
        set cells {}
        set names {}
        foreach point [get_property $path points] {
          set cell [get_cells -quiet -of_objects [get_property $point pin]]
          if {$cell ne "" && [lsearch -exact $names [get_full_name $cell]] < 0} {
            lappend names [get_full_name $cell]
            lappend cells $cell
          }
        }
        lappend paths [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $cells]
      }
    }
    if {$free} {
      shift_hold_restore
    }
  }
  return $paths
}

# Slow the SL cells on failing hold paths to L, where setup keeps its margin.
proc slow_hold_paths {} {
  global setup_margin
  set tried [dict create]
  set swapped 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    set changed 0
    set paths [hold_paths]
    foreach path $paths {
      lassign $path endpoint slack cells
      foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $tried $name]} {
          continue
        }
        dict set tried $name 1
        set master [get_property $cell ref_name]
        set partner [vt_partner $master L]
        if {$partner eq ""} {
          continue
        }
        swap_cell $cell $partner
        if {[cell_setup_slack $cell] < $setup_margin} {
          swap_cell $cell $master
        } else {
          incr changed
        }
      }
    }
    puts "eco: hold pass $pass: [llength $paths] paths under the margin, $changed cells slowed to L"
    incr swapped $changed
    if {$changed == 0} {
      break
    }
  }
  return $swapped
}

# Hold endpoints under 0 ps at the three corners in both modes' hold paths:
# their count, the worst slack in ps, and the paths as (endpoint, startpoint).
proc hold_state {} {
  set count 0
  set worst 1e9
  set paths {}
  foreach free {0 1} {
    if {$free} {
      shift_hold_setup
    }
    foreach corner {fast typical slow} {
      foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        incr count
        set slack [sta::time_sta_ui [$path slack]]
        if {$slack < $worst} {
          set worst $slack
        }
        lappend paths [list [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
      }
    }
    if {$free} {
      shift_hold_restore
    }
  }
  return [list $count $worst $paths]
}

proc setup_count {} {
  global setup_margin
  return [llength [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1]]
}

# The register that has the named pin, then the cells up its clock path
# (buffers, inverters and clock gates, at most $levels of them), or {} for a
# port.
proc clock_path_cells {name levels} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return {}
  }
  set register [get_cells -of_objects $pin]
  set cells [list $register]
  set clock_pin [get_pins -quiet -of_objects $register -filter "lib_pin_name == CLK"]
  for {set level 0} {$level < $levels && [llength $clock_pin] == 1} {incr level} {
    set driver [net_driver_cell $clock_pin]
    if {$driver eq ""} {
      break
    }
    lappend cells $driver
    set ref [get_property $driver ref_name]
    if {[string match "BUF*" $ref] || [string match "INV*" $ref]} {
      set clock_pin [get_pins -quiet -of_objects $driver -filter "lib_pin_name == A"]
    } elseif {[string match "ICG*" $ref]} {
      set clock_pin [get_pins -quiet -of_objects $driver -filter "lib_pin_name == CLK"]
    } else {
      break
    }
  }
  return $cells
}

# Clock-side swaps for the hold endpoints that the data-path swaps left
# failing. On the capturing side the register and the cells up its clock
# path go from L to SL (the clock comes earlier, nearest the register
# first); on the launching side the cells up the clock path go from SL to L
# (the clock comes later). Each swap is kept only if the count of hold
# endpoints under 0 ps falls, or stays and the worst slack rises, with no
# setup endpoint under the margin and no more clock pins over the limit:
# every register below a swapped buffer moves with it, which the count sees.
# Rounds repeat on the endpoints still failing, up to three.
proc clock_hold_swaps {} {
  set tried [dict create]
  set kept 0
  lassign [hold_state] count worst paths
  set clock_pins [llength [clock_slew_pins]]
  puts [format "eco: clock-side hold swaps: %d endpoints under 0 ps, worst %.1f ps" $count $worst]
  for {set round 1} {$round <= 3 && $count > 0} {incr round} {
    set changed 0
    foreach path $paths {
      lassign $path endpoint startpoint
      set candidates {}
      foreach cell [clock_path_cells $endpoint 5] {
        lappend candidates [list $cell SL]
      }
      foreach cell [lrange [clock_path_cells $startpoint 5] 1 end] {
        lappend candidates [list $cell L]
      }
      foreach candidate $candidates {
        lassign $candidate cell to
        set name [get_full_name $cell]
        if {[dict exists $tried $name]} {
          continue
        }
        dict set tried $name 1
        set master [get_property $cell ref_name]
        set partner [vt_partner $master $to]
        if {$partner eq ""} {
          continue
        }
        swap_cell $cell $partner
        lassign [hold_state] new_count new_worst new_paths
        set new_setup [setup_count]
        set new_clock_pins [llength [clock_slew_pins]]
        set better [expr {$new_count < $count || ($new_count == $count && $new_worst > $worst + 0.05)}]
        if {$better && $new_setup == 0 && $new_clock_pins <= $clock_pins} {
          puts [format "eco: clock-side hold swap: %s %s to %s kept: %d endpoints under 0 ps, worst %.1f ps" $name $master $partner $new_count $new_worst]
          set count $new_count
          set worst $new_worst
          incr kept
          incr changed
        } else {
          swap_cell $cell $master
          puts [format "eco: clock-side hold swap: %s %s to %s undone: %d endpoints, worst %.1f ps, setup under the margin %d, clock pins %d" $name $master $partner $new_count $new_worst $new_setup $new_clock_pins]
        }
        if {$count == 0} {
          break
        }
      }
      if {$count == 0} {
        break
      }
    }
    if {$changed == 0} {
      break
    }
    lassign [hold_state] count worst paths
  }
  return $kept
}

# A net's pins as a sorted list, for finding the nets that a repair touched.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc snapshot {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [net_pins $net]
  }
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [list $nets $insts]
}

# Nets whose pins changed, or that reach a cell that moved or was resized.
proc touched_nets {before} {
  lassign $before nets insts
  set block [ord::get_db_block]
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      lappend touched $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set iname [$inst getName]
      if {![dict exists $insts $iname] || [dict get $insts $iname] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend touched $net
        break
      }
    }
  }
  return $touched
}

extract round$round
set failing [eco_report "round $round"]
report_clock_gate_slack round$round
set file [open $reports/round$round.count w]
puts $file $failing
close $file
if {$step eq "swap"} {
  set electrical [strengthen_drivers [slew_violators] slew]
  set clock [strengthen_drivers [lmap item [clock_slew_pins] {get_full_name [lindex $item 0]}] clock]
  set hold [slow_hold_paths]
  set clock_hold [clock_hold_swaps]
  puts "eco: base-layer ECO: $electrical drivers for slew and $clock clock drivers to SL, $hold cells on hold paths to L, $clock_hold clock buffers swapped for hold"
  set failing [eco_report "after the swaps"]
  report_clock_gate_slack swapped
  set file [open $reports/swapped.count w]
  puts $file $failing
  close $file
  # The extraction rewrote every wire's encoding in this session's database
  # (a layout written from it lost 23 wire shapes on their way to the GDS),
  # so the swaps are applied to the routed database in a new process.
  set file [open $::env(ECO_OUT) w]
  foreach swap $swaps {
    puts $file [join $swap " "]
  }
  close $file
  exit
}
if {$failing == 0 || !$::env(ECO_REPAIR)} {
  exit
}

set before [snapshot]
remove_fillers
global_route -start_incremental

# the tree's leaves first, since they move clock arrivals
repair_clock_slew eco_clkbuf

# slew and capacitance with both test controls free, so that the scan
# enable tree and the clock gates' test pins are repaired on routed wires
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -max_passes 10
# hold in the functional mode, then with the scan enable free, at the three
# corners; setup is kept by repair_timing's own setup check
repair_timing -hold -hold_margin $hold_margin
shift_hold_setup
repair_timing -hold -hold_margin $hold_margin
shift_hold_restore

# Only new and resized cells move: the others are locked.
lassign $before nets insts
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $insts $name] && [dict get $insts $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched [touched_nets $before]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: round $round: [llength $touched] nets to route again"
# The reroute allows no congestion, so overflow stops the round (GRT-0116).
global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt
write_db $::env(ECO_OUT)
