# Buffer classes of a routed cluster

set check buffer_classes
set start [clock seconds]

proc fail {text} {
  puts "$::check: FAIL $text"
  exit 1
}

proc progress {text} {
  puts "$::check: $text, after [expr {[clock seconds] - $::start}] s"
}

# sta and openroad pass no words to a script, so the inputs come from the environment.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc existing {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "input is missing or empty: $path"
  }
  return $path
}

proc input_file {name} {
  return [existing [setting $name]]
}

proc emit {line} {
  puts $::report $line
  puts $line
}

proc sum {values} {
  return [tcl::mathop::+ 0.0 {*}$values]
}

proc worst {values} {
  return [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-"}]
}

# Name with every index wildcarded
proc family {name} {
  regsub {\$_.*$} $name {} name
  regsub {^u_engine_[a-z]+/} $name {u_engine_*/} name
  return [regsub -all {\[\d+\]} $name {[*]}]
}

set part [setting BUFFER_PART]
set report [open [setting BUFFER_REPORT] w]
source flow/ser_cluster/settings[expr {[info exists ::env(SER_SETTINGS_SUFFIX)] ? $::env(SER_SETTINGS_SUFFIX) : ""}].tcl
set skipped [concat $settings(tap_cell) $settings(fill_cells)]

if {$part eq "engine"} {
  # Count the synthesized cells
  set netlist [input_file BUFFER_ENGINE_NETLIST]
  progress "reading $netlist"
  set synthesized {}
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\($} $line -> master name]
        && $master ni {module input output wire assign}} {
      dict set synthesized [string map {\\ {}} $name] $master
    }
  }
  close $channel

  # Count the placed cells
  set def [input_file BUFFER_ENGINE_DEF]
  progress "reading $def"
  set placed {}
  set taps 0
  set inside 0
  set channel [open $def]
  while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      if {$master eq $settings(tap_cell)} {
        incr taps
      } elseif {$master ni $skipped} {
        dict set placed [string map {\\ {}} $name] $master
      }
    } elseif {$inside && ![regexp {^\s*(\+|;|$)} $line]} {
      fail "unparsed component line in $def: $line"
    }
  }
  close $channel
  if {![dict size $synthesized] || ![dict size $placed]} {
    fail "no cells in $netlist or $def"
  }

  # Sort the added cells by name
  # A clone of a clock buffer belongs to the tree. remap cells replace a
  # synthesized gate, so they are repair like the buffers.
  set added {}
  set masters {}
  dict for {name master} $placed {
    if {[dict exists $synthesized $name]} {
      if {[dict get $synthesized $name] ne $master} {
        dict incr masters "[dict get $synthesized $name] -> $master"
      }
      continue
    }
    switch -regexp -matchvar match -- $name {
      {^(clkbuf|clock_|clone_\d+_clkbuf)} { set class "clock tree" }
      {^hold\d+$} { set class "hold" }
      {^(input|output)\d+$} { set class "port buffers" }
      {^load_slew\d+$} { set class "load_slew (crosstalk)" }
      {^(rebuffer|remap|max_length|split|clone|wire|fanout|gate_clone)\w*\d+$} { set class "repair" }
      {^(scan|lockup)} { set class "scan additions" }
      default {
        set class [expr {[string match TIE* $master] ? "ties" : "other"}]
      }
    }
    dict lappend added $class $name
  }
  set removed {}
  dict for {name master} $synthesized {
    if {![dict exists $placed $name]} {
      dict incr removed $master
    }
  }

  # Write the growth table
  set gone [sum [dict values $removed]]
  emit "Engine growth, synthesized netlist to routed layout"
  set macros [llength [lsearch -all [dict values $synthesized] fakeregfile_128x64]]
  emit [format "  %-24s %7d   (%d of them SRAM macros)" "synthesized cells" [dict size $synthesized] $macros]
  emit [format "  %-24s %7d   (besides %d taps and the fillers)" "placed cells" [dict size $placed] $taps]
  emit ""
  emit [format "  %-24s %7s  %s" class cells "name prefixes"]
  foreach class {"clock tree" hold "port buffers" repair "load_slew (crosstalk)" "scan additions" ties other} {
    set names [expr {[dict exists $added $class] ? [dict get $added $class] : {}}]
    set prefixes {}
    foreach name $names {
      regsub {(_?\d+.*)$} $name {} prefix
      dict incr prefixes $prefix
    }
    set listed [lmap {prefix count} $prefixes { string cat $prefix " " $count }]
    emit [format "  %-24s %7d  %s" $class [llength $names] [join [lrange $listed 0 5] {, }]]
  }
  emit [format "  %-24s %7d  %s" "removed or renamed" [expr {-int($gone)}] \
    [join [lrange [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $removed] { string cat $master " " $count }] 0 5] {, }]]
  set net [expr {[dict size $placed] - [dict size $synthesized]}]
  emit [format "  %-24s %7d" "net growth" $net]
  emit ""
  emit "  Cells kept under their synthesized name but on another master: [expr {int([sum [dict values $masters]])}]"
  foreach {change count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $masters] 0 15] {
    emit [format "    %6d  %s" $count $change]
  }
  close $report
  progress "engine growth written"
  exit 0
}

