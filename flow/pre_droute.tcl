# eder_sre edits on the global-routed database before detailed routing
#
# Sourced by flow/droute.tcl inside its incremental global route, with the
# functional SDC read and global-route parasitics estimated. Each proc
# prints what it changed. New and resized cells are legalized and their nets
# routed again by the caller.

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

# Instances that drive a net: the first output pin's instance, or "".
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Port buffers on the scan outputs
# Stitching connects each scan_out port to its chain's last flop and drops the
# port buffer that buffer_ports gave the tied output. The first whole sign-off
# run found 11 of the 16 scan outputs driven by their flop with no buffer
# between (electrical, port buffers). Each such port gets a BUFx2, placed by
# insert_buffer next to its flop.
proc buffer_scan_outputs {} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "pre-droute: [$bterm getName] has no driver"
    }
    if {[string match {BUF*} [[$driver getMaster] getName]]} {
      continue
    }
    regsub -all {[\[\]]} [$bterm getName] _ suffix
    # the net by its driver pin in the timing graph: names with brackets do
    # not survive a lookup by name
    set port [get_ports [$bterm getName]]
    set driver_pin ""
    foreach object [get_fanin -to $port -flat -pin_levels 1] {
      if {[get_full_name $object] ne [get_full_name $port] && [get_property $object direction] eq "output"} {
        set driver_pin $object
      }
    }
    if {$driver_pin eq ""} {
      error "pre-droute: no driver pin found for [$bterm getName]"
    }
    set sta_net [get_nets -of_objects $driver_pin]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_full_name $sta_net] \
      -buffer_name port_buffer_$suffix
    incr added
  }
  puts "pre-droute: $added scan output port buffers inserted"
}

# Registers on the data ports
# Clock pins of the flops whose D pin is reached from a cap_*, pk_* or det_*
# input port, or whose output reaches such an output port, through buffers
# only (port buffers and hold buffers). Found in the timing graph, as STA
# pins.
# Clock pins of the port registers, found by a timing query: the registers
# that end a path from an input port or start a path to an output port,
# through any logic, as the sign-off counts them (scan outputs included). A search along
# buffers only, used on layouts B and C, found 66 of the sign-off's 130.
proc register_clock_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  foreach clock [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"] {
    if {[get_property $clock is_register_clock]} {
      return $clock
    }
  }
  return ""
}

# Port registers of one clock, by their clock pins.
proc port_register_clock_pins {clock} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set clock_pins {}
  foreach path [find_timing_paths -path_delay max -from $inputs -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [register_clock_pin [get_property $path endpoint]]
    if {$pin ne ""} {
      lappend clock_pins [get_full_name $pin]
    }
  }
  foreach path [find_timing_paths -path_delay max -from [get_clocks $clock] -to $outputs -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set pin [register_clock_pin [get_property $path startpoint]]
    if {$pin ne ""} {
      lappend clock_pins [get_full_name $pin]
    }
  }
  set result {}
  foreach name [lsort -unique $clock_pins] {
    lappend result [get_pins $name]
  }
  return $result
}

# Late arrival of the rising clock edge at a clock pin, in ps.
proc clock_pin_arrival {pin} {
  set worst ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL"} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$worst eq "" || $arrival > $worst} {
        set worst $arrival
      }
    }
  }
  if {$worst eq ""} {
    error "pre-droute: no clock arrival at [get_full_name $pin]"
  }
  return $worst
}

