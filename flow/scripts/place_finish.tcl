# SETUP REPAIR
# The stock placement step repairs only slew, capacitance and fanout. Setup
# is repaired here at the slow corner, before the tree, so that the placed
# database already shows the slack of the logic; hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# PLACEMENT CHECKS
# The flow stops here on an unconstrained endpoint, a constraint that matches
# nothing, an illegal placement or an unconnected supply. The level's own SDC
# is read again, so that every name in it is looked up in the placed netlist.
set messages ""
foreach {stem command} [list \
    sdc [list read_sdc $::env(LEVEL_SDC)] \
    setup {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}] {
  set listing_file [file join $::env(LOG_DIR) placement_checks_$stem.txt]
  tee -file $listing_file $command
  set handle [open $listing_file]
  append messages [read $handle]
  close $handle
}

# check_setup also lists the reset pins of a hardened bank, whose only check
# is the set_max_delay bound that the bank's own view carries. An endpoint on
# that list counts as constrained only if a timed path with a finite slack
# ends there.
set problems {}
set listing ""
foreach line [split $messages "\n"] {
  if {[regexp {unconstrained endpoints} $line]} {
    set listing endpoints
    continue
  }
  if {$listing eq "endpoints" && [regexp {^\s+(\S+)$} $line -> pin]} {
    set ends [find_timing_paths -to [get_pins $pin] -path_delay max]
    if {[llength $ends] == 0} {
      lappend problems "unconstrained endpoint $pin"
    }
    continue
  }
  set listing ""
  if {[regexp {not found|unclocked|multiple clocks|combinational loop|generated clock} $line]} {
    lappend problems $line
  }
}

if {[catch {check_placement -verbose} violations] || ($violations ne "" && $violations > 0)} {
  lappend problems "placement: $violations"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "supply $net: $message"
  }
}

if {[llength $problems] > 0} {
  error "placement checks failed:\n[join $problems \n]"
}
