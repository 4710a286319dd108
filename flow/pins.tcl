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

# Snap a place along the edge to a track of the layer
proc on_track {layer_name edge along} {
  global block tech
  set tracks [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$edge in {east west}} {
    lassign [$tracks getGridPatternY 0] origin count step
  } else {
    lassign [$tracks getGridPatternX 0] origin count step
  }
  list [expr {$origin + round(double($along - $origin) / $step) * $step}] $step
}

# Place each group over its share of the edge
# Pins take the group's layers in turn, so that pins on one layer stand at
# least two of its tracks apart while the group stays within its share.
foreach group $settings(pin_groups) {
  lassign $group name edge layers from to patterns
  set ports {}
  foreach pattern $patterns {
    set found [bit_order [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $found]} {
      flow_error "pin group $name: no port matches $pattern"
    }
    lappend ports {*}$found
  }
  if {$edge in {east west}} {
    set low [$die yMin]
    set length [expr {[$die yMax] - [$die yMin]}]
  } else {
    set low [$die xMin]
    set length [expr {[$die xMax] - [$die xMin]}]
  }
  set count [llength $ports]
  set start [expr {$low + $from * $length}]
  set pitch [expr {$count > 1 ? ($to - $from) * $length / ($count - 1) : 0}]
  set last_on_layer {}
  set index 0
  foreach port $ports {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [on_track $layer_name $edge [expr {$start + $index * $pitch}]] along step
    if {[dict exists $last_on_layer $layer_name] && $along - [dict get $last_on_layer $layer_name] < 2 * $step} {
      flow_error "pin group $name: $count pins do not fit in its share of the $edge edge"
    }
    dict set last_on_layer $layer_name $along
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
  puts "pin group $name: $count pins on the $edge edge, [format %.3f [expr {$pitch / $dbu}]] um apart on $layers"
}

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    flow_error "port [$bterm getName] has no pin"
  }
}

save_stage 2_pins