# Port-register skew
# The sign-off bounds the spread of the port registers' clock arrivals around
# their mean (5% of the period, 47.05 ps at SS). The tree does not balance
# them as a group: in the first whole run one register, u_capture/beat_dir,
# was clocked 56.8 ps before the mean. A register more than 35 ps early
# here gets a BUFx2 of its own ahead of its clock pin, which adds about 20 ps;
# the caller repeats the round, so that one far ahead gets a chain.
set ::port_skew_buffers 0
proc delay_early_port_registers {{delay 1}} {
  # arrivals are found by a timing query, not by the path lookup below
  report_worst_slack -max
  set delayed 0
  foreach clock {clk fabric_clk} {
    set pins [port_register_clock_pins $clock]
    if {[llength $pins] == 0} {
      error "pre-droute: no port registers of $clock found"
    }
    set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
    set total 0.0
    set arrivals {}
    foreach pin $pins {
      set arrival [clock_pin_arrival $pin]
      lappend arrivals [list $pin $arrival]
      set total [expr {$total + $arrival}]
    }
    set mean [expr {$total / [llength $pins]}]
    foreach item $arrivals {
      lassign $item pin arrival
      set early [expr {$mean - $arrival}]
      if {$delay && $early > 35.0} {
        set name [get_full_name $pin]
        # insert_buffer legalizes the new buffer at once: the caller runs
        # detailed_placement first, without which the placer's grid is empty
        # and insert_buffer crashed (pointOffMacro, SIGFPE).
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
          -buffer_name port_skew_buffer_$::port_skew_buffers -net_name port_skew_clk_$::port_skew_buffers
        puts [format "pre-droute: %s clocked %.1f ps before the mean of %d %s port registers (%.1f ps), delayed" $name $early [llength $pins] $clock $mean]
        incr delayed
        incr ::port_skew_buffers
      }
    }
    set spread [lsort -real [lmap item $arrivals {expr {[lindex $item 1] - $mean}}]]
    set worst [expr {max(-[lindex $spread 0], [lindex $spread end])}]
    puts [format "pre-droute: %s: %d port registers, mean clock arrival %.1f ps at the slow corner, from %.1f to %+.1f ps around it; margin %.1f ps to the limit of %.2f ps" \
      $clock [llength $pins] $mean [lindex $spread 0] [lindex $spread end] [expr {$limit - $worst}] $limit]
  }
  puts "pre-droute: $delayed port registers delayed"
  return $delayed
}

# The functional SDC turned to the shift mode's hold paths, so that one
# session repairs both modes:
# - scan_en free: its port to the SE pins, with the same 0 ns minimum input
#   delay as the shift SDC;
# - test_mode free, with its own paths false (it is constant in both modes),
#   so that the reset synchronizers' bypass is timed: in the shift mode rst_n
#   reaches the first stage of the compute two-flop stage directly. Set high
#   on top of the functional SDC instead, test_mode left only fabric_clk's
#   endpoints timed (5 of 524 in a trial on layout D's checkpoint), which was
#   not traced;
# - the shift SDC's one hold exception that the functional SDC lacks:
#   fabric_rst_n into the clk domain's two-flop stage, asynchronous by design;
# - no setup check from scan_en: at the functional period the enable would
#   have 517 ps for a tree that the shift SDC gives 6 ns (10 ns less its 4 ns
#   input budget), and the repair would refuse the hold buffers that its SE
#   pins need. The sign-off times that setup in the shift mode.
# Hold does not depend on the clock periods, which are the only other
# difference between the two SDCs' hold checks.
proc shift_hold_setup {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -from [get_ports test_mode]
  set_false_path -hold -from [get_ports fabric_rst_n] -to [get_pins u_fabric_reset_2ff_clk/meta*/D]
  set_false_path -setup -from [get_ports scan_en]
}

