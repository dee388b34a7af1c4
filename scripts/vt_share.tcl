# SLVT share of the standard cells (taps, fillers and decaps left out), against the specification's 28%

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/placed.odb"}]
read_db $database

set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master]
      || [string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  incr total
  if {[string match *_SL $master]} {
    incr slvt
  }
}
if {$total == 0} {
  puts "FAIL slvt-share: no standard cells in $database"
  exit 1
}
set share [expr {100.0 * $slvt / $total}]
if {$share > 28.0} {
  puts [format "FAIL slvt-share: %.1f%% of %d cells, limit 28%%" $share $total]
  exit 1
}
puts [format "PASS slvt-share: %.1f%% of %d cells, limit 28%%" $share $total]
