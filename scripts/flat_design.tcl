# Flat design of the cluster and its engines

set engines {u_engine_nw u_engine_sw u_engine_ne u_engine_se}

# Stop with a reason
proc flat_fail {text} {
  puts "$::check: FAIL $text"
  exit 1
}

# Time since the session began
set session_start [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::session_start}] s"
}

# Note a miss and go on
set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "$::check: miss: $text"
}

# Take a setting from the environment
# sta and openroad pass no words to a script, so the inputs come from there.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    flat_fail "$name is not set"
  }
  return $default
}

set design [setting FLAT_DESIGN ser_cluster]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
if {$design ni {ser_cluster ser_engine}} {
  flat_fail "no such level $design"
}
if {$corner ni {SS FF}} {
  flat_fail "no such corner $corner"
}
file mkdir $out

# Stop on a missing input
set inputs [list FLAT_ENGINE_NETLIST FLAT_ENGINE_SPEF]
if {$design eq "ser_cluster"} {
  lappend inputs FLAT_CLUSTER_NETLIST FLAT_CLUSTER_SPEF
}
foreach name $inputs {
  set file [setting $name]
  if {![file isfile $file] || [file size $file] == 0} {
    flat_fail "input $name is missing or empty: $file"
  }
  set input($name) $file
  puts "$check: $name $file, written [clock format [file mtime $file] -format {%Y-%m-%d %H:%M}]"
}

# Read the cell views of the corner
# Both levels use the same threshold voltages as the flow.
set vts {}
set physical_cells {}
foreach level {ser_engine ser_cluster} {
  source flow/$level/settings[expr {[info exists ::env(SER_SETTINGS_SUFFIX)] ? $::env(SER_SETTINGS_SUFFIX) : ""}].tcl
  lappend vts {*}$settings(vt)
  lappend physical_cells {*}$settings(fill_cells) $settings(tap_cell)
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "$check: reading the $corner views of [join [lsort -unique $vts] {, }]"
foreach vt [lsort -unique $vts] {
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Read and link the netlists
# No timing view of the engine is read, so every engine instance links to the
# engine's own netlist.
puts "$check: linking $design, after [elapsed]"
read_verilog $input(FLAT_ENGINE_NETLIST)
if {$design eq "ser_cluster"} {
  read_verilog $input(FLAT_CLUSTER_NETLIST)
}
if {[catch {link_design $design} message]} {
  flat_fail "$design does not link: $message"
}
if {$design eq "ser_cluster"} {
  foreach engine $engines {
    set cell [get_cells -quiet $engine]
    if {$cell eq "" || [get_property $cell ref_name] ne "ser_engine" || ![get_property $cell is_hierarchical]} {
      flat_fail "$engine is not an instance of the engine's netlist"
    }
  }
}

# Stop on a cell without a timing view
# Fill and tap cells have none and carry no signal.
puts "$check: checking the cells' views, after [elapsed]"
set masters {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    dict incr masters [get_property $cell ref_name]
  }
}
set unknown {}
dict for {master count} $masters {
  if {$master ni $physical_cells && [get_lib_cells -quiet */$master] eq ""} {
    lappend unknown "$master ($count)"
  }
}
if {[llength $unknown]} {
  flat_fail "cells without a timing view: [join $unknown {, }]"
}

# Read the parasitics
# The engine's parasitics are read once for each instance, under its name.
puts "$check: reading the parasitics, after [elapsed]"
if {$design eq "ser_cluster"} {
  read_spef $input(FLAT_CLUSTER_SPEF)
  foreach engine $engines {
    read_spef -path $engine $input(FLAT_ENGINE_SPEF)
  }
} else {
  read_spef $input(FLAT_ENGINE_SPEF)
}

# Cell pins that the net of a driver reaches
proc wire_loads {driver} {
  set loads {}
  set edges [[lindex [$driver vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      lappend loads [get_full_name [$edge to_pin]]
    }
  }
  $edges finish
  return $loads
}

# Count the nets without parasitics
# A driver that reaches no pin (a spare full-adder output, an unused AHB-Lite
# input) has nothing to annotate and is not counted.
puts "$check: counting nets without parasitics, after [elapsed]"
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated {}
set partial {}
foreach line [split $text \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^\s+(\S+)} $line -> name] && $section ne ""} {
    lappend $section $name
  } elseif {[string trim $line] ne ""} {
    flat_fail "unparsed line in the parasitic annotation report: $line"
  }
}
if {$section ne "partial"} {
  flat_fail "the parasitic annotation report has no count of partly annotated drivers"
}
set loaded {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {$pin eq ""} {
    flat_fail "unannotated driver $name is not in the netlist"
  }
  if {[llength [wire_loads $pin]]} {
    lappend loaded $name
  }
}
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 10]
set missing [expr {[llength $loaded] + [llength $partial]}]
puts "$check: [llength $unannotated] drivers without parasitics, [llength $loaded] of them with loads,\
  [llength $partial] partly annotated, limit $unannotated_limit"
if {$missing > $unannotated_limit} {
  puts "  for example: [lrange [concat $partial $loaded] 0 9]"
  flat_fail "$missing nets with loads lack parasitics, more than $unannotated_limit"
}

# Cell pins behind an engine's clock pin
proc engine_clock_loads {engine} {
  set net [get_nets -of_objects [get_pins $engine/clk]]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    set driver [sta::get_port_pin [get_ports clk]]
  }
  lsearch -all -inline -glob [wire_loads $driver] $engine/*
}

# Find the clock trees
# A level's tree is taken as built when the net at its clock pin drives no
# more than a few buffers, rather than the registers themselves.
set root [sta::get_port_pin [get_ports clk]]
set root_loads [wire_loads $root]
set tree_levels {}
if {$design eq "ser_cluster"} {
  set spine_loads [lsearch -all -inline -not -regexp $root_loads "^([join $engines |])/"]
  dict set tree_levels ser_cluster [llength $spine_loads]
  foreach engine $engines {
    dict set tree_levels $engine [llength [engine_clock_loads $engine]]
  }
} else {
  dict set tree_levels ser_engine [llength $root_loads]
}
set untreed [dict keys [dict filter $tree_levels script {level loads} { expr {$loads > 64} }]]
dict for {level loads} $tree_levels {
  puts "$check: clock pin of $level drives $loads cell pins directly"
}
