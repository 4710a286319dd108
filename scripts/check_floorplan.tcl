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
if {$level ni {ser_engine ser_cluster}} {
  puts stderr "no targets for level $level"
  exit 2
}
set top_layer [dict get {ser_engine 6 ser_cluster 7} $level]
set chains_wanted [dict get {ser_engine {{} {} {} {}} ser_cluster {clk clk clk clk hclk}} $level]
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
if {$level eq "ser_engine"} {
  verdict utilization [expr {$settings(utilization) == 0.54 && abs($utilization - 0.54) <= 0.01}] \
    [format "%.1f%% placed, %.0f%% set, target 54%% within a point" [expr {100 * $utilization}] [expr {100 * $settings(utilization)}]]
}

# Threshold voltage mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
}
set share [expr {$cells ? double($slvt) / $cells : 0}]
verdict "SLVT share" [expr {$cells > 0 && $share <= 0.25}] [format "%d of %d cells (%.1f%%), at most 25%%" $slvt $cells [expr {100 * $share}]]

# Cluster-wide share, with each engine instance counted from the engine's own report
if {$level eq "ser_cluster" && [info exists ::env(CHECK_ENGINE_REPORT)]} {
  set engine_cells ""
  if {[file isfile $::env(CHECK_ENGINE_REPORT)]} {
    set channel [open $::env(CHECK_ENGINE_REPORT)]
    foreach line [split [read $channel] \n] {
      if {[regexp {^(?:ok|FAIL) +SLVT share: (\d+) of (\d+) cells} $line -> engine_slvt engine_cells]} break
    }
    close $channel
  }
  set instances 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ser_engine"} { incr instances }
  }
  if {$engine_cells eq "" || $engine_cells == 0 || $instances == 0} {
    verdict "SLVT share cluster-wide" 0 "no engine SLVT line in $::env(CHECK_ENGINE_REPORT), or no engine instance"
  } else {
    set all_slvt [expr {$slvt + $instances * $engine_slvt}]
    set all_cells [expr {$cells + $instances * $engine_cells}]
    set all_share [expr {double($all_slvt) / $all_cells}]
    verdict "SLVT share cluster-wide" [expr {$all_share <= 0.25}] \
      [format "%d of %d cells (%.1f%%) with %d engines, at most 25%%" $all_slvt $all_cells [expr {100 * $all_share}] $instances]
  }
}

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

