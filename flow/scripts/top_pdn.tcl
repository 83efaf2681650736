# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join upright TopMetal1 stripes, and the receiver's grid on
# TopMetal2 crosses them. TopMetal2 stripes are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 50.4 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -spacing 6.0 -pitch 60.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# BANK GRID
# Each bank brings its supply up as TopMetal1 stripes. TopMetal2 crosses them
# and needs only the vias.
define_pdn_grid -name banks -macro -cells tsr_bank -voltage_domains CORE
add_pdn_connect -grid banks -layers {TopMetal1 TopMetal2}

# MEMORY GRID
# As in the bank, Metal5 straps cross the memories' Metal4 supply straps and
# rise to TopMetal1.
define_pdn_grid -name memory -macro -cells RM_IHPSG13_2P_1024x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
