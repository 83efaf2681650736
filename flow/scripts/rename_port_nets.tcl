# The scan stitching and tree padding of R09 gave the nets of the scan port
# buffers and of the root buffers their cells' own names, which a Verilog
# reader cannot take. This renames those nets on a routed database as the two
# scripts now name them; routing, cells and the GDS stay as they are.
read_db $::env(RENAME_ODB)
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[regexp {^port_buffer_(scan_(in|out)_[0-9]+)$} $name -> port]} {
    $net rename "${port}_buffered"
    incr renamed
  } elseif {[regexp {^clkpad_[0-9]+_\S+$} $name] && ![string match *_out $name]} {
    $net rename "${name}_out"
    incr renamed
  }
}
puts "renamed $renamed nets"
write_db $::env(RENAME_ODB)
