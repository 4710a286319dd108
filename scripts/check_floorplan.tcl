# Floorplan and scan check

# Read the inputs
# openroad passes no words to a script, so the inputs come from the environment.
foreach name {CHECK_DEF CHECK_SETTINGS} {
  if {![info exists ::env($name)]} {
    puts stderr "usage: CHECK_DEF=DEF CHECK_SETTINGS=SETTINGS \[CHECK_LEVEL=LEVEL\] openroad -exit check_floorplan.tcl"
    exit 2
  }
}
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "ser_engine"}]
puts "check_floorplan: $level, $::env(CHECK_DEF), $::env(CHECK_SETTINGS)"
source $::env(CHECK_SETTINGS)

# Read the placed design
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $settings(vt) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $settings(block_lefs) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {double($value) / $::dbu} }

set passed 0
set failed 0
proc verdict {name ok text} {
  if {$ok} {
    puts "ok    $name: $text"
    incr ::passed
  } else {
    puts "FAIL  $name: $text"
    incr ::failed
  }
}

# Utilization of cells, taps and macros over the core
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$area / $core_area}]
verdict utilization [expr {$settings(utilization) == 0.54 && abs($utilization - 0.54) <= 0.01}] \
  [format "%.1f%% placed, %.0f%% set, target 54%% within a point" [expr {100 * $utilization}] [expr {100 * $settings(utilization)}]]

# Keep-outs around every macro
set halo_faults 0
lassign $settings(macro_halo) halo_x halo_y
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < $halo_x - 1e-6 || [um [$halo yMin]] < $halo_y - 1e-6} {
    incr halo_faults
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      incr halo_faults
      break
    }
  }
}
verdict keep-outs [expr {[llength $macros] > 0 && $halo_faults == 0 && $halo_x > 0 && $halo_y > 0}] \
  "[llength $macros] macros, halo $halo_x x $halo_y um, $halo_faults without a clear halo"

# SRAM pairs: orientation, facing pins and the north row
if {$level eq "ser_engine"} {
  set srams {}
  foreach inst $macros {
    if {[regexp $settings(sram_index) [string map {\\ {}} [$inst getName]] -> index]} {
      dict set srams $index $inst
    }
  }
  set wanted {MY MY MY MY R0 R0 R0 R0}
  set wrong {}
  for {set index 0} {$index < 8} {incr index} {
    set orient [expr {[dict exists $srams $index] ? [[dict get $srams $index] getOrient] : "missing"}]
    if {$orient ne [lindex $wanted $index] || [lindex $settings(sram_orientation) $index] ne [lindex $wanted $index]} {
      lappend wrong "SRAM $index placed $orient, set [lindex $settings(sram_orientation) $index]"
    }
  }
  verdict orientation [expr {[dict size $srams] == 8 && ![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong {; }] : "SRAM k mirrored (MY) and SRAM 4+k upright (R0) in every pair"}]

  set channels {}
  set row_faults 0
  for {set k 0} {$k < 4 && [dict size $srams] == 8} {incr k} {
    set west [[dict get $srams $k] getBBox]
    set east [[dict get $srams [expr {4 + $k}]] getBBox]
    lappend channels [format %.2f [um [expr {[$east xMin] - [$west xMax]}]]]
    if {[$west yMin] != [$east yMin] || [um [expr {[$core yMax] - [$west yMax]}]] > 0.3} {
      incr row_faults
    }
  }
  set channel_ok [expr {[llength $channels] == 4}]
  foreach channel $channels {
    if {abs($channel - 10.0) > 0.5} { set channel_ok 0 }
  }
  verdict pairs [expr {$channel_ok && !$row_faults}] \
    "channels $channels um between facing pins (about 10), $row_faults pairs off the north edge"
}

# Pin sides by interface
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[$box getTechLayer] getName]]
    }
  }
  return {}
}
proc edge_of {x y} {
  set tolerance [expr {round(0.5 * $::dbu)}]
  if {$x >= [$::die xMax] - $tolerance} { return east }
  if {$x <= [$::die xMin] + $tolerance} { return west }
  if {$y >= [$::die yMax] - $tolerance} { return north }
  if {$y <= [$::die yMin] + $tolerance} { return south }
  return inside
}
if {$level eq "ser_engine"} {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set height [expr {[$die yMax] - [$die yMin]}]
  set rules {
    ingress {in_*} {$edge eq "east" && $y > $middle}
    egress {out_* evt_*} {$edge eq "east" && $y < $middle}
    clock {clk} {$edge eq "east" && abs($y - $middle) < 0.02 * $height}
  }
  foreach {interface patterns rule} $rules {
    set count 0
    set misplaced {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set match 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set match 1 }
      }
      if {!$match} continue
      incr count
      lassign [pin_place $name] x y layer
      set edge [expr {$x eq "" ? "none" : [edge_of $x $y]}]
      if {$x eq "" || ![expr $rule] || [string index $layer 0] ne "M" || [string range $layer 1 end] > 6} {
        lappend misplaced $name
      }
    }
    verdict "pins $interface" [expr {$count > 0 && ![llength $misplaced]}] \
      "$count pins, [llength $misplaced] off their side[expr {[llength $misplaced] ? " ([lrange $misplaced 0 4])" : ""}]"
  }
}

# Scan chains, traced from each scan input to a scan output
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr scan_flops }
}
# Follow a net through a buffer or inverter that repair put on it
proc through_buffer {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  return NULL
}

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $settings(scan_chains)} {incr chain} {
  set bterm [$block findBTerm "$settings(scan_in)\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [[[$iterm getInst] findITerm QN] getNet]
        incr length
        break
      }
    }
    if {$next eq "NULL"} {
      foreach out [$net getBTerms] {
        if {[$out getName] eq "$settings(scan_out)\[$chain\]"} { set ended 1 }
      }
      if {!$ended} {
        set next [through_buffer $net]
      }
      if {$next eq "NULL"} break
    }
    set net $next
  }
  lappend lengths $length
  if {!$ended} {
    lappend chain_faults "chain $chain does not reach $settings(scan_out)\[$chain\]"
  }
}
set total [tcl::mathop::+ {*}$lengths]
set mean [expr {double($total) / max(1, [llength $lengths])}]
set spread [expr {$mean > 0 ? ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean : 1}]
verdict "scan chains" [expr {![llength $chain_faults] && $total == $scan_flops && $scan_flops > 0 && $spread <= 0.05 &&
    $settings(scan_chains) == 4}] \
  "lengths $lengths of $scan_flops scan flops[expr {[llength $chain_faults] ? ", [join $chain_faults {, }]" : ""}]"

# Routing layers
set top_layer 6
regexp {^M(\d+)-M(\d+)$} $settings(signal_layers) -> signal_low signal_high
regexp {^M(\d+)-M(\d+)$} $settings(clock_layers) -> clock_low clock_high
verdict "routing layers" [expr {$signal_low >= 1 && $signal_high <= $top_layer && $clock_high <= $top_layer}] \
  "signals $settings(signal_layers), clocks $settings(clock_layers), top M$top_layer"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
