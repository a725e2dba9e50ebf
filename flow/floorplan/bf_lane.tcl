set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign $core core_lx core_ly core_ux core_uy

# WEIGHT BANKS
# Both banks face the logic channel: the high bank's pins are on its lower edge in R0, the low bank's on its upper edge in MX.
set high_bank [find_instance $bank_master *u_bank_high*]
set low_bank [find_instance $bank_master *u_bank_low*]
set bank_width [expr {[[$high_bank getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[$high_bank getMaster] getHeight] / double($dbu)}]
set bank_x [snap [expr {($core_lx + $core_ux - $bank_width) / 2.0}] $cell_x_pitch]
set high_y [snap [expr {$core_uy - $bank_margin - $bank_height}] $cell_y_pitch]
set low_y [snap [expr {$core_ly + $bank_margin}] $cell_y_pitch]
place_macro -macro_name [$high_bank getName] -location [list $bank_x $high_y] -orientation R0 -exact
place_macro -macro_name [$low_bank getName] -location [list $bank_x $low_y] -orientation MX -exact
set channel_bottom [expr {$low_y + $bank_height}]
set channel_top $high_y
puts "logic channel: [format %.2f [expr {$channel_top - $channel_bottom}]] um between the banks"

# PORTS
# Each output leaves the east edge at the height of its input on the west edge, so that wires between lanes run straight.
lassign $die die_lx die_ly die_ux die_uy
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}
set y [expr {($channel_bottom + $channel_top - [llength $inputs] * $pin_pitch) / 2.0}]
foreach name [lsort -dictionary $inputs] {
  place_pin -pin_name $name -layer $pin_layer -location [list $die_lx $y] -force_to_die_boundary
  foreach partner [list [string map {_in_ _out_} $name] [string map {scan_in scan_out} $name]] {
    if {$partner ne $name && [lsearch -exact $outputs $partner] >= 0} {
      place_pin -pin_name $partner -layer $pin_layer -location [list $die_ux $y] -force_to_die_boundary
      set outputs [lsearch -all -inline -not -exact $outputs $partner]
    }
  }
  set y [expr {$y + $pin_pitch}]
}
if {[llength $outputs] > 0} {
  error "outputs without an input of the same name: $outputs"
}
if {$y > $channel_top} {
  error "ports reach [format %.2f $y] um, above the logic channel"
}
