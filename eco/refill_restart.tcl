set level $::env(LEVEL)
source flow/settings/$level.tcl
source eco/settings.tcl
read_db $base/final.odb
set block [ord::get_db_block]

# THE FIX
# Taps are register outputs and the data inputs of the registers that the fix feeds. The logic is
# FLAGS[5] refill_restart and IRQ_ENABLE[5] with their read-back and the interrupt. Each gate names its pins
# and the signals on them. A signal is a tap or a new net of the fix.
set taps {
  addr0        {Q u_spi_target.req_addr[0]}
  addr1        {Q u_spi_target.req_addr[1]}
  addr2        {Q u_spi_target.req_addr[2]}
  addr3        {Q u_spi_target.req_addr[3]}
  addr4        {Q u_spi_target.req_addr[4]}
  addr5        {Q u_spi_target.req_addr[5]}
  addr6        {Q u_spi_target.req_addr[6]}
  valid        {Q u_spi_target.req_valid}
  write        {Q u_spi_target.req_write}
  wdata5       {Q u_spi_target.req_wdata[5]}
  locked       {Q u_frame_timer.locked_q}
  refill_busy  {Q u_weight_gen.busy_q}
  irq_old      {D u_reg_file.irq}
  rdata5_old   {D u_reg_file.rsp_rdata[5]}
}

set registers {
  locked_last  {D locked Q locked_last}
  flag         {D flag_next Q flag}
  enable       {D enable_next Q enable}
}

# The restart term is formed beside the generator and the frame timer and crosses to the flag on one net from
# a spare inverter. Their registers drive no copy near the register file (locked has no load there at all), so
# forming it at the flag would take three long nets instead of one.
set gates {
  nor2   {A addr6 B addr5 Y addr65_zero}
  nor2   {A addr4 B addr3 Y addr43_zero}
  nand2  {A addr65_zero B addr43_zero Y addr_high}
  xor2   {A addr2 B addr1 X addr21_differ}
  xor2   {A addr1 B addr0 X addr10_differ}
  nor2   {A addr_high B addr10_differ Y addr_low_match}
  nand2  {A addr_low_match B addr21_differ Y flags_or_enable_n}
  inv    {A flags_or_enable_n Y flags_or_enable}
  nand2  {A valid B write Y write_n}
  nor2   {A write_n B flags_or_enable_n Y write_flags_or_enable}
  nor2   {A write_n B addr2 Y write_low}
  nand2  {A write_low B wdata5 Y clear_low_n}
  o21ai  {A1 flags_or_enable_n A2 clear_low_n B1 flag Y flag_held_n}
  nand2  {A refill_busy B locked Y busy_locked_n}
  nor2   {A busy_locked_n B locked_last Y restart}
  inv    {A restart Y restart_n}
  nand2  {A flag_held_n B restart_n Y flag_next}
  mux2   {S write_flags_or_enable A0 enable A1 wdata5 X enable_written}
  mux2   {S addr2 A0 enable A1 enable_written X enable_next}
  mux2   {S addr2 A0 flag A1 enable X read_bit}
  a21oi  {A1 flags_or_enable A2 read_bit B1 rdata5_old Y rdata5_new_n}
  inv    {A rdata5_new_n Y rdata5_new}
  a21oi  {A1 flag A2 enable B1 irq_old Y irq_new_n}
  inv    {A irq_new_n Y irq_new}
}

# The fix registers take reset and scan enable from the trees of this register.
set register_controls {
  RESET_B u_reg_file.irq
  SCE     u_reg_file.irq
}

set rewired {
  {D u_reg_file.irq}          irq_new
  {D u_reg_file.rsp_rdata[5]} rdata5_new
}

# QUERIES
# A register is named by its RTL name, to which synthesis may add a suffix after a dollar sign.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $register_masters} {
    lappend flops $inst
  }
}

proc find_register {name} {
  set found {}
  foreach inst $::flops {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name: [llength $found] matches"
  }
  return [lindex $found 0]
}

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A register output may reach its loads through buffers, and a reset or scan enable tree also through
# inverter pairs. The fix taps the copy of the same polarity whose pins lie nearest to the fix's logic and that
# stays within the library's fanout limit with the new loads, so that the new branch stays short and no repair
# is needed. A tap's inverters are logic, and are not followed.
proc repeater_input {net inverters} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set master [[[$driver getInst] getMaster] getName]
  if {![string match $::buffer_masters $master] && !($inverters && [string match $::inverter_masters $master])} {
    return ""
  }
  list [[[$driver getInst] findITerm A] getNet] [string match $::inverter_masters $master]
}