# Back to the functional SDC's hold paths. The two false paths stay, and
# neither is timed in the functional mode: scan_en and test_mode are held
# constant there.
proc shift_hold_restore {} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Extra hold margins per register from flow/hold_margins.txt (generated by
# scripts/hold_margins.py from a sign-off run and the global-route slacks of
# the same layout): each register's clock pin gets the clock's hold
# uncertainty plus its extra margin. A pin's uncertainty replaces the
# clock's for both checks, so the setup uncertainty is set again with it.
proc apply_hold_margins {file sdc} {
  set clock_uncertainty [dict create]
  set in [open $sdc]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) \[get_clocks (\S+)\]$} $line -> check value clock]} {
      dict set clock_uncertainty $clock $check $value
    }
  }
  close $in
  # every register's clock pin and clock first, then the constraints, so
  # that the timer is not updated between them
  set margins {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double [lindex $line 1]]} {
      error "hold margins: cannot read line: $line"
    }
    lassign $line name extra
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      error "hold margins: no register $name"
    }
    # registers and clock gates clock on CLK, the SRAM macro on clk
    set clock_pins [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $clock_pins] == 0} {
      set clock_pins [get_pins -quiet -of_objects $cell -filter "lib_pin_name == clk"]
    }
    if {[llength $clock_pins] != 1} {
      error "hold margins: $name has [llength $clock_pins] clock pins"
    }
    set clocks [get_property $clock_pins clocks]
    if {[llength $clocks] != 1} {
      error "hold margins: $name is clocked by [llength $clocks] clocks"
    }
    set clock [get_name $clocks]
    if {![dict exists $clock_uncertainty $clock setup] || ![dict exists $clock_uncertainty $clock hold]} {
      error "hold margins: no uncertainty for clock $clock in $sdc"
    }
    lappend margins [list $clock_pins [dict get $clock_uncertainty $clock setup] [expr {[dict get $clock_uncertainty $clock hold] + $extra}]]
  }
  close $in
  foreach item $margins {
    lassign $item pin setup hold
    set_clock_uncertainty -setup $setup $pin
    set_clock_uncertainty -hold $hold $pin
  }
  puts "hold margins: [llength $margins] registers with an extra hold margin"
  return [llength $margins]
}

# Nets of the test controls' buffer trees (scan_en and test_mode, each from
# its port through buffers) whose slowest load pin is over $limit ps at the
# slow corner on global-route parasitics, with both controls free.
proc slow_test_nets {limit} {
  set found {}
  set seen [dict create]
  set queue {}
  foreach port {scan_en test_mode} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "pre-droute: no net on port $port"
    }
    lappend queue [get_nets [[$bterm getNet] getName]]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set worst 0.0
    foreach pin $loads {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
      set cell [get_cells -of_objects $pin]
      if {[string match "BUF*" [get_property $cell ref_name]]} {
        lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    if {$worst > $limit} {
      lappend found [list $net $worst]
    }
  }
  return $found
}

# Each such net's loads in two groups, split at the median along the longer
# side of their bounding box, each group driven by a new buffer at its centre.
# Layout D's routed test_mode nets read 8 to 13% more slew at the sign-off
# than on global-route parasitics before routing (wire9083/A 314.6 against
# 341.4 ps), after a repair_design with 20% of slew margin had left them
# between 250 and 315 ps: the repair checks the driver's slew, and these
# nets' slew is the wire's, from BUFx24 drivers over 95 to 110 um.
proc split_slow_test_nets {limit} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set count 0
  foreach item [slow_test_nets $limit] {
    lassign $item net worst
    set name [get_full_name $net]
    set points {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
    }
    set xs [lsort -integer [lmap p $points {lindex $p 0}]]
    set ys [lsort -integer [lmap p $points {lindex $p 1}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    puts [format "pre-droute: test control net %s: %d loads, slowest %.1f ps, split in two" $name [llength $sorted] $worst]
    foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
      if {[llength $group] == 0} {
        continue
      }
      set x 0
      set y 0
      foreach p $group {
        incr x [lindex $p 0]
        incr y [lindex $p 1]
      }
      set n [llength $group]
      set location [list [ord::dbu_to_microns [expr {$x / $n}]] [ord::dbu_to_microns [expr {$y / $n}]]]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $name -load_pins [lmap p $group {lindex $p 2}] -location $location -buffer_name droute_testbuf_$count
      incr count
    }
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  puts "pre-droute: $count test control buffers inserted"
  return $count
}
