# Pins
source [file join [file dirname [info script]] common.tcl]
open_stage 1_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# Sort a bus into bit order
proc bit_order {names} {
  lsort -command {apply {{a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
  }}} $names
}

# Find the widest gap between the macros that stand along an edge
# The gap is given as shares of the edge, less 1 um at each end, so that a
# group placed in it stays clear of the macros' corners.
proc gap_along {edge} {
  global block die dbu
  set reach [expr {round(30.0 * $dbu)}]
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    switch $edge {
      north { set near [expr {[$die yMax] - [$box yMax] < $reach}] }
      south { set near [expr {[$box yMin] - [$die yMin] < $reach}] }
      east  { set near [expr {[$die xMax] - [$box xMax] < $reach}] }
      west  { set near [expr {[$box xMin] - [$die xMin] < $reach}] }
    }
    if {!$near} continue
    lappend spans [expr {$edge in {north south} ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
  }
  set low [expr {$edge in {north south} ? [$die xMin] : [$die yMin]}]
  set length [expr {$edge in {north south} ? [$die dx] : [$die dy]}]
  set best {}
  set widest 0
  set spans [lsort -integer -index 0 $spans]
  for {set index 1} {$index < [llength $spans]} {incr index} {
    set start [lindex $spans $index-1 1]
    set end [lindex $spans $index 0]
    if {$end - $start > $widest} {
      set widest [expr {$end - $start}]
      set inset [expr {round(1.0 * $dbu)}]
      set best [list [expr {double($start + $inset - $low) / $length}] \
                     [expr {double($end - $inset - $low) / $length}]]
    }
  }
  if {![llength $best]} {
    flow_error "no gap between macros along the $edge edge"
  }
  return $best
}

# List the places on a layer's tracks along part of an edge, two tracks apart
proc layer_slots {layer_name edge low high} {
  global block tech
  set tracks [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$edge in {east west}} {
    lassign [$tracks getGridPatternY 0] origin count step
  } else {
    lassign [$tracks getGridPatternX 0] origin count step
  }
  set pitch [expr {2 * $step}]
  set slots {}
  for {set along [expr {$origin + int(ceil(double($low - $origin) / $pitch)) * $pitch}]} {$along <= $high} {incr along $pitch} {
    lappend slots [list $along $layer_name]
  }
  return $slots
}

# Place each group over its share of the edge
# The places two tracks apart on each of the group's layers are merged in
# order along the edge, and the ports take an even spread of them in bit
# order, so that pins on one layer never stand closer than two tracks.
foreach group $settings(pin_groups) {
  lassign $group name edge layers from to patterns spill_layers spill
  if {$from eq "gap"} {
    lassign [gap_along $edge] from to
  }
  set ports {}
  foreach pattern $patterns {
    set found [bit_order [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $found]} {
      flow_error "pin group $name: no port matches $pattern"
    }
    lappend ports {*}$found
  }
  set low [expr {$edge in {east west} ? [$die yMin] : [$die xMin]}]
  set length [expr {$edge in {east west} ? [$die dy] : [$die dx]}]
  set start [expr {round($low + $from * $length)}]
  set end [expr {round($low + $to * $length)}]
  if {$end - $start < $dbu} {
    set start [expr {$start - $dbu / 2}]
    set end [expr {$end + $dbu / 2}]
  }
  set slots {}
  foreach layer_name $layers {
    lappend slots {*}[layer_slots $layer_name $edge $start $end]
  }
  set count [llength $ports]

  # Spill past the ends on the spill layers alone, a track pair at a time
  if {$count > [llength $slots] && $spill_layers ne ""} {
    set reach [expr {round($spill * $dbu)}]
    set spilled {}
    foreach layer_name $spill_layers {
      lappend spilled {*}[layer_slots $layer_name $edge [expr {$start - $reach}] [expr {$start - 1}]]
      lappend spilled {*}[layer_slots $layer_name $edge [expr {$end + 1}] [expr {$end + $reach}]]
    }
    set middle [expr {($start + $end) / 2}]
    set spilled [lsort -integer -index 1 [lmap slot $spilled { list $slot [expr {abs([lindex $slot 0] - $middle)}] }]]
    set extra [lrange $spilled 0 [expr {$count - [llength $slots] - 1}]]
    lappend slots {*}[lmap entry $extra { lindex $entry 0 }]
    puts "pin group $name: [llength $extra] pins spill past the share on $spill_layers"
  }
  set slots [lsort -integer -index 0 $slots]
  if {$count > [llength $slots]} {
    flow_error "pin group $name: $count pins do not fit in its share of the $edge edge ([llength $slots] places)"
  }
  set index 0
  foreach port $ports {
    set pick [expr {$count > 1 ? round(double($index) * ([llength $slots] - 1) / ($count - 1)) : [llength $slots] / 2}]
    lassign [lindex $slots $pick] along layer_name
    set along_um [expr {double($along) / $dbu}]
    switch $edge {
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along_um] }
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $along_um] }
      north { set location [list $along_um [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $along_um [expr {double([$die yMin]) / $dbu}]] }
    }
    set width [expr {double([[$tech findLayer $layer_name] getWidth]) / $dbu}]
    set size [expr {$edge in {east west} ? [list $settings(pin_size) $width] : [list $width $settings(pin_size)]}]
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
  puts [format "pin group %s: %d pins in %.1f um of the %s edge on %s" $name $count \
    [expr {double($end - $start) / $dbu}] $edge $layers]
}

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    flow_error "port [$bterm getName] has no pin"
  }
}

save_stage 2_pins
