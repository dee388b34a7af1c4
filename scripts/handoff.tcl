# Hand-off views of the routed eder_sre: extracted SPEF, or a Liberty timing
# model at one corner
#
# HANDOFF_STEP = spef: extracts the routed database $HANDOFF_DB with the
#   platform's OpenRCX rules and writes $HANDOFF_DIR/eder_sre.spef.
# HANDOFF_STEP = liberty: reads that SPEF and writes the timing model of the
#   functional mode at HANDOFF_CORNER (slow or fast) to
#   $HANDOFF_DIR/eder_sre_<corner>.lib.
#
# Each Liberty view is written in a session with its own corner's cells only:
# with both corners loaded, a fast view can take the slow corner's clock to
# output and hide hold misses at the top. constraints/func.sdc sets no driving
# cell, so no input's arcs carry a driver's delay.

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
source $flow_dir/settings.tcl
source $flow_dir/final_settings.tcl
set out $::env(HANDOFF_DIR)
file mkdir $out

switch -- $::env(HANDOFF_STEP) {
  spef {
    read_db $::env(HANDOFF_DB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/eder_sre.spef
    puts "handoff: wrote $out/eder_sre.spef"
  }
  liberty {
    set corner $::env(HANDOFF_CORNER)
    switch -- $corner {
      slow {set libs $::env(SLOW_LIB_FILES)}
      fast {set libs $::env(FAST_LIB_FILES)}
      default {error "handoff: HANDOFF_CORNER is slow or fast, not $corner"}
    }
    foreach lib $libs {
      read_liberty $lib
    }
    read_db $::env(HANDOFF_DB)
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    read_spef $out/eder_sre.spef
    # Every driven net must carry extracted parasitics; a report that does
    # not parse stops the view too.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    puts $annotation
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      error "handoff: the parasitic annotation report did not parse"
    }
    # Drivers that reach no load have no wire to extract: the tree's dummy
    # loads and outputs that synthesis left unread. Any other is an error.
    set block [ord::get_db_block]
    set listed 0
    set loaded {}
    foreach line [split $annotation "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      incr listed
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "handoff: unannotated driver $name is not in the database"
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend loaded $name
      }
    }
    if {$listed != $unannotated} {
      error "handoff: $unannotated unannotated drivers reported, $listed listed"
    }
    if {[llength $loaded]} {
      error "handoff: [llength $loaded] drivers with loads have no extracted parasitics, first [lindex $loaded 0]"
    }
    puts "handoff: $unannotated unannotated drivers, none with a load"
    write_timing_model -library_name eder_sre_$corner -cell_name eder_sre $out/eder_sre_$corner.lib
    puts "handoff: wrote $out/eder_sre_$corner.lib"
  }
  default {
    error "handoff: HANDOFF_STEP is spef or liberty, not $::env(HANDOFF_STEP)"
  }
}
