# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join TopMetal1 stripes directly. The stripes are the bank's
# supply pins, which the top reaches from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 50.4 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MEMORY GRID
# The memories bring VDD!, VDDARRAY! and VSS! up as upright Metal4 straps.
# Metal5 straps cross them every 12 um, so that both the periphery (VDD!, the
# lowest 47 um) and the array (VDDARRAY!) are tapped, and rise to TopMetal1.
set memories [list]
foreach memory [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_2P_*"] {
  lappend memories [get_property $memory ref_name]
}
set memories [lsort -unique $memories]
define_pdn_grid -name memory -macro -cells $memories -voltage_domains CORE
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