if {$part ne "spine"} {
  fail "BUFFER_PART must be spine or engine, not $part"
}
set layout [setting BUFFER_LABEL]
set def [input_file BUFFER_DEF]
set spef [input_file BUFFER_SPEF]
set views [setting BUFFER_ENGINE_VIEWS]
set sdc constraints/ser_cluster.func.sdc
set engines [dict keys $settings(engines)]

# Read the kit and engine views of both corners
# The kit's FF and SS views disagree on a few arcs, which is harmless here.
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140
set platform $::env(FLOW_HOME)/platforms/asap7
progress "reading views"
define_corners SS FF
foreach corner {SS FF} {
  foreach vt $settings(vt) {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner [existing $views/ser_engine_[dict get {SS slow FF fast} $corner].lib]
}
read_lef [existing $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $settings(vt) {
  read_lef [existing $platform/lef/asap7sc7p5t_28_[string index $vt 0]_1x_220121a.lef]
}
read_lef [existing $platform/lef/fakeregfile_128x64.lef]
read_lef [existing $views/ser_engine.lef]

# Read the layout and its parasitics
progress "reading $def"
read_def $def
progress "reading $spef"
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}

# Read the functional constraints behind the built tree
set ::clock_tree_built 1
read_sdc [existing $sdc]
set_propagated_clock [all_clocks]
progress "timing $layout"
foreach corner {SS FF} {
  progress [format "%s worst hold slack %.1f ps" $corner [worst_slack -min -scene $corner]]
}

# Sort the spine's cells by name prefix
set prefixes {}
set area {}
set buffer_cells {}
set master_of {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {$name in $engines || $master in $skipped} continue
  if {![dict exists $area $master]} {
    set library_cell [get_lib_cells -of_objects $cell]
    dict set area $master [get_property $library_cell area]
    if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      lappend buffer_cells $master
    }
  }
  dict set master_of $name $master
  if {[regexp {^(clkbuf|clock_)} $name -> prefix] || [regexp {^([a-z_]+?)_?\d+$} $name -> prefix]} {
    dict lappend prefixes $prefix $name
  } else {
    dict lappend prefixes "(synthesized)" $name
  }
}
foreach prefix {hold input output} {
  if {![dict exists $prefixes $prefix]} {
    fail "no $prefix* cells in the spine of $layout"
  }
}
progress "[dict size $master_of] spine cells"

# Early delay of a buffer at a corner in ps, mean of rise and fall
# The arc delay is the library's, without the constraints' derate.
proc cell_delay {name corner side} {
  set input [lindex [get_pins -of_objects [get_cells $name] -filter "direction == input"] 0]
  set delays {}
  set edges [[lindex [$input vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "combinational"} continue
    foreach arc [$edge timing_arcs] {
      lappend delays [expr {[$edge arc_delay $arc $corner $side] * 1e12}]
    }
  }
  $edges finish
  if {![llength $delays]} {
    fail "no delay arc through $name"
  }
  return [expr {[sum $delays] / [llength $delays]}]
}

# Timing endpoints behind a buffer
# Walks forward through buffers and inverters. A gate of other logic ends the
# walk as an endpoint of its own, marked logic.
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
set endpoint_object {}
proc endpoints_behind {name} {
  global data_pins endpoint_object master_of buffer_cells
  set found {}
  set drivers [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      dict set endpoint_object [get_full_name $port] $port
      lappend found [get_full_name $port]
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set pin_name [get_full_name $pin]
      set cell_name [file dirname $pin_name]
      if {[dict exists $data_pins $pin_name] || [string match u_engine_* $cell_name]} {
        dict set endpoint_object $pin_name $pin
        lappend found $pin_name
      } elseif {[dict exists $master_of $cell_name] && [dict get $master_of $cell_name] in $buffer_cells} {
        lappend drivers {*}[get_pins -of_objects [get_cells $cell_name] -filter "direction == output"]
      } else {
        lappend found "logic $pin_name"
      }
    }
  }
  return [lsort -unique $found]
}