# Engines around the spine: outline, channels and orientation
if {$level eq "ser_cluster"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict outline [expr {abs($aspect - 1.6) <= 0.05}] [format "%.1f x %.1f um, %.3f to 1, target 1.6" [um [$die dx]] [um [$die dy]] $aspect]

  set wrong {}
  set boxes {}
  foreach {name place} $settings(engines) {
    lassign $place side row orientation
    set inst [$block findInst $name]
    set wanted [expr {$side eq "east" ? "MY" : "R0"}]
    if {$inst eq "NULL" || [$inst getOrient] ne $wanted || $orientation ne $wanted} {
      lappend wrong "$name [expr {$inst eq "NULL" ? "missing" : [$inst getOrient]}], set $orientation"
      continue
    }
    dict set boxes $side $row [$inst getBBox]
  }
  verdict orientation [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong {; }] : "west engines as drawn (R0), east engines mirrored (MY)"}]

  set channels {}
  set spine {}
  if {![llength $wrong]} {
    foreach side {west east} {
      lappend channels [format %.2f [um [expr {[[dict get $boxes $side north] yMin] - [[dict get $boxes $side south] yMax]}]]]
    }
    set spine_west [tcl::mathfunc::max [[dict get $boxes west north] xMax] [[dict get $boxes west south] xMax]]
    set spine_east [tcl::mathfunc::min [[dict get $boxes east north] xMin] [[dict get $boxes east south] xMin]]
    set spine [list $spine_west $spine_east]
    set offset [um [expr {($spine_west + $spine_east) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
  }
  set channel_ok [expr {[llength $channels] == 2}]
  foreach channel $channels {
    if {$channel > 12.0 || $channel <= 0} { set channel_ok 0 }
  }
  verdict channels [expr {$channel_ok && abs($offset) < 1.0}] \
    [format "%s um between the engines of each side (at most 12), spine centred within %.2f um" $channels $offset]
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
} elseif {$level eq "ser_cluster" && [llength $spine]} {
  lassign $spine spine_west spine_east
  set channel_south [[dict get $boxes west south] yMax]
  set channel_north [[dict get $boxes west north] yMin]
  set corner [expr {round(15.0 * $dbu)}]
  set spill [expr {round(20.0 * $dbu)}]
  set rules {
    ingress {ing_*} {$edge eq "north" && (($x >= $spine_west && $x <= $spine_east && $layer in {M5 M7}) ||
                     ($x >= $spine_west - $spill && $x <= $spine_east + $spill && $layer eq "M7"))}
    egress {egr_*} {$edge eq "south" && $x >= $spine_west && $x <= $spine_east && $layer in {M5 M7}}
    fabric {ahb_* hclk hresetn} {$edge eq "west" && $y >= $channel_south && $y <= $channel_north}
    clock {clk} {($edge eq "west" && $y < $corner) || ($edge eq "south" && $x < $corner)}
  }
} else {
  verdict pins 0 "the engines are misplaced, so the pin sides were not judged"
}
if {[info exists rules]} {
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
      if {$x eq "" || ![expr $rule] || [string index $layer 0] ne "M" || [string range $layer 1 end] > $top_layer} {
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
# Find the next scan input or the scan output behind a net
# Repair may have put buffers or inverters between a flop and the next one in
# its chain or before a scan output, so the search passes through those.
proc next_in_chain {net out_name} {
  set frontier [list $net]
  for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $out_name} {
          return [list end {}]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_frontier [$output getNet]
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return [list none {}]
}

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $settings(scan_chains)} {incr chain} {
  set bterm [$block findBTerm "$settings(scan_in)\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set out_name "$settings(scan_out)\[$chain\]"
  set length 0
  set ended 0
  set last ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    lassign [next_in_chain $net $out_name] kind inst
    if {$kind ne "flop"} {
      set ended [expr {$kind eq "end"}]
      break
    }
    incr length
    set last [string map {\\ {}} [$inst getName]]
    set net [[$inst findITerm QN] getNet]
  }
  lappend lengths $length
  if {!$ended} {
    lappend chain_faults "chain $chain does not reach $out_name"
  }
  if {$settings(scan_first_stage) ne "" && [string match $settings(scan_first_stage) $last]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage $last"
  }
}
set total [tcl::mathop::+ {*}$lengths]
set chain_clocks [expr {[info exists settings(scan_chain_clocks)] ? $settings(scan_chain_clocks) : [lrepeat $settings(scan_chains) {}]}]
set spread 0.0
foreach clock [lsort -unique $chain_clocks] {
  set group [lmap index [lsearch -all -exact $chain_clocks $clock] { lindex $lengths $index }]
  set mean [expr {double([tcl::mathop::+ {*}$group]) / [llength $group]}]
  if {$mean > 0} {
    set spread [expr {max($spread, ([tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group]) / $mean)}]
  }
}
verdict "scan chains" [expr {![llength $chain_faults] && $total == $scan_flops && $scan_flops > 0 && $spread <= 0.05 &&
    $chain_clocks eq $chains_wanted}] \
  "lengths $lengths of $scan_flops scan flops, clocks [expr {[string trim [join $chain_clocks]] eq "" ? "one" : $chain_clocks}][expr {[llength $chain_faults] ? ", [join $chain_faults {, }]" : ""}]"

# Routing layers
regexp {^M(\d+)-M(\d+)$} $settings(signal_layers) -> signal_low signal_high
regexp {^M(\d+)-M(\d+)$} $settings(clock_layers) -> clock_low clock_high
verdict "routing layers" [expr {$signal_low >= 1 && $signal_high <= $top_layer && $clock_high <= $top_layer}] \
  "signals $settings(signal_layers), clocks $settings(clock_layers), top M$top_layer"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
