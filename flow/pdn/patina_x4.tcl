global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
# TopMetal2 runs east-west and TopMetal1 north-south, in a ring inside the pads and in straps over the core.
# The rails join TopMetal1 directly, since Metal5 runs parallel to them.
define_pdn_grid -name core -voltage_domains Core
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
lassign $topmetal1_strap width pitch offset
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset -extend_to_core_ring
lassign $topmetal2_strap width pitch offset
add_pdn_stripe -grid core -layer TopMetal2 -width $width -pitch $pitch -offset $offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# LANES
# A lane's supply pins are its TopMetal1 stripes, reached from the chip's TopMetal2 straps by vias alone.
define_pdn_grid -name lanes -macro -cells bf_lane_x4
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# HISTORY BANKS
# Turned by R90, the banks' Metal4 supply pins run east-west, so TopMetal1 straps cross them.
define_pdn_grid -name history -macro -cells $history_master
lassign $history_strap width pitch offset
add_pdn_stripe -grid history -layer TopMetal1 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid history -layers {Metal4 TopMetal1}
add_pdn_connect -grid history -layers {TopMetal1 TopMetal2}