progress "walking from the hold and port buffers"
set behind {}
foreach prefix {hold input output} {
  foreach name [dict get $prefixes $prefix] {
    dict set behind $name [endpoints_behind $name]
  }
}
set endpoint_names [dict keys $endpoint_object]
if {![llength $endpoint_names]} {
  fail "the hold buffers of $layout reach no endpoint"
}
progress "[llength $endpoint_names] endpoints behind them"

# Worst hold path of every endpoint at each corner
# Keeps the slack, the startpoint and the delay on the path of the hold cells
# and of the input buffers, each taken from the path's own (derated) arrivals.
set timing {}
foreach corner {SS FF} {
  set paths [find_timing_paths -path_delay min -scene $corner -to [dict values $endpoint_object] \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set from [get_property $path startpoint]
    set from_name [get_full_name $from]
    if {[regexp {^(.*)/[^/]+$} $from_name -> cell_name] && ![string match u_engine_* $cell_name]} {
      set from_name $cell_name
    }
    set hold 0.0
    set input 0.0
    set previous 0.0
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set pin_name [get_full_name [get_property $point pin]]
      if {[regexp {^hold\d+/Y$} $pin_name]} {
        set hold [expr {$hold + $arrival - $previous}]
      } elseif {[regexp {^input\d+/Y$} $pin_name]} {
        set input [expr {$input + $arrival - $previous}]
      }
      set previous $arrival
    }
    dict set timing $end $corner [list [get_property $path slack] [family $from_name] $hold $input]
  }
  progress "$corner: [llength $paths] hold paths"
}
if {![dict size $timing]} {
  fail "no hold path reaches the endpoints of $layout"
}

# Table of hold classes
# A buffer's class is the startpoint families of its endpoints' worst paths
# at FF, then the endpoint families. A corner asks for the class if an
# endpoint's slack less the hold cells on its path is negative there.
set classes {}
set logic_ends 0
foreach name [dict get $prefixes hold] {
  set starts {}
  set ends {}
  foreach end [dict get $behind $name] {
    if {[string match "logic *" $end]} {
      incr logic_ends
      lappend ends "(logic)"
      continue
    }
    lappend ends [family $end]
    if {[dict exists $timing $end FF]} {
      lappend starts [lindex [dict get $timing $end FF] 1]
    }
  }
  set key [list [join [lsort -unique $starts] " "] [join [lsort -unique $ends] " "]]
  dict lappend classes $key $name
}

emit "Hold buffers of $layout ([llength [dict get $prefixes hold]] cells, func mode with scan_en held 0)"
emit "Delays are the library's early arc delays, mean of rise and fall. Slack is the worst of the class's"
emit "endpoints, now and with the hold cells on its path taken off (bare)."
emit ""
emit [format "%5s %8s %6s %8s %6s %7s %7s %8s %8s %-7s  %s" \
  cells "FF ps" mean "SS ps" mean "FF slk" "SS slk" "FF bare" "SS bare" asks "start -> endpoints"]
set rows {}
set asked {}
dict for {key names} $classes {
  set delays {FF {} SS {}}
  foreach name $names {
    foreach corner {FF SS} {
      dict lappend delays $corner [cell_delay $name $corner min]
    }
  }
  set ends {}
  foreach name $names {
    lappend ends {*}[dict get $behind $name]
  }
  set slack {FF {} SS {}}
  set bare {FF {} SS {}}
  foreach end [lsort -unique $ends] {
    foreach corner {FF SS} {
      if {[dict exists $timing $end $corner]} {
        lassign [dict get $timing $end $corner] value from hold
        dict lappend slack $corner $value
        dict lappend bare $corner [expr {$value - $hold}]
      }
    }
  }
  set asks {}
  foreach corner {FF SS} {
    if {[llength [dict get $bare $corner]] && [tcl::mathfunc::min {*}[dict get $bare $corner]] < 0} {
      lappend asks $corner
    }
  }
  set asks [expr {$asks eq "FF SS" ? "both" : $asks}]
  if {$asks eq ""} {
    foreach corner {FF SS} {
      if {[llength [dict get $bare $corner]] && [tcl::mathfunc::min {*}[dict get $bare $corner]] < $settings(hold_margin)} {
        lappend asks "m$corner"
      }
    }
    set asks [expr {$asks eq "" ? "neither" : [join $asks ,]}]
  }
  if {![llength [dict get $slack FF]]} {
    set asks "untimed"
  }
  set count [llength $names]
  set total_ff [sum [dict get $delays FF]]
  set total_ss [sum [dict get $delays SS]]
  dict incr asked $asks $count
  lappend rows [list $count [format "%5d %8.0f %6.1f %8.0f %6.1f %7s %7s %8s %8s %-7s  %s -> %s" \
    $count $total_ff [expr {$total_ff / $count}] $total_ss [expr {$total_ss / $count}] \
    [worst [dict get $slack FF]] [worst [dict get $slack SS]] [worst [dict get $bare FF]] [worst [dict get $bare SS]] \
    $asks [lindex $key 0] [lindex $key 1]]]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  emit [lindex $row 1]
}
emit "Hold buffers that reach other logic before an endpoint: $logic_ends such ends"
emit "Buffers by the corner that asks for them: [join [lmap {asks count} $asked { string cat $asks " " $count }] {, }]"
emit "(mFF or mSS: the bare slack is positive but under the hold repair's $settings(hold_margin) ps margin there)"
emit ""
progress "hold classes written"

