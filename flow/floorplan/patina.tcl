set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign $die die_lx die_ly die_ux die_uy
lassign $core core_lx core_ly core_ux core_uy

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

source flow/unit_regions.tcl

# PAD RING
# The I/O rows sit inside the seal ring margin and the bond pads, which lie outside each I/O cell.
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site sg13g2_cornerSite \
  -offset $io_offset
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  place_pads -row $row $pads($row)
}
place_corners sg13g2_Corner

# The ring's supply pins join the chip's nets before abutment ties the pads together.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pad_names {}
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  lappend pad_names {*}$pads($row)
}
place_bondpad -bond $bond_pad -offset [list 5.0 -70.0] $pad_names
remove_io_rows
place_io_terminals */pad

# SIGNAL PORTS
# The terminals above sit on TopMetal2, and each signal port gets two of them. Each is redrawn as one
# Metal5 shape over its bond pad and the pad cell's own pin strip, which both carry the whole metal stack
# there, so the port adds no metal and no signal net reaches above the top routing layer.
set port_layer [[ord::get_db_tech] findLayer $port_layer_name]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bond ""
  set pad_pin ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $bond_pad} {
      set bond [[$iterm getInst] getBBox]
    } elseif {[$master isPad] && [[$iterm getMTerm] getName] eq "pad"} {
      set pad_pin $iterm
    }
  }
  if {$bond eq "" || $pad_pin eq ""} {
    error "port [$bterm getName] has no pad cell and bond pad"
  }
  set port [odb::Rect [$bond xMin] [$bond yMin] [$bond xMax] [$bond yMax]]
  set transform [[$pad_pin getInst] getTransform]
  foreach mpin [[$pad_pin getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne $port_layer_name} {
        continue
      }
      set strip [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      $transform apply $strip
      if {[$strip intersects $port]} {
        $port merge $strip
      }
    }
  }
  foreach old_pin [$bterm getBPins] {
    odb::dbBPin_destroy $old_pin
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $port_layer [$port xMin] [$port yMin] [$port xMax] [$port yMax]
  $pin setPlacementStatus FIRM
  $bterm setSpecial
}

