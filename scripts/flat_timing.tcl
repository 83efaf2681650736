set usage "usage: set argv {--corner slow|typ|fast --sdc FILE --top-netlist FILE --bank-netlist FILE\
 (--top-spef FILE --bank-spef FILE | --no-spef) --platform-dir DIR \[--report-dir DIR\]}; source flat_timing.tcl"
set options [dict create --report-dir . --no-spef 0]
set arguments $argv
while {[llength $arguments]} {
  set arguments [lassign $arguments option]
  if {$option eq "--no-spef"} {
    dict set options --no-spef 1
  } elseif {$option in {--corner --sdc --top-netlist --bank-netlist --top-spef --bank-spef --platform-dir --report-dir}
      && [llength $arguments]} {
    set arguments [lassign $arguments value]
    dict set options $option $value
  } else {
    puts $usage
    puts "FAIL: unknown or incomplete option $option"
    exit 1
  }
}
foreach option {--corner --sdc --top-netlist --bank-netlist --platform-dir} {
  if {![dict exists $options $option]} {
    puts $usage
    puts "FAIL: $option is missing"
    exit 1
  }
}
set corner [dict get $options --corner]
set sdc [dict get $options --sdc]
set mode [lindex [split [file rootname [file tail $sdc]] .] end]
set label "${mode}_$corner"
set failures {}

# LIBERTY OF THE CORNER
# The kit holds several voltages per corner; these are the specification's.
set corner_names {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_names $corner]} {
  puts "FAIL: unknown corner $corner"
  exit 1
}
lassign [dict get $corner_names $corner] stdcell_name sram_suffix
set libraries [list [dict get $options --platform-dir]/lib/$stdcell_name.lib]

# The memories are those that the two netlists instantiate
set memories {}
foreach netlist [list [dict get $options --top-netlist] [dict get $options --bank-netlist]] {
  if {![file readable $netlist]} {
    puts "FAIL: netlist $netlist can't be read"
    exit 1
  }
  set file [open $netlist]
  lappend memories {*}[regexp -all -inline {RM_IHPSG13_\w+} [read $file]]
  close $file
}
foreach memory [lsort -unique $memories] {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_$sram_suffix.lib
}
foreach library $libraries {
  read_liberty $library
}

# NETLISTS
# The bank comes from its own netlist, so it links as a module of the top and
# its flops are timed with the top's.
read_verilog [dict get $options --bank-netlist]
read_verilog [dict get $options --top-netlist]
link_design tsr_top
set banks [get_cells -filter "ref_name == tsr_bank" *]
if {![llength $banks]} {
  puts "FAIL: the top netlist holds no bank instance"
  exit 1
}
foreach bank $banks {
  if {![get_property $bank is_hierarchical]} {
    puts "FAIL: [get_full_name $bank] links to a Liberty cell, not to the bank's netlist"
    exit 1
  }
}

# PARASITICS
if {[dict get $options --no-spef]} {
  set parasitics "none (--no-spef)"
} else {
  foreach option {--top-spef --bank-spef} {
    if {![dict exists $options $option] || ![file readable [dict get $options $option]]} {
      puts "FAIL: parasitics missing, $option [expr {[dict exists $options $option] ? [dict get $options $option] : "not given"}]"
      exit 1
    }
  }
  read_spef [dict get $options --top-spef]
  foreach bank $banks {
    read_spef -path [get_full_name $bank] [dict get $options --bank-spef]
  }
  set parasitics "[file tail [dict get $options --top-spef]] and [file tail [dict get $options --bank-spef]] in [llength $banks] banks"
}

# CONSTRAINTS
# The test pins are held as the mode holds them, as at sign-off
unset -nocomplain ::env(SCAN_PINS_FREE)
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  puts "FAIL: $sdc can't be read: $message"
  exit 1
}
set_propagated_clock [all_clocks]

# TIMING
# Setup is signed off at the slow corner only, hold at every corner.
file mkdir [dict get $options --report-dir]
set report [dict get $options --report-dir]/flat_$label.rpt
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
set lines {}
lappend lines "flat timing of tsr_top, mode $mode, corner $corner, parasitics $parasitics"
lappend lines [format "%-6s %10s %12s %10s" check "WNS ns" "TNS ns" failing]
close [open $report w]
foreach check $checks {
  set name [expr {$check eq "max" ? "setup" : "hold"}]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
  set failing [sta::endpoint_violation_count $check]
  lappend lines [format "%-6s %10.3f %12.3f %10d" $name $worst $total $failing]
  if {$worst < 0.0} {
    lappend failures [format "%s WNS %.3f ns at %s in %s, %d failing endpoints" $name $worst $corner $mode $failing]
  }
  report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {input_pin slew capacitance fanout} -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -violators >> $report

# VERDICT
foreach line $lines {
  puts $line
}
foreach check $checks {
  puts "worst [expr {$check eq "max" ? "setup" : "hold"}] endpoints:"
  report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end
}
puts "paths in $report"
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "FAIL: flat timing in $mode at $corner"
  exit 1
}
if {[dict get $options --no-spef]} {
  puts "PASS without parasitics: flat timing in $mode at $corner, a development figure only"
} else {
  puts "PASS: flat timing in $mode at $corner"
}
exit 0
