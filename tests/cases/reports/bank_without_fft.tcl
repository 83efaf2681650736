# The bank with every standard cell of its FFT removed, as a synthesis that
# lost the unit would leave it
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_fft.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
write_db $::env(BAD_ODB)
