set results $::env(RESULTS_DIR)
read_db $::env(DCU_METAL_ECO_START)

set block [ord::get_db_block]
set record [open $::env(REPORTS_DIR)/metal_eco.txt w]
set lost_pin [dict create]
set gained_pins [dict create]
set used_spares [list]

# SPARES NEAR THE CHANGE
# A free spare is a prefixed cell whose output drives no net. Each gate takes the free spare of its type that
# lies nearest to the anchor, the centre of the cells that the change names with anchor_at.
set spare_prefix spare_

proc anchor_at {names} {
  global block anchor_x anchor_y
  set anchor_x 0
  set anchor_y 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 901 "anchor $name is not in the layout"
    }
    lassign [$inst getLocation] x y
    incr anchor_x $x
    incr anchor_y $y
  }
  set anchor_x [expr {$anchor_x / [llength $names]}]
  set anchor_y [expr {$anchor_y / [llength $names]}]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc take_spare {master} {
  global block spare_prefix anchor_x anchor_y used_spares
  set best "NULL"
  set best_distance -1
  foreach inst [$block getInsts] {
    if {[string first $spare_prefix [$inst getName]] != 0 || [[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[lsearch -exact $used_spares [$inst getName]] >= 0} {
      continue
    }
    set output [output_pin $inst]
    if {$output eq "NULL" || [$output getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 902 "no free spare $master is left"
  }
  lappend used_spares [$best getName]
  return $best
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Connect one pin to a net, taking it off the net that it was on
proc reconnect {iterm net_name} {
  global lost_pin gained_pins
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set lost_pin [$old getName] 1
    $iterm disconnect
  }
  set net [find_net $net_name]
  $iterm connect $net
  dict lappend gained_pins $net_name "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

# One spare gate of the change: its type, then pins and their nets. A net that the layout lacks is made.
proc spare_gate {role master connections} {
  global record
  set inst [take_spare $master]
  $inst setDoNotTouch 0
  dict for {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 903 "$master has no pin $pin"
    }
    reconnect $iterm $net_name
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $connections [[$iterm getMTerm] getName]]} {
      utl::error FLW 904 "input [[$iterm getMTerm] getName] of $role is left on its tie"
    }
  }
  $inst setDoNotTouch 1
  lassign [$inst getLocation] x y
  puts $record [format "spare %-14s %-24s %-24s at %.3f %.3f" $role [$inst getName] $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# The net on a pin of a cell of the base layers
proc pin_net {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 906 "$inst_name is not in the layout"
  }
  return [[[$inst findITerm $pin] getNet] getName]
}

# A pin of a cell of the base layers moves to another net
proc move_pin {inst_name pin net_name} {
  global block record
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 905 "$inst_name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [[$iterm getNet] getName]
  reconnect $iterm $net_name
  puts $record "moved $inst_name/$pin from $old to $net_name"
}

# THE CHANGE
source $::env(DCU_METAL_ECO_PATCH)

# NETS TO ROUTE
# A net that lost a pin, a spare's tie net among them, is routed again whole, since its old wiring still
# reaches that pin. A net of the base layers that only gained pins keeps its wiring, and its new pins are
# joined to that wiring as a tap. All other wiring stays as it is. A net left with no pin is removed.
set route_list [open $results/6_0_eco_nets.txt w]
set tap_list [open $results/6_0_eco_taps.txt w]
set routed 0
set tapped 0
foreach name [lsort [dict keys [dict merge $lost_pin $gained_pins]]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {[dict exists $lost_pin $name] || $wire eq "NULL"} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      puts $record "removed net $name"
      odb::dbNet_destroy $net
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      puts $record "net $name left with its driver alone, unrouted"
      continue
    }
    puts $route_list $name
    puts $record "net $name routed again with [llength [$net getITerms]] pins"
    incr routed
  } else {
    foreach pin [dict get $gained_pins $name] {
      puts $tap_list "$name $pin"
    }
    puts $record "net $name tapped for [llength [dict get $gained_pins $name]] new pins"
    incr tapped
  }
}
close $route_list
close $tap_list
puts $record "nets routed again $routed, nets tapped $tapped"

set by_type [dict create]
foreach name $used_spares {
  dict incr by_type [[[$block findInst $name] getMaster] getName]
}
dict for {master count} $by_type {
  puts $record "used $master $count"
}
puts $record "spares used [llength $used_spares]"
close $record

set channel [open $results/6_0_dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $channel [$inst getName]
  }
}
close $channel

write_def $results/6_0_eco.def