# The root of a net's repeater tree and the root's polarity against the net
proc tree_root {net inverters} {
  set inverted 0
  while {[set above [repeater_input $net $inverters]] ne ""} {
    lassign $above net flip
    set inverted [expr {$inverted ^ $flip}]
  }
  list $net $inverted $inverters
}

# Every net of the tree that carries the root's signal with the given polarity
proc tree_copies {root inverted inverters} {
  set copies {}
  set queue [list $root $inverted]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net polarity]
    if {!$polarity} {
      lappend copies $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && ([string match $::buffer_masters $master]
          || ($inverters && [string match $::inverter_masters $master]))} {
        set flip [string match $::inverter_masters $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet] [expr {$polarity ^ $flip}]
          }
        }
      }
    }
  }
  return $copies
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  expr {$count + [$net getBTermCount]}
}

proc nearest_copy {net anchor new_loads {inverters 0}} {
  set best ""
  set best_distance 1e18
  foreach copy [tree_copies {*}[tree_root $net $inverters]] {
    if {[load_count $copy] + $new_loads > $::max_fanout} {
      continue
    }
    foreach iterm [$copy getITerms] {
      set here [distance [center $iterm] $anchor]
      if {$here < $best_distance} {
        set best $copy
        set best_distance $here
      }
    }
  }
  return $best
}

proc nearest_pin {net anchor} {
  set best ""
  set best_distance 1e18
  foreach iterm [$net getITerms] {
    set here [center $iterm]
    if {[distance $here $anchor] < $best_distance} {
      set best $here
      set best_distance [distance $here $anchor]
    }
  }
  return $best
}

# CHANGE LIST
set changed [dict create]
proc note_net {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] 1
  }
}

proc rewire {iterm net} {
  foreach touched [list [$iterm getNet] $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
    }
  }
  note_net [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  note_net $net
  puts "  [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] -> [$net getName]"
}

# ANCHOR
# Spares are taken nearest to the middle of the registers that the fix reads and feeds.
# The median keeps the few taps from far units, such as the frame timer, from pulling it away.
set xs {}
set ys {}
foreach {signal tap} $taps {
  lassign [center [find_register [lindex $tap 1]]] x y
  lappend xs $x
  lappend ys $y
}
set middle [expr {[llength $xs] / 2}]
set anchor [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
puts "fix logic gathers at [expr {[lindex $anchor 0] / 1000.0}] [expr {[lindex $anchor 1] / 1000.0}] um"

# A fix register must see every edge of clk, so a spare register behind a clock gate is passed over.
proc ungated {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[$driver getInst] getMaster]
    if {[string match $::clock_gate_masters [$master getName]]} {
      return 0
    }
    if {![string match $::buffer_masters [$master getName]] && ![string match $::inverter_masters [$master getName]]} {
      return 1
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# SPARES
# A spare is free while no output of it drives a net with a load. Clusters are named by a common prefix and
# a number, and kinds are told by master. A spare whose pin the router found shut in by the base's wiring is
# listed in the blocked file and left alone.
set blocked {}
if {[file exists $build/eco_blocked.txt]} {
  set file [open $build/eco_blocked.txt]
  set blocked [split [string trim [read $file]] \n]
  close $file
}
set gated_spares 0
set spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $spare_cluster $name -> cluster] || $name in $blocked} {
    continue
  }
  set master [[$inst getMaster] getName]
  set kind ""
  foreach {candidate pattern} $spare_kinds {
    if {[string match $pattern $master]} {
      set kind $candidate
    }
  }
  if {$kind eq ""} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      set used 1
    }
  }
  if {$kind eq "diode" && [[$inst findITerm A] getNet] ne "NULL"} {
    set used 1
  }
  if {$kind eq "register" && ![ungated [[$inst findITerm CLK] getNet]]} {
    set used 1
    incr gated_spares
  }
  if {!$used} {
    dict lappend spares $kind [list $inst $cluster]
  }
}
if {$gated_spares > 0} {
  puts "WARNING: $gated_spares spare registers are clocked through a clock gate and are not used"
}
puts "free spares: [join [lmap kind [lsort [dict keys $spares]] {format "%s %d" $kind [llength [dict get $spares $kind]]}] {, }]"

