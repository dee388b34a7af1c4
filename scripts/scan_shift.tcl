# Scan-inserted netlist and chain table of the placed eder_sre, for scan_shift.sh

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set database [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$flow_dir/placed.odb"}]
set out_dir [expr {[info exists ::env(DFT_DIR)] ? $::env(DFT_DIR) : "build/dft"}]
file mkdir $out_dir
read_db $database
set block [ord::get_db_block]

# netlist
# Taps and fillers have no function, so they stay out of the netlist.
set physical {}
foreach lib [[$block getDataBase] getLibs] {
  foreach cell [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/eder_sre_scan.v

# The next scan input or scan_out port on a net, through buffers and inverters.
# Returns the kind, the object and the number of inverters passed on the way.
# A flop's output also feeds its functional logic, and repair puts buffers on
# either branch, so every buffer and inverter branch is searched, and more than
# one scan input or port reached is an error.
proc next_link {net {inversions 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set link [next_link $output [expr {$inversions + [string match INV* $master]}]]
        if {[lindex $link 0] ne "none"} {
          lappend found $link
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "[$net getName] reaches [llength $found] scan inputs or ports"
  }
  if {[llength $found] == 0} {
    return [list none NULL $inversions]
  }
  return [lindex $found 0]
}

# chain table
# Each chain is walked from scan_in to scan_out. Every SDFH inverts, so the
# parity counts the flops and any inverter between them.
set table [open $out_dir/scan_chains.txt w]
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
for {set k 0} {$k < 16} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_in\[$k\] is not connected"
  }
  lassign [next_link [$port getNet]] kind link inversions
  set length 0
  while {$kind eq "flop" && $length <= $scan_total} {
    incr length
    incr inversions
    lassign [next_link [[$link findITerm QN] getNet]] kind link extra
    incr inversions $extra
  }
  if {$kind ne "port" || [$link getName] ne "scan_out\[$k\]"} {
    error "chain $k does not reach scan_out\[$k\]"
  }
  puts $table "$k $length [expr {$inversions % 2}]"
  puts "chain $k: $length flops, [expr {$inversions % 2 ? "inverting" : "non-inverting"}]"
}
close $table
