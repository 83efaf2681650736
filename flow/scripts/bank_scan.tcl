# SCAN CHAINS
# After global placement the bank's scan flops are stitched into SCAN_CHAINS
# chains by location, from scan_in[k] to scan_out[k]. Falling-edge flops, which
# capture the broadcast and configuration ports, lead every chain.
source [file join [file dirname [info script]] scan_procs.tcl]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set falling {}
set rising {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
  if {[lindex [clock_root $inst CLK] 1]} {
    lappend falling $inst
  } else {
    lappend rising $inst
  }
}
set falling [serpentine $falling 50.0]
set rising [serpentine $rising 50.0]

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [concat [share $falling $chain $chains] [share $rising $chain $chains]]
  set length [stitch_chain $block $members [port_net $block "scan_in\[$chain\]"] "scan_out\[$chain\]"]
  puts "Scan chain $chain: $length flops"
}
