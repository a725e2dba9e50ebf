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
# Two rows of two lanes, u_lane0 west of u_lane1 in the south row and u_lane2 west of u_lane3 in the north
# row. Each output of a west lane faces the matching input of the east lane across a narrow seam, so their
# wires run straight across. The lanes are not abutted: the global router finds no track between two abutted
# pins, and the east lane's clock, reset and control inputs on its west edge are reached through the seam.
# The west lanes' edges line up, so the bus registers in the west column reach both rows at one distance.
set lane_names [instances_of bf_lane_x4]
set expected {}
for {set index 0} {$index < $lane_count} {incr index} {
  lappend expected u_lane$index
}
if {$lane_names ne $expected} {
  error "expected lanes $expected, found $lane_names"
}
set lane_master [[$block findInst u_lane0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set west_lane_x [snap [expr {$core_ux - $east_column - 2 * $lane_width - $lane_seam}] $cell_x_pitch]
set east_lane_x [snap [expr {$west_lane_x + $lane_width + $lane_seam}] $cell_x_pitch]
set row_y(0) [snap [expr {$core_ly + $south_channel}] 3.78]
set row_y(1) [snap [expr {$row_y(0) + $lane_height + $lane_channel}] 3.78]
foreach index {0 1 2 3} {
  set x [expr {$index % 2 ? $east_lane_x : $west_lane_x}]
  place_macro -macro_name u_lane$index -location [list $x $row_y([expr {$index / 2}])] -orientation R0 -exact
}
set channel_middle [expr {($row_y(0) + $lane_height + $row_y(1)) / 2.0}]
set lanes_top [expr {$row_y(1) + $lane_height}]
if {$lanes_top > $core_uy} {
  error "the lanes reach past the core's north edge"
}
# The channel along the core's south edge under the lanes is left to routing, so that the placer does not push
# overflowing cells along it.
set lanes_ux [expr {$east_lane_x + $lane_width}]
odb::dbBlockage_create $block [dbu $west_lane_x] [dbu $core_ly] [dbu $lanes_ux] [dbu $row_y(0)]
# A net from a west lane straight across the seam to its east lane has no room for a buffer, so repair leaves
# it as it is, rather than detour it through a buffer outside the lanes.
set seam_nets 0
foreach net [$block getNets] {
  set lanes_on_net {}
  foreach iterm [$net getITerms] {
    lappend lanes_on_net [[$iterm getInst] getName]
  }
  if {[lsort $lanes_on_net] in {{u_lane0 u_lane1} {u_lane2 u_lane3}} && [$net getBTermCount] == 0} {
    $net setDoNotTouch 1
    incr seam_nets
  }
}
puts "lanes: [format %.2f $lane_width] x [format %.2f $lane_height] um, west edge at [format %.2f $west_lane_x] um,\
  north band [format %.2f [expr {$core_uy - $lanes_top}]] um, $seam_nets nets across the seams"

# HISTORY BANKS
# Turned by R90 so that their pins face east, one bank below and one above the channel between the rows.
set bank_names [instances_of $history_master]
if {[llength $bank_names] != 2} {
  error "expected two history banks, found [llength $bank_names]"
}
set bank_master [[$block findInst [lindex $bank_names 0]] getMaster]
set bank_width [microns [$bank_master getHeight]]
set bank_height [microns [$bank_master getWidth]]
set bank_x [snap [expr {$west_lane_x - $history_gap - $bank_width}] $cell_x_pitch]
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
odb::dbBlockage_create $block {*}[lmap value $keep_out {dbu $value}]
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
# to a channel below the bank. Where that is too small for it at the placement density, it goes on north
# along the west side of the banks.
lassign [unit_cells $generator_units] generator_cells generator_area
set region_lx [snap [expr {$core_lx + $input_column}] $cell_x_pitch]
set region_ux [snap [expr {$west_lane_x - $region_gap}] $cell_x_pitch]
set south_top [snap [expr {$bank_y(0) - [lindex $macro_halo 1] - $region_gap}] 3.78]
set boxes [list [list $region_lx $core_ly $region_ux $south_top]]
set room [expr {($region_ux - $region_lx) * ($south_top - $core_ly)}]
set needed [expr {$generator_area / $region_density}]
if {$room < $needed} {
  set west_ux [snap [expr {$bank_x - [lindex $macro_halo 0] - $region_gap}] $cell_x_pitch]
  set west_top [snap [expr {$south_top + ($needed - $room) / ($west_ux - $region_lx)}] 3.78]
  if {$west_top > $bank_y(1) + $bank_height} {
    error "the weight generator needs [format %.0f $needed] um2, more than the west column holds"
  }
  lappend boxes [list $region_lx $south_top $west_ux $west_top]
}
set room [fence weight_gen $region_type $boxes $generator_cells]
puts "weight generator region: [llength $generator_cells] cells, [format %.0f $generator_area] um2 in\
  [format %.0f $room] um2 ([format %.1f [expr {100.0 * $generator_area / $room}]]%), [box_text $boxes]"

# The input port takes the column by the west pads, along the whole height of their row.
lassign [unit_cells $input_units] input_cells input_area
set boxes [list [list $core_lx $core_ly [snap [expr {$core_lx + $input_column - $region_gap}] $cell_x_pitch] $core_uy]]
set room [fence input_port $region_type $boxes $input_cells]
puts "input port region: [llength $input_cells] cells, [format %.0f $input_area] um2 in [format %.0f $room] um2,\
  [box_text $boxes]"

# The SPI target and the register file sit under the SPI pads, from the first pad's west edge to the last one's
# east edge and as deep as their cells need at the region density, so that the buffer tree from the spi_cs_n
# pad to their reset pins stays short.
lassign [unit_cells $host_units] host_cells host_area
host_region $host_cells $host_area

# The output port takes the east column by the east pads, along the whole height of their row.
lassign [unit_cells $output_units] output_cells output_area
set boxes [list [list [snap [expr {$lanes_ux + $region_gap}] $cell_x_pitch] $core_ly $core_ux $core_uy]]
set room [fence output_port $region_type $boxes $output_cells]
puts "output port region: [llength $output_cells] cells, [format %.0f $output_area] um2 in [format %.0f $room] um2,\
  [box_text $boxes]"