# LANES
# Lane 0 stands south of lane 1 with a routing channel between them and their west edges lined up, so the bus
# registers in the west column reach both at one distance.
set lane_names [instances_of bf_lane]
if {$lane_names ne {u_lane0 u_lane1}} {
  error "expected lanes u_lane0 and u_lane1, found $lane_names"
}
set lane_master [[$block findInst u_lane0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set lane_x [snap [expr {$core_ux - $east_column - $lane_width}] $cell_x_pitch]
set lane_y(0) [snap [expr {$core_ly + $south_channel}] 3.78]
set lane_y(1) [snap [expr {$lane_y(0) + $lane_height + $lane_channel}] 3.78]
foreach index {0 1} {
  place_macro -macro_name u_lane$index -location [list $lane_x $lane_y($index)] -orientation R0 -exact
}
set channel_middle [expr {($lane_y(0) + $lane_height + $lane_y(1)) / 2.0}]
set lanes_top [expr {$lane_y(1) + $lane_height}]
if {$lanes_top > $core_uy} {
  error "the lanes reach past the core's north edge"
}

# HISTORY BANKS
# Turned by R90 so that their pins face east, one bank below and one above the channel between the lanes.
set bank_names [instances_of $history_master]
if {[llength $bank_names] != 2} {
  error "expected two history banks, found [llength $bank_names]"
}
set bank_master [[$block findInst [lindex $bank_names 0]] getMaster]
set bank_width [microns [$bank_master getHeight]]
set bank_height [microns [$bank_master getWidth]]
set bank_x [snap [expr {$lane_x - $history_gap - $bank_width}] $cell_x_pitch]
set bank_y(0) [snap [expr {$channel_middle - $lane_channel / 2.0 - $bank_height}] 3.78]
set bank_y(1) [snap [expr {$channel_middle + $lane_channel / 2.0}] 3.78]
foreach name $bank_names index {0 1} {
  place_macro -macro_name $name -location [list $bank_x $bank_y($index)] -orientation R90 -exact
}
if {$bank_x - $core_lx < $input_column} {
  error "the history banks leave no input column by the west pads"
}

# SENSOR
# The sensor sits at the core's north edge under its two analog pads, with a keep-out around it.
set sensor [lindex [instances_of temp_sensor] 0]
set sensor_master [[$block findInst $sensor] getMaster]
set sensor_width [microns [$sensor_master getWidth]]
set sensor_height [microns [$sensor_master getHeight]]
set analog_x 0.0
foreach pad {u_pad_ts_avdd u_pad_ts_avss} {
  set box [[$block findInst $pad] getBBox]
  set analog_x [expr {$analog_x + [microns [expr {[$box xMin] + [$box xMax]}]] / 4.0}]
}
set sensor_x [snap [expr {$analog_x - $sensor_width / 2.0}] $cell_x_pitch]
set sensor_y [snap [expr {$core_uy - $sensor_margin - $sensor_height}] 3.78]
place_macro -macro_name $sensor -location [list $sensor_x $sensor_y] -orientation R0 -exact
set east_pads_x [expr {$die_ux - $io_offset - $io_depth}]
if {$east_pads_x - ($sensor_x + $sensor_width) < $sensor_east_clearance} {
  error "the sensor lies within [format %.0f $sensor_east_clearance] um of the east pads"
}
if {$sensor_x + $sensor_width / 2.0 > ($die_lx + $die_ux) / 2.0} {
  error "the sensor is not in the west half"
}

# Cells keep the halo free, and no signal layer runs over the sensor.
set keep_out [list [expr {$sensor_x - $sensor_halo}] [expr {$sensor_y - $sensor_halo}] \
  [expr {$sensor_x + $sensor_width + $sensor_halo}] [expr {min($sensor_y + $sensor_height + $sensor_halo, $core_uy)}]]
set keep_out_dbu {}
foreach value $keep_out {
  lappend keep_out_dbu [expr {round($value * $dbu)}]
}
odb::dbBlockage_create $block {*}$keep_out_dbu
# A layer that carries sensor pins is left to the sensor's own obstructions, so that its pins stay reachable.
set pin_layers {}
foreach mterm [$sensor_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend pin_layers [[$shape getTechLayer] getName]
    }
  }
}
set sensor_box [[$block findInst $sensor] getBBox]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {$layer ni $pin_layers} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$sensor_box xMin] [$sensor_box yMin] [$sensor_box xMax] [$sensor_box yMax]
  }
}

# UNIT REGIONS
# The weight generator fills the column south of history bank 0, between the input column and the lanes, up
# to a channel below the bank, and goes on north along the west side of bank 0 where it needs more room. It
# stops a channel short of the gap between the banks, since from beyond it the generator's wires to the lanes
# all crossed the gap and overflowed global routing.
lassign [unit_cells $generator_units] generator_cells generator_area
set region_lx [snap [expr {$core_lx + $input_column}] $cell_x_pitch]
set region_ux [snap [expr {$lane_x - $region_gap}] $cell_x_pitch]
set south_top [snap [expr {$bank_y(0) - [lindex $macro_halo 1] - $region_gap}] 3.78]
set boxes [list [list $region_lx $core_ly $region_ux $south_top]]
set room [expr {($region_ux - $region_lx) * ($south_top - $core_ly)}]
set needed [expr {$generator_area / $region_density}]
if {$room < $needed} {
  set west_ux [snap [expr {$bank_x - [lindex $macro_halo 0] - $region_gap}] $cell_x_pitch]
  set west_top [snap [expr {$south_top + ($needed - $room) / ($west_ux - $region_lx)}] 3.78]
  if {$west_top > $bank_y(0) + $bank_height - $region_gap} {
    error "the weight generator needs [format %.0f $needed] um2, more than the column south of the bank gap holds"
  }
  lappend boxes [list $region_lx $south_top $west_ux $west_top]
}
set room [fence weight_gen $region_type $boxes $generator_cells]
puts "weight generator region: [llength $generator_cells] cells, [format %.0f $generator_area] um2 in\
  [format %.0f $room] um2 ([format %.1f [expr {100.0 * $generator_area / $room}]]%), [box_text $boxes]"

# The SPI target and the register file sit under the SPI pads, so that the buffer tree from the spi_cs_n pad
# to their reset pins stays short.
lassign [unit_cells $host_units] host_cells host_area
host_region $host_cells $host_area
