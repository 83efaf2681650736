# Every bank pin on the north edge, against the floorplan
set_io_pin_constraint -region top:* -pin_names [get_ports *]
