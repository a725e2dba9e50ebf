set block [ord::get_db_block]
lassign $core core_lx core_ly core_ux core_uy

# WEIGHT BANKS
# Both banks face the logic channel: bank 0 below in MX with its pins on its upper edge, bank 1 on top in R0
# with its pins on its lower edge.
set bank_x [snap [expr {($core_lx + $core_ux - $bank_width) / 2.0}] $cell_x_pitch]
set low_y [snap [expr {$core_ly + $bank_margin}] $cell_y_pitch]
set high_y [snap [expr {$core_uy - $bank_margin - $bank_height}] $cell_y_pitch]
foreach pattern $bank_instances y [list $low_y $high_y] orientation {MX R0} {
  set inst [find_instance $bank_master $pattern]
  place_macro -macro_name [$inst getName] -location [list $bank_x $y] -orientation $orientation -exact
}
set channel_bottom [expr {$low_y + $bank_height}]
set channel_top $high_y
puts "logic channel: [format %.2f [expr {$channel_top - $channel_bottom}]] um between the banks"

# PORTS
# Inputs enter on the west edge and outputs leave on the east edge, centred on the logic channel. An output
# whose input of the same name is on the other edge (sample_out_i[0] and sample_in_i[0], beam_out_valid and
# beam_in_valid) takes exactly that input's height, so that two lanes abutted in a row connect straight across.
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
set y [snap [expr {($channel_bottom + $channel_top - [llength $inputs] * $pin_pitch) / 2.0}] $cell_y_pitch]
set paired 0
foreach name [lsort -dictionary $inputs] {
  place_pin -pin_name $name -layer $pin_layer -location [list $die_lx $y] -force_to_die_boundary
  set partner [string map {_in_ _out_ scan_in scan_out} $name]
  if {[lsearch -exact $outputs $partner] >= 0} {
    place_pin -pin_name $partner -layer $pin_layer -location [list $die_ux $y] -force_to_die_boundary
    set outputs [lsearch -all -inline -not -exact $outputs $partner]
    incr paired
  }
  set y [expr {$y + $pin_pitch}]
}
if {[llength $outputs] > 0} {
  error "outputs without an input of the same name: $outputs"
}
if {$y > $channel_top} {
  error "ports reach [format %.2f $y] um, above the logic channel"
}
puts "ports: [llength $inputs] inputs, $paired outputs at the height of their inputs"