set used_spares {}
proc take_spare {kind target} {
  if {![dict exists $::spares $kind] || [llength [dict get $::spares $kind]] == 0} {
    error "no free spare $kind left"
  }
  set free [dict get $::spares $kind]
  set best 0
  set best_distance 1e18
  set index 0
  foreach entry $free {
    set away [distance [center [lindex $entry 0]] $target]
    if {$away < $best_distance} {
      set best $index
      set best_distance $away
    }
    incr index
  }
  lassign [lindex $free $best] inst cluster
  dict set ::spares $kind [lreplace $free $best $best]
  $inst setDoNotTouch 0
  lappend ::used_spares [list $inst $kind $cluster [distance [center $inst] $::anchor]]
  return $inst
}

# A gate is taken nearest to the cell that takes its output where that is known, and otherwise nearest to the
# middle of the cells that drive its inputs, so that the fix's wires stay short.
set positions [dict create]
proc target {pins} {
  set points {}
  foreach {pin signal} $pins {
    if {$pin in {Y X} && [dict exists $::positions $signal]} {
      return [dict get $::positions $signal]
    }
    if {[dict exists $::positions $signal]} {
      lappend points [dict get $::positions $signal]
    }
  }
  if {[llength $points] == 0} {
    return $::anchor
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# SIGNALS
set new_loads [dict create]
foreach {kind pins} [concat $gates $registers] {
  foreach {pin signal} $pins {
    if {$pin ni {Y X Q}} {
      dict incr new_loads $signal
    }
  }
}
set signals [dict create]
set copies {}
foreach {signal tap} $taps {
  lassign $tap pin register
  set net [[[find_register $register] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$register/$pin has no net"
  }
  dict set positions $signal [center [find_register $register]]
  if {$pin in {Q RESET_B SCE}} {
    set copy [nearest_copy $net $anchor [dict get $new_loads $signal]]
    if {$copy eq ""} {
      # Every copy is at the fanout limit, so a pair of spare inverters makes one for the fix.
      set copy [nearest_copy $net $anchor 1]
      if {$copy eq ""} {
        error "no copy of [$net getName] has room for another load"
      }
      lappend copies $signal $copy
      dict set positions $signal [nearest_pin $copy $anchor]
      continue
    }
    set net $copy
  }
  dict set signals $signal $net
  dict set positions $signal [nearest_pin $net $anchor]
}

proc signal_net {signal} {
  if {![dict exists $::signals $signal]} {
    set net [odb::dbNet_create $::block "$::net_prefix$signal"]
    if {$net eq "NULL"} {
      error "net $::net_prefix$signal exists already"
    }
    dict set ::signals $signal $net
  }
  return [dict get $::signals $signal]
}

# REGISTERS
# A fix register is taken nearest to the source of its data and joins the nearest scan chain between two
# neighbours.
set chains {}
set file [open $base/scan_chains.txt]
while {[gets $file line] >= 0} {
  lappend chains $line
}
close $file

proc chain_successor {index} {
  set next [lindex $::chains [expr {$index + 1}]]
  if {[lindex $next 0] ne "register"} {
    return ""
  }
  return [$::block findInst [lindex $next 1]]
}

# Each fix register takes the copy of a tree nearest to it while the tree has room for all of them. Otherwise
# the fix registers share the copy of the tree nearest to the fix's logic. Where every copy is too near the
# fanout limit, a pair of spare inverters makes one from a copy that has room for one more load.
proc tree_room {net} {
  set room 0
  foreach copy [tree_copies {*}[tree_root $net 1]] {
    incr room [expr {max(0, $::max_fanout - [load_count $copy])}]
  }
  return $room
}

proc shared_control {pin root} {
  set signal [string tolower $pin]
  if {![dict exists $::signals $signal]} {
    set copy [nearest_copy $root $::anchor [expr {[llength $::registers] / 2}] 1]
    if {$copy ne ""} {
      dict set ::signals $signal $copy
      return $copy
    }
    set copy [nearest_copy $root $::anchor 1 1]
    if {$copy eq ""} {
      error "no copy of [$root getName] has room for another load"
    }
    set first [take_spare inv [nearest_pin $copy $::anchor]]
    set second [take_spare inv [center $first]]
    rewire [$first findITerm A] $copy
    rewire [$first findITerm Y] [signal_net ${signal}_n]
    rewire [$second findITerm A] [signal_net ${signal}_n]
    rewire [$second findITerm Y] [signal_net $signal]
  }
  return [signal_net $signal]
}

puts "connection changes:"
foreach {endpoint signal} $rewired {
  dict set positions $signal [center [find_register [lindex $endpoint 1]]]
}
foreach {register pins} $registers {
  set inst [take_spare register [target [list D [dict get $pins D]]]]
  foreach {pin signal} $pins {
    rewire [$inst findITerm $pin] [signal_net $signal]
  }
  foreach {pin register_name} $register_controls {
    set root [[[find_register $register_name] findITerm $pin] getNet]
    if {[tree_room $root] >= [llength $registers] / 2} {
      rewire [$inst findITerm $pin] [nearest_copy $root [center $inst] 1 1]
    } else {
      rewire [$inst findITerm $pin] [shared_control $pin $root]
    }
  }
  foreach pin {Q D} {
    if {![dict exists $positions [dict get $pins $pin]]} {
      dict set positions [dict get $pins $pin] [center $inst]
    }
  }

  set here [center $inst]
  set best ""
  set best_distance 1e18
  set index 0
  foreach line $chains {
    if {[lindex $line 0] eq "register" && [chain_successor $index] ne ""} {
      set previous [$block findInst [lindex $line 1]]
      set away [distance [center $previous] $here]
      if {$away < $best_distance} {
        set best $index
        set best_distance $away
      }
    }
    incr index
  }
  set previous [$block findInst [lindex $chains $best 1]]
  set next [chain_successor $best]
  set chain_net [[$next findITerm SCD] getNet]
  rewire [$next findITerm SCD] [signal_net $register]
  rewire [$inst findITerm SCD] $chain_net
  set chains [linsert $chains [expr {$best + 1}] "register [string map {\\ {}} [$inst getName]]"]
  puts "  $register: [$inst getName] between [lindex $chains $best 1] and [$next getName]"
}

# GATES
foreach {signal copy} $copies {
  set first [take_spare inv [dict get $positions $signal]]
  set second [take_spare inv [center $first]]
  rewire [$first findITerm A] $copy
  rewire [$first findITerm Y] [signal_net ${signal}_n]
  rewire [$second findITerm A] [signal_net ${signal}_n]
  rewire [$second findITerm Y] [signal_net $signal]
}
foreach {kind pins} $gates {
  set inst [take_spare $kind [target $pins]]
  foreach {pin signal} $pins {
    rewire [$inst findITerm $pin] [signal_net $signal]
  }
  foreach {pin signal} $pins {
    if {$pin in {Y X}} {
      dict set positions $signal [center $inst]
    }
  }
}

foreach {endpoint signal} $rewired {
  lassign $endpoint pin register
  rewire [[find_register $register] findITerm $pin] [signal_net $signal]
}

# CHAIN LENGTHS
set chain_file [open $build/scan_chains.txt w]
set header ""
set lines {}
proc flush_chain {} {
  if {$::header ne ""} {
    set count 0
    foreach line $::lines {
      incr count [expr {[lindex $line 0] eq "register" ? 1 : [lindex $line end]}]
    }
    puts $::chain_file [lreplace $::header end end $count]
    puts $::chain_file [join $::lines \n]
    puts "scan chain [lindex $::header 1]: $count registers"
  }
}
foreach line $chains {
  if {[lindex $line 0] eq "chain"} {
    flush_chain
    set header $line
    set lines {}
  } else {
    lappend lines $line
  }
}
flush_chain
close $chain_file

# CLEARED WIRES
# Every net whose pins changed loses its wiring and is routed again. A net left with one pin keeps none.
set nets_file [open $build/eco_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $nets_file $name
}
close $nets_file

set spares_file [open $build/eco_spares.txt w]
foreach entry $used_spares {
  lassign $entry inst kind cluster away
  puts $spares_file [format "%-28s %-18s %-8s %-16s %.1f" [$inst getName] [[$inst getMaster] getName] $kind $cluster [expr {$away / 1000.0}]]
}
close $spares_file
puts "spare cells used: [llength $used_spares], changed nets: [dict size $changed]"

write_def $build/eco_connect.def
