# Probe for the scan-chain check of scripts/check_floorplan.tcl: a copy of the
# database with one chain cut. The check must fail on it.
#
# Reads $PROBE_IN, cuts the link into the SI pin of the 100th flop of chain 3
# (counted from scan_in[3], through buffers as the check counts) and writes
# $PROBE_OUT.

read_db $::env(PROBE_IN)
set block [ord::get_db_block]

proc next_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

set flop [next_flop [[$block findBTerm "scan_in\[3\]"] getNet]]
for {set i 1} {$i < 100 && $flop ne "NULL"} {incr i} {
  set flop [next_flop [[$flop findITerm QN] getNet]]
}
if {$flop eq "NULL"} {
  error "probe: chain 3 has fewer than 100 flops"
}
[$flop findITerm SI] disconnect
puts "probe: SI of [$flop getName] disconnected"
write_db $::env(PROBE_OUT)