# Port behind a port buffer
# Hold repair can put its cells between the port and its buffer, so the walk
# goes on through buffers to the port.
proc port_family {name prefix} {
  global master_of buffer_cells
  set side [expr {$prefix eq "input" ? "input" : "output"}]
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == $side"]
  for {set step 0} {$step < 20} {incr step} {
    set net [get_nets -of_objects [lindex $pins 0]]
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
      return [family [get_full_name [lindex $port 0]]]
    }
    set other [expr {$side eq "input" ? "output" : "input"}]
    set next ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == $other"] {
      set cell_name [file dirname [get_full_name $pin]]
      if {[dict exists $master_of $cell_name] && [dict get $master_of $cell_name] in $buffer_cells} {
        set next [get_pins -of_objects [get_cells $cell_name] -filter "direction == $side"]
        break
      }
    }
    if {$next eq ""} break
    set pins $next
  }
  return "$prefix (no port)"
}

# Table of port buffers
emit "Port buffers of $layout"
emit "SS delay is the late arc delay, mean of rise and fall, and delay counts the delay cells (HB*)."
emit "FF slack is the worst hold slack of the paths through the buffers, now and with the port"
emit "buffers' own delay taken off (bare)."
emit ""
emit [format "%-16s %-6s %6s %6s %8s %8s %7s %8s  %s" family side cells delay "SS mean" "SS max" "FF slk" "FF bare" cells]
set ports {}
foreach prefix {input output} {
  foreach name [dict get $prefixes $prefix] {
    dict lappend ports [list $prefix [port_family $name $prefix]] $name
  }
}
foreach key [lsort -index 1 [dict keys $ports]] {
  set names [dict get $ports $key]
  set delays [lmap name $names { cell_delay $name SS max }]
  set types {}
  set delay_cells 0
  foreach name $names {
    dict incr types [dict get $master_of $name]
    if {[string match HB* [dict get $master_of $name]]} {
      incr delay_cells
    }
  }
  set slack {}
  set bare {}
  set outputs [get_pins -of_objects [get_cells $names] -filter "direction == output"]
  foreach path [find_timing_paths -path_delay min -scene FF -through $outputs -group_path_count 1000000 -endpoint_path_count 1] {
    set own 0.0
    set previous 0.0
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      if {[regexp {^(input|output)\d+/Y$} [get_full_name [get_property $point pin]]]} {
        set own [expr {$own + $arrival - $previous}]
      }
      set previous $arrival
    }
    lappend slack [get_property $path slack]
    lappend bare [expr {[get_property $path slack] - $own}]
  }
  emit [format "%-16s %-6s %6d %6d %8.1f %8.1f %7s %8s  %s" [lindex $key 1] [lindex $key 0] [llength $names] $delay_cells \
    [expr {[sum $delays] / [llength $delays]}] [tcl::mathfunc::max {*}$delays] [worst $slack] [worst $bare] \
    [join [lmap {type count} $types { string cat [regsub {_ASAP7_75t_} $type _] " " $count }] {, }]]
}
emit ""
progress "port buffers written"

# Table of the other spine cells by prefix
emit "Spine cells of $layout by name prefix"
emit ""
emit [format "%-14s %7s %9s %8s" prefix cells "area um2" buffers]
foreach prefix [lsort [dict keys $prefixes]] {
  set names [dict get $prefixes $prefix]
  set total 0.0
  set buffers 0
  foreach name $names {
    set master [dict get $master_of $name]
    set total [expr {$total + [dict get $area $master]}]
    if {$master in $buffer_cells} {
      incr buffers
    }
  }
  emit [format "%-14s %7d %9.1f %8d" $prefix [llength $names] $total $buffers]
}
emit ""
close $report
progress "done"
