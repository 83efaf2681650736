# SCAN FLOPS
# Every flop becomes its scan twin (sg13g2_sdfrbpq) here, before the power
# grid, because scan_replace fails on this kit once the grid is built.
set_dft_config -clock_mixing no_mix
scan_replace

set plain_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_dfrbp*"]
if {[llength $plain_flops] > 0} {
  error "[llength $plain_flops] flops have no scan twin after scan_replace"
}

# Until the chains are stitched by location after global placement, each
# scan flop takes scan_en on its enable and shifts its own output, so that
# every scan pin is timed from the start.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $enable
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
  incr scan_flops
}
puts "Scan flops: $scan_flops"
