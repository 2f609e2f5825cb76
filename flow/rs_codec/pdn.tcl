add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power $power_net -ground $ground_net

# Metal5 straps become the partition's supply pins, which the top reaches through TopVia1
define_pdn_grid -name core -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -followpins -width $rail_width
add_pdn_stripe -grid core -layer Metal4 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen
