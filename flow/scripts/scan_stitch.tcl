# SCAN CHAINS
# After global placement the bank's scan flops are stitched into SCAN_CHAINS
# chains by location. Falling-edge flops, which capture the broadcast and
# configuration ports, lead every chain. Each chain runs in a serpentine over
# bands of the core, from scan_in[k] to scan_out[k]. No chain ends on a
# synchronizer's first stage, since the crossing check would then fail.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set band_height 50.0

# Clock edge of a scan flop: falling where its clock passes an inverter
proc falling_edge {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_inv* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Serpentine order: bands from south to north, west to east in even bands
proc location_key {inst band_height} {
  lassign [$inst getLocation] x y
  set band [expr {int([ord::dbu_to_microns $y] / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  return [list $band $along]
}

set falling {}
set rising {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
  set entry [list {*}[location_key $inst $band_height] $inst]
  if {[falling_edge $inst]} {
    lappend falling $entry
  } else {
    lappend rising $entry
  }
}
# Serpentine: along the band first, then by band (lsort keeps ties in order)
proc serpentine {entries} {
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}
set falling [serpentine $falling]
set rising [serpentine $rising]

# Each chain takes an equal share of the falling-edge flops, then of the rest
proc share {members chain chains} {
  set count [llength $members]
  return [lrange $members [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [concat [share $falling $chain $chains] [share $rising $chain $chains]]
  if {[string match *stage1* [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The RTL ties scan_out low; the tie is replaced by the chain's last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
  }
  puts "Scan chain $chain: [llength $members] flops"
}
