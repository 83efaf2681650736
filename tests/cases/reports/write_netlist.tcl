# A netlist of the top from one of its stage databases, for a flat timing
# session before the final netlist exists. Fill cells have no timing view and
# are left out.
read_db $::env(SOURCE_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
