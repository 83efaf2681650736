# SCAN CHAINS
# After global placement, before repair, the top's chains are stitched by
# location. Chain 4b+k runs from scan_in[4b+k] through a lockup latch into
# chain k of bank b, and leaves the bank through one clk_dsp flop near its
# pins to scan_out[4b+k]. The top's own flops form chains 16 to 23, each inside one
# clock tree, falling-edge flops first.
source [file join [file dirname [info script]] scan_procs.tcl]
set block [ord::get_db_block]
set bank_chains 4
set own_first 16
set own_chains 8

# Flops by tree
set roots [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_mux2* $master] && [string match *u_clock_mux_* [$inst getName]]} {
    regexp {u_clock_mux_([a-z]+)} [$inst getName] -> domain
    dict set roots [$inst getName] $domain
  }
}
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
  lassign [clock_root $inst CLK] root inverted
  if {![dict exists $roots $root]} {
    error "[$inst getName] is clocked from $root, not from a clock multiplexer"
  }
  dict lappend flops [dict get $roots $root] [list $inst $inverted]
}
set dsp_root [[[$block findInst [lindex [dict keys $roots] [lsearch [dict values $roots] dsp]]] findITerm X] getNet]

# BANK CHAINS
# The exit flop of each bank chain is the rising-edge clk_dsp flop nearest to
# the bank's scan_out pin.
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set exits {}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tsr_bank"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort $banks]
if {[llength $banks] != 4} {
  error "expected four banks, found [llength $banks]"
}
foreach bank_name $banks {
  regexp {([0-9]+)$} $bank_name -> bank
  set bank_inst [$block findInst $bank_name]
  for {set chain 0} {$chain < $bank_chains} {incr chain} {
    set index [expr {$bank_chains * $bank + $chain}]

    # Lockup latch, open while clk_dsp is high, its reset tied inactive. It
    # stands at its scan_in port: in functional mode its input has half a
    # period less the port's 2.0 ns budget, too little for the route across
    # the top, so the route follows the latch.
    set scan_in [$bank_inst findITerm "scan_in\[$chain\]"]
    set port_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    set latch [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] sg13g2_dlhrq_1] "scan_lockup_$index"]
    set tie [odb::dbInst_create $block [odb::dbDatabase_findMaster [ord::get_db] sg13g2_tiehi] "scan_lockup_tie_$index"]
    set tie_net [odb::dbNet_create $block "scan_lockup_high_$index"]
    set latch_net [odb::dbNet_create $block "scan_lockup_out_$index"]
    foreach inst [list $latch $tie] {
      $inst setLocation [$port_box xMin] [expr {[$port_box yMax] + [ord::microns_to_dbu 10.0]}]
      $inst setPlacementStatus PLACED
    }
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm GATE] connect $dsp_root
    [$latch findITerm D] connect [port_net $block "scan_in\[$index\]"]
    [$latch findITerm Q] connect $latch_net
    move_to_net $scan_in $latch_net

    # Exit flop
    set scan_out [$bank_inst findITerm "scan_out\[$chain\]"]
    lassign [pin_xy $scan_out] x y
    set best ""
    foreach entry [dict get $flops dsp] {
      lassign $entry inst inverted
      if {$inverted || [lsearch -exact $exits $inst] >= 0 || [string match *stage1* [$inst getName]]} continue
      lassign [$inst getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend exits $best
    set out_net [$scan_out getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_bank_out_$index"]
      $scan_out connect $out_net
    }
    stitch_chain $block [list $best] $out_net "scan_out\[$index\]"
    puts "Scan chain $index: bank $bank chain $chain, lockup [$latch getName], exit [$best getName]"
  }
}

# OWN CHAINS
# Chains are shared out among the trees by flop count, at least one a tree.
set domains [lsort [dict keys $flops]]
set counts [dict create]
set total 0
foreach domain $domains {
  set members {}
  foreach entry [dict get $flops $domain] {
    if {[lsearch -exact $exits [lindex $entry 0]] < 0} {
      lappend members $entry
    }
  }
  dict set flops $domain $members
  dict set counts $domain [llength $members]
  incr total [llength $members]
}
set allotted [dict create]
foreach domain $domains {
  dict set allotted $domain 1
}
for {set given [llength $domains]} {$given < $own_chains} {incr given} {
  set widest ""
  foreach domain $domains {
    set load [expr {double([dict get $counts $domain]) / [dict get $allotted $domain]}]
    if {$widest eq "" || $load > $widest_load} {
      set widest $domain
      set widest_load $load
    }
  }
  dict incr allotted $widest
}

set index $own_first
foreach domain $domains {
  set falling {}
  set rising {}
  foreach entry [dict get $flops $domain] {
    lassign $entry inst inverted
    if {$inverted} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set falling [serpentine $falling 40.0]
  set rising [serpentine $rising 40.0]
  set chains [dict get $allotted $domain]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set falling_part [share $falling $chain $chains]
    set rising_part [share $rising $chain $chains]

    # The step from the last falling-edge flop to the first rising-edge one
    # has half a period: start the rising part at its nearer end.
    if {[llength $falling_part] > 0 && [llength $rising_part] > 1} {
      lassign [[lindex $falling_part end] getLocation] x y
      lassign [[lindex $rising_part 0] getLocation] head_x head_y
      lassign [[lindex $rising_part end] getLocation] tail_x tail_y
      if {abs($tail_x - $x) + abs($tail_y - $y) < abs($head_x - $x) + abs($head_y - $y)} {
        set rising_part [lreverse $rising_part]
      }
    }
    set members [concat $falling_part $rising_part]
    set length [stitch_chain $block $members [port_net $block "scan_in\[$index\]"] "scan_out\[$index\]"]
    puts "Scan chain $index: $domain, $length flops"
    incr index
  }
}

# PORT BUFFERS
# The chains are stitched after the placer has buffered the ports, so every
# scan port gets its own buffer here, and the buffers that drove the tied
# outputs before are removed.
set buffer_master [odb::dbDatabase_findMaster [ord::get_db] sg13g2_buf_2]
for {set index 0} {$index < $own_first + $own_chains} {incr index} {
  foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    buffer_port $block [$block findBTerm $name] $buffer_master
  }
}
remove_dangling $block

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]
