# The bank's netlist with sixteen delay cells between bit 0 of the block
# buffer's read port and the register that captures it, several nanoseconds
# past the clock period at the slow corner
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set memory [$block findInst u_buffer.u_memory.g_256.u_macro]
set net [[$memory findITerm {B_DOUT[0]}] getNet]
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set master [odb::dbDatabase_findMaster [ord::get_db] sg13g2_dlygate4sd3_1]
for {set stage 0} {$stage < 16} {incr stage} {
  set cell [odb::dbInst_create $block $master slow_path_$stage]
  set output [odb::dbNet_create $block slow_path_$stage]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  set net $output
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
write_verilog $::env(BAD_NETLIST)
