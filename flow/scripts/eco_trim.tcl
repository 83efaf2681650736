# HOLD BUFFER TRIM
# Hold buffers that were inserted while a clock was late, or for a port
# budget that has since moved, keep far more hold slack than they need. Each
# one goes where its worst hold path, less its own delay, keeps the trim
# margin at both corners in both modes. The func session (this one, sourced
# by eco_hold.tcl with ECO_EDIT_ONLY) times itself after every removal; shift
# is timed once, in a session of its own that runs this file with
# TRIM_SHIFT_OUT set, and each removal is charged to the endpoint of the
# shift path that it sat on. The shift and func passes that follow repair on
# a fresh extraction whatever the estimate missed.

# Worst hold path through a buffer at one corner: slack, endpoint and the
# buffer's own delay on the earliest edge, in ns; empty where none is timed
proc worst_hold {name corner} {
  set ends [find_timing_paths -path_delay min -through [get_pins $name/X] -scenes $corner \
    -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set delay ""
  foreach edge {rise fall} {
    set input [earliest_arrival [get_pins $name/A] $edge $corner]
    set output [earliest_arrival [get_pins $name/X] $edge $corner]
    if {$input ne "" && $output ne ""} {
      set step [expr {$output - $input}]
      set delay [expr {$delay eq "" ? $step : min($delay, $step)}]
    }
  }
  if {$delay eq ""} {
    error "no arrival at $name at $corner"
  }
  return [list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] [sta::time_sta_ui $delay]]
}

proc earliest_arrival {pin edge corner} {
  set earliest ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne $corner} continue
    set arrival [$path arrival]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  $paths finish
  return $earliest
}

proc hold_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# SHIFT SESSION
if {[info exists ::env(TRIM_SHIFT_OUT)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_route.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TRIM_SPEF_STEM)_$corner.spef
  }
  set ::clock_tree_built 1
  source $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -min
  set file [open $::env(TRIM_SHIFT_OUT) w]
  foreach name [hold_buffers] {
    foreach corner $::env(CORNERS) {
      puts $file [list $name $corner {*}[worst_hold $name $corner]]
    }
  }
  close $file
  exit
}

# SHIFT SLACKS
source [file join [file dirname [info script]] edit_procs.tcl]
set trim_margin [expr {$::env(HOLD_SLACK_MARGIN) + 0.1}]
set shift_file $::env(RESULTS_DIR)/5_4_eco_trim_shift.txt
file delete $shift_file
set ::env(TRIM_SHIFT_OUT) $shift_file
set ::env(TRIM_SPEF_STEM) $spef_stem
exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
unset ::env(TRIM_SHIFT_OUT)
set shift {}
set file [open $shift_file]
foreach line [split [string trim [read $file]] "\n"] {
  dict set shift [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
}
close $file

# CANDIDATES
# Taken from the most slack down, by the least slack of either mode
set candidates {}
foreach name [hold_buffers] {
  set least ""
  foreach corner $::env(CORNERS) {
    set func [worst_hold $name $corner]
    if {![dict exists $shift $name $corner]} {
      error "$name missing from the shift session"
    }
    foreach timing [list $func [dict get $shift $name $corner]] {
      if {[llength $timing] && ($least eq "" || [lindex $timing 0] < $least)} {
        set least [lindex $timing 0]
      }
    }
  }
  if {$least ne ""} {
    lappend candidates [list $least $name]
  }
}

# REMOVAL
# A buffer between two ports stays, since both its nets carry one.
set charged {}
set removed 0
set kept_port 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate least name
  if {$least < $trim_margin} break
  set inst [$block findInst $name]
  if {[llength [[[$inst findITerm X] getNet] getBTerms]] && [llength [[[$inst findITerm A] getNet] getBTerms]]} {
    incr kept_port
    continue
  }
  set fits 1
  set delays {}
  foreach corner $::env(CORNERS) {
    set func [worst_hold $name $corner]
    lassign [dict get $shift $name $corner] shift_slack shift_end
    set delay [expr {[llength $func] ? [lindex $func 2] : 0.0}]
    if {[llength $func] && [lindex $func 0] - $delay < $trim_margin} {
      set fits 0
    }
    if {$shift_slack ne ""} {
      if {![llength $func]} {
        set delay [lindex [dict get $shift $name $corner] 2]
      }
      set spent [expr {[dict exists $charged $shift_end $corner] ? [dict get $charged $shift_end $corner] : 0.0}]
      if {$shift_slack - $spent - $delay < $trim_margin} {
        set fits 0
      }
    }
    dict set delays $corner [list $shift_end $delay]
  }
  if {!$fits} continue
  dict for {corner entry} $delays {
    lassign $entry shift_end delay
    if {$shift_end eq ""} continue
    set spent [expr {[dict exists $charged $shift_end $corner] ? [dict get $charged $shift_end $corner] : 0.0}]
    dict set charged $shift_end $corner [expr {$spent + $delay}]
  }
  bypass $inst
  incr removed
}
puts "Hold buffers removed: $removed of [llength $candidates] timed, trim margin $trim_margin ns; $kept_port kept between ports"
