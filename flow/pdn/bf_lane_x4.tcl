global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
# The lane's supply pins are its TopMetal1 stripes, which the chip joins from TopMetal2.
define_pdn_grid -name core -voltage_domains Core -pins $core_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $core_strap_layer -width $core_strap_width -pitch $core_strap_pitch \
  -offset $core_strap_offset
add_pdn_connect -grid core -layers [list Metal1 $core_strap_layer]

# WEIGHT BANKS
# Metal5 straps cross the banks' upright Metal4 supply pins (VDD!, VDDARRAY!, VSS!).
define_pdn_grid -name banks -macro -cells $bank_master -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $bank_strap_width -pitch $bank_strap_pitch -offset 2.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers [list Metal5 $core_strap_layer]
