# eder_sre clock leaves: clock-pin slew at TT and a buffer for the pins over it
#
# Sourced by flow/droute.tcl (on global-route parasitics) and flow/eco.tcl
# (on the extracted ones).

# Clock pins of registers, clock gates and SRAMs whose slew at TT is over
# $clock_slew_limit (ps), which the caller sets; the sign-off holds clock-pin
# slew at typical to 60 ps for this kit. Needs a corner named typical.
proc clock_sink_pins {} {
  set pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "lib_pin_name == clk"] {
    dict set pins [get_full_name $pin] $pin
  }
  if {[dict size $pins] < 12000} {
    error "eco: only [dict size $pins] clock pins found"
  }
  return [dict values $pins]
}

proc typical_slew {pin} {
  sta::redirect_string_begin
  report_slews -scenes typical $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rmin rmax fmin fmax]} {
    error "eco: cannot read the slew of [get_full_name $pin] from: $text"
  }
  return [expr {max($rmax, $fmax)}]
}

proc clock_slew_pins {} {
  global clock_slew_limit
  set over {}
  foreach pin [clock_sink_pins] {
    # the slowest corner's slew first, as a quick filter
    if {[get_property $pin slew_max] <= $clock_slew_limit} {
      continue
    }
    set slew [typical_slew $pin]
    if {$slew > $clock_slew_limit} {
      lappend over [list $pin $slew]
    }
  }
  return $over
}

# A buffer beside each group of clock pins over the limit on one net, driving
# only them: the tree's branch nets carry some registers directly, and a
# register far along such a net sees the wire's slew.
proc repair_clock_slew {prefix} {
  set groups [dict create]
  foreach item [clock_slew_pins] {
    lassign $item pin slew
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend groups $net $pin
    puts [format "eco: clock pin %s %.1f ps at TT on %s" [get_full_name $pin] $slew $net]
  }
  set count 0
  dict for {net pins} $groups {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set n [llength $pins]
    set location [list [ord::dbu_to_microns [expr {round($x / $n)}]] [ord::dbu_to_microns [expr {round($y / $n)}]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $pins -location $location -buffer_name ${prefix}_$count
    incr count
  }
  puts "eco: $count clock buffers inserted"
}

