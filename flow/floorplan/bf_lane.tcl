set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign $core core_lx core_ly core_ux core_uy

# WEIGHT BANKS
# Every bank faces the logic channel: banks 2 and 3 on top in R0 with their pins on the lower edge, banks 0 and 1
# below in MX with their pins on the upper edge. Even banks stand on the west side.
set west_x [snap [expr {$core_lx + $bank_margin}] $cell_x_pitch]
set east_x [snap [expr {$core_ux - $bank_margin - $bank_width}] $cell_x_pitch]
set high_y [snap [expr {$core_uy - $bank_margin - $bank_height}] $cell_y_pitch]
set low_y [snap [expr {$core_ly + $bank_margin}] $cell_y_pitch]
foreach bank {0 1 2 3} x [list $west_x $east_x $west_x $east_x] y [list $low_y $low_y $high_y $high_y] \
  orientation {MX MX R0 R0} {
  set inst [find_instance $bank_master *u_bank$bank.*]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
set channel_bottom [expr {$low_y + $bank_height}]
set channel_top $high_y
puts "logic channel: [format %.2f [expr {$channel_top - $channel_bottom}]] um between the banks"

# PORTS
# Inputs enter on the west edge and outputs leave on the east edge, each set centred on the logic channel.
lassign $die die_lx die_ly die_ux die_uy
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs [$bterm getName]
  } else {
    lappend outputs [$bterm getName]
  }
}
foreach names [list $inputs $outputs] x [list $die_lx $die_ux] {
  set y [snap [expr {($channel_bottom + $channel_top - [llength $names] * $pin_pitch) / 2.0}] $cell_y_pitch]
  foreach name [lsort -dictionary $names] {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
  }
  if {$y > $channel_top} {
    error "ports reach [format %.2f $y] um, above the logic channel"
  }
}
