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

# REGISTERS
# Flat timing judges the paths that the hierarchy changes: register to
# register, within the banks, within the top and across the bank boundary.
# Clock gates capture like registers, so their enable and test pins count as
# register data pins.
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]
lappend capture {*}[get_pins -of_objects $gates -filter "direction == input && lib_pin_name != CLK"]
set latch_names [lmap cell [all_registers -level_sensitive -cells] {get_full_name $cell}]
set latches [llength $latch_names]
set sram_count 0
set flops 0
set bank_flops 0
foreach cell [all_registers -cells] {
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    incr sram_count
  } elseif {[get_full_name $cell] ni $latch_names} {
    incr flops
    if {[string match u_bank*/* [get_full_name $cell]]} {
      incr bank_flops
    }
  }
}
if {[llength $memories] && !$sram_count} {
  puts "FAIL: the netlists instantiate SRAMs, but none is a register to the timer"
  exit 1
}
if {!$flops || !$bank_flops} {
  puts "FAIL: no register found [expr {$flops ? "in the banks" : "at all"}]"
  exit 1
}
set register_line [format "registers: %d flops (%d in %d banks), %d latches, %d SRAMs, %d clock gates" \
  $flops $bank_flops [llength $banks] $latches $sram_count [llength $gates]]

# PORT PATHS
# Port budgets follow at_mean_arrival, the mean clock arrival over every
# register of the clock. In the flat netlist that mean takes in the banks'
# flops, about 1.9 ns later than the top's own, so every port budget moves.
# Port paths are therefore counted and reported here but not judged. Each
# level signs them off at its own ports.
proc port_paths {check limit launch} {
  set count 0
  set failing 0
  set worst {}
  foreach selection [list [list -from [all_inputs -no_clocks]] [list -from $launch -to [all_outputs]]] {
    foreach path_end [find_timing_paths -path_delay $check {*}$selection \
        -group_path_count $limit -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$path_end slack]]
      incr count
      if {$slack < 0.0} {
        incr failing
      }
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [$path_end pin]] \
          [get_full_name [sta::path_end_property $path_end startpoint]]]
      }
    }
  }
  return [list $count $failing $worst]
}

# TIMING
# Setup is signed off at the slow corner only, hold at every corner. The path
# ends that find_timing_paths returns are freed by the next search, so each
# list is read out before the next call.
file mkdir [dict get $options --report-dir]
set report [dict get $options --report-dir]/flat_$label.rpt
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
set limit [sta::endpoint_count]
set lines {}
set port_lines {}
lappend lines "flat timing of tsr_top, mode $mode, corner $corner, parasitics $parasitics"
lappend lines $register_line
lappend lines "register to register paths, judged"
lappend lines [format "%-6s %10s %12s %10s" check "WNS ns" "TNS ns" failing]
lappend port_lines "port paths, information only: their budgets are signed off at each level's own ports"
lappend port_lines [format "%-6s %10s %10s %10s  %s" check paths failing "worst ns" "worst path"]
set file [open $report w]
puts $file "flat timing of tsr_top, mode $mode, corner $corner, parasitics $parasitics"
puts $file $register_line
close $file
foreach check $checks {
  set name [expr {$check eq "max" ? "setup" : "hold"}]

  set worst ""
  foreach path_end [find_timing_paths -path_delay $check -from $launch -to $capture \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    lappend lines [format "%-6s %10s %12s %10s" $name - - -]
    lappend failures "no register to register $name path found at $corner in $mode"
    continue
  }

  set negative [dict create]
  foreach path_end [find_timing_paths -path_delay $check -from $launch -to $capture \
      -group_path_count $limit -endpoint_path_count 1 -slack_max 0.0] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set pin [get_full_name [$path_end pin]]
    if {$slack < 0.0 && (![dict exists $negative $pin] || $slack < [dict get $negative $pin])} {
      dict set negative $pin $slack
    }
  }
  set total 0.0
  foreach slack [dict values $negative] {
    set total [expr {$total + $slack}]
  }
  set failing [dict size $negative]
  lappend lines [format "%-6s %10.3f %12.3f %10d" $name $worst $total $failing]
  if {$worst < 0.0} {
    lappend failures [format "%s WNS %.3f ns register to register at %s in %s, %d failing endpoints" \
      $name $worst $corner $mode $failing]
  }

  lassign [port_paths $check $limit $launch] count port_failing port_worst
  if {[llength $port_worst]} {
    lassign $port_worst slack endpoint startpoint
    lappend port_lines [format "%-6s %10d %10d %10.3f  %s to %s" $name $count $port_failing $slack $startpoint $endpoint]
  } else {
    lappend port_lines [format "%-6s %10d %10d %10s" $name 0 0 -]
  }

  set file [open $report a]
  puts $file "\n$name, register to register"
  close $file
  report_checks -path_delay $check -from $launch -to $capture -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {input_pin slew capacitance fanout} -digits 3 >> $report
  set file [open $report a]
  puts $file "\n$name, worst port paths, not judged"
  close $file
  report_checks -path_delay $check -from [all_inputs -no_clocks] -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack -digits 3 >> $report
  report_checks -path_delay $check -from $launch -to [all_outputs] -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -violators >> $report

# LOCKUP LATCHES
# Each bank chain's lockup latch opens half a period away from the bank's
# falling-edge head flop. A latch that opens on the head flop's own edge races
# the bank's later tree, and its hold slack stays far under a quarter of the
# scan_clk period even where delay cells have repaired it.
if {$mode eq "shift"} {
  set lockup_bar [expr {[get_property [get_clocks scan_clk] period] / 4.0}]
  set bank_names [lmap bank $banks {get_full_name $bank}]
  set bank_inputs 0
  foreach bank $bank_names {
    incr bank_inputs [llength [get_pins $bank/scan_in*]]
  }
  set lockup_names {}
  foreach cell [all_registers -level_sensitive -cells] {
    if {[string match scan_lockup_* [get_full_name $cell]]} {
      lappend lockup_names [get_full_name $cell]
    }
  }
  set lockup_names [lsort -dictionary $lockup_names]
  lappend lines [format "lockup latches into the bank chains, hold judged at %.1f ns" $lockup_bar]
  lappend lines [format "  %-16s %10s  %s" latch "slack ns" "head flop"]
  if {[llength $lockup_names] != $bank_inputs || !$bank_inputs} {
    lappend failures "[llength $lockup_names] lockup latches for $bank_inputs bank scan inputs"
  }
  foreach name $lockup_names {
    set worst {}
    foreach path_end [find_timing_paths -path_delay min -from [get_cells $name] \
        -group_path_count 10 -endpoint_path_count 1] {
      set endpoint [get_full_name [$path_end pin]]
      if {[lindex [split $endpoint /] 0] ni $bank_names} continue
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack $endpoint]
      }
    }
    if {![llength $worst]} {
      lappend lines [format "  %-16s %10s  none" $name -]
      lappend failures "$name reaches no bank flop at $corner in shift"
      continue
    }
    lassign $worst slack endpoint
    lappend lines [format "  %-16s %10.3f  %s" $name $slack $endpoint]
    if {$slack < $lockup_bar} {
      lappend failures [format "lockup hold %.3f ns from %s to %s at %s in shift, under %.1f ns" \
        $slack $name $endpoint $corner $lockup_bar]
    }
  }
  if {[llength $lockup_names]} {
    set file [open $report a]
    puts $file "\nhold, lockup latches into the bank chains"
    close $file
    report_checks -path_delay min -from [get_cells $lockup_names] -group_path_count 4 -endpoint_path_count 1 \
      -sort_by_slack -fields {input_pin slew capacitance fanout} -digits 3 >> $report
  }
}

# VERDICT
foreach line [concat $lines $port_lines] {
  puts $line
}
foreach check $checks {
  puts "worst [expr {$check eq "max" ? "setup" : "hold"}] endpoints, register to register:"
  report_checks -path_delay $check -from $launch -to $capture -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -format end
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
  puts "PASS: flat timing in $mode at $corner, register to register[expr {$mode eq "shift" ? " and lockup latches" : ""}]"
}
exit 0
