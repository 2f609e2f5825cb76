add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# CORE
# TopMetal1 and TopMetal2 carry the supply over the whole die and are its pins
define_pdn_grid -name core -pins {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -followpins -width $rail_width
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMS
# In an upright SRAM the Metal4 supply pins run east to west, under the TopMetal1 straps, which land
# on them through Metal5
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_pg_pins
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

# PARTITIONS
define_pdn_grid -name codec -macro -cells $codec_master
add_pdn_connect -grid codec -layers {Metal5 TopMetal1}

pdngen
