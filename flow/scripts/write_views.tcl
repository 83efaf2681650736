# Abstract and timing view of a level, one corner to a session
# (VIEW_CORNER), because with several corners loaded every view gets the slow
# clock to output. The SDC is read without a driving cell, since the level
# above drives the pins from its own tree and launch registers. VIEW_STAGE
# names the database: 6_final with its extracted parasitics, or an earlier
# stage with placement estimates. VIEW_MODE=shift writes the model of the
# shift mode instead.
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set design $::env(DESIGN_NAME)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# The top's SDC names its driving cells whatever VIEW_WITHOUT_DRIVER says, so
# set_driving_cell is made a no-op while the SDC is read.
set ::env(VIEW_WITHOUT_DRIVER) 1
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
rename set_driving_cell view_driving_cell
proc set_driving_cell {args} {}
read_sdc [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(LEVEL_SDC)}]
rename set_driving_cell {}
rename view_driving_cell set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final_$corner.spef
} else {
  estimate_parasitics -placement
}
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
set name [expr {$mode eq "shift" ? "${design}_shift_$corner" : "${design}_$corner"}]
write_timing_model -library_name $name $::env(VIEW_DIR)/$name.lib
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}

# CLOCK INSERTION
# The model's clock tree paths stop at the clock pins of the banks and leave
# out the banks' own trees, so a path that runs into a bank is given the
# latency to the bank's flops instead. It is measured as the model is, without
# derating. With the test pins free, scan_mode's input delay would reach the
# clock pins as data through the root multiplexers, so it is held at 0 here.
if {$stage ne "3_place"} {
  unset_timing_derate
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_mode]
  }
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 5
  set report [sta::redirect_string_end]
  puts $report

  set insertion {}
  set inside {}
  foreach line [split $report \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set port [get_name [lindex [get_property [get_clocks $clock] sources] 0]]
    } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
      set internal {0 0}
    } elseif {[regexp {^\s*(\S+)\s+(\S+) internal clock latency$} $line -> min max]} {
      set internal [list $min $max]
    } elseif {[regexp {^\s*(\S+)\s+(\S+) latency$} $line -> min max]} {
      dict set insertion $port $from,$to [list $min $max]
      dict set inside $port $from,$to $internal
    }
  }

  set model $::env(VIEW_DIR)/$name.lib
  set channel [open $model]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set type ""
  set edited {}
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set sense ""
    }
    regexp {timing_sense : (\w+);} $line -> sense
    regexp {timing_type : (\w+);} $line -> type
    regexp {^\s*cell_(rise|fall)\(} $line -> to
    if {[string match *_clock_tree_path $type] && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
      set from [expr {$sense eq "positive_unate" ? $to : ($to eq "rise" ? "fall" : "rise")}]
      set side [expr {$type eq "min_clock_tree_path" ? 0 : 1}]
      set latency [lindex [dict get $insertion $pin $from,$to] $side]
      set tree [lindex [dict get $inside $pin $from,$to] $side]
      if {abs($value - ($latency - $tree)) > 0.001} {
        error "$name $pin $type $from to $to: the model gives $value ns, the session measures $latency ns with $tree ns inside a bank"
      }
      if {$tree != 0} {
        set line $head[format %.5f $latency]$tail
      }
    }
    lappend edited $line
  }
  set channel [open $model w]
  puts $channel [join $edited \n]
  close $channel
}
