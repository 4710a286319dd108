# Cluster static IR drop at the engine landings

# Read the settings
# openroad passes no words to a script, so the inputs come from the environment.
foreach name {CLUSTER_IR_DEF CLUSTER_IR_ENGINE_LEF CLUSTER_IR_ENGINE_LIB CLUSTER_IR_ENGINE_REPORT CLUSTER_IR_ENGINE_DEF
              CLUSTER_IR_SPINE_POWER CLUSTER_IR_OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "usage: CLUSTER_IR_DEF=DEF CLUSTER_IR_ENGINE_LEF=LEF CLUSTER_IR_ENGINE_LIB=LIB CLUSTER_IR_ENGINE_REPORT=JSON\
      CLUSTER_IR_ENGINE_DEF=DEF CLUSTER_IR_SPINE_POWER=TSV CLUSTER_IR_OUT=DIR \[CLUSTER_IR_MODELS='node landings specified'\]\
      \[CLUSTER_IR_NETS='VDD VSS'\] openroad -exit cluster_ir.tcl"
    exit 2
  }
}
set models [expr {[info exists ::env(CLUSTER_IR_MODELS)] ? $::env(CLUSTER_IR_MODELS) : "node landings specified"}]
set nets [expr {[info exists ::env(CLUSTER_IR_NETS)] ? $::env(CLUSTER_IR_NETS) : "VDD VSS"}]
if {[llength $models] == 0 || [llength $nets] == 0
    || [llength [lsearch -all -inline -not -regexp $models {^(node|landings|specified)$}]] > 0
    || [llength [lsearch -all -inline -not -regexp $nets {^(VDD|VSS)$}]] > 0} {
  puts stderr "models are node, landings and specified, nets are VDD and VSS"
  exit 2
}
# Scale the grid's resistances, for probes of the grid (make grid-probe)
# CLUSTER_IR_SCALE lists layers or cuts, each with a factor. A scaled run gives
# no verdict: it ends with a PROBE line, which make cluster-ir does not take.
set layer_names {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9}
set scale {}
if {[info exists ::env(CLUSTER_IR_SCALE)] && $::env(CLUSTER_IR_SCALE) ne ""} {
  set scale $::env(CLUSTER_IR_SCALE)
  if {[catch {dict size $scale}]} {
    puts stderr "CLUSTER_IR_SCALE '$scale' is not a list of layers and factors"
    exit 2
  }
  dict for {name factor} $scale {
    if {$name ni $layer_names || ![string is double -strict $factor] || $factor <= 0} {
      puts stderr "CLUSTER_IR_SCALE: '$name $factor' is not a layer or cut of $layer_names with a factor above 0"
      exit 2
    }
  }
}
set out $::env(CLUSTER_IR_OUT)
file mkdir $out
set repository [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set supply 0.7

proc fail {text} {
  puts "cluster_ir: FAIL $text"
  exit 1
}
proc progress {text} {
  puts "cluster_ir: $text"
  flush stdout
}
proc read_text {path} {
  if {![file readable $path]} { fail "missing input $path" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Read the limit, the engine power and the bumps
# The speed grade's configuration, limits and settings (SER_SETTINGS_SUFFIX,
# which make exports: empty for the 1.0625 GHz grade)
set suffix [expr {[info exists ::env(SER_SETTINGS_SUFFIX)] ? $::env(SER_SETTINGS_SUFFIX) : ""}]
set config $repository/signoff/ser_cluster$suffix.toml
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)\s*$} [read_text $repository/signoff/ser_cluster$suffix.limits.toml] -> limit]} {
  fail "no ir_drop_pct in the cluster's limits"
}
package require json
if {[catch {dict get [json::json2dict [read_text $::env(CLUSTER_IR_ENGINE_REPORT)]] figures power_mw} engine_mw]
    || ![string is double -strict $engine_mw] || $engine_mw <= 0} {
  fail "no power_mw figure in $::env(CLUSTER_IR_ENGINE_REPORT)"
}
read_text $repository/flow/ser_cluster/settings$suffix.tcl
source $repository/flow/ser_cluster/settings$suffix.tcl
if {![info exists settings(m9_strap)] || [catch {dict get $settings(m9_strap) width} strap_width]
    || ![string is double -strict $strap_width]} {
  fail "no M9 strap width in the cluster's settings"
}
foreach net $nets {
  if {![regexp "\nsources\\.$net = \\\[\n(.*?)\n\\\]" [read_text $config] -> body]} {
    fail "no $net sources in $config"
  }
  set sources($net) $out/$net.vsrc
  set channel [open $sources($net) w]
  foreach line [split $body \n] {
    if {![regexp {^\s*\[\s*"M9"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\],?\s*$} $line -> x y]} {
      fail "unparsed $net source line '$line' in $config"
    }
    # Feed each point over the width of its M9 strap
    puts $channel "$x, $y, $strap_width, [expr {$net eq "VDD" ? $supply : 0.0}]"
  }
  close $channel
  progress "$net: [llength [split $body \n]] bump points on M9"
}
progress [format "engines draw %.2f mW each, from %s" $engine_mw $::env(CLUSTER_IR_ENGINE_REPORT)]

# Take the SRAMs at the specification's power
# The engine's own run counts each SRAM at its view's power on the workload.
# The specification assumes 1.5 mW for each, which a second analysis takes.
if {[catch {dict get [json::json2dict [read_text $::env(CLUSTER_IR_ENGINE_REPORT)]] figures macro_power_mw} sram_mw]
    || ![string is double -strict $sram_mw] || $sram_mw <= 0} {
  fail "no macro_power_mw figure in $::env(CLUSTER_IR_ENGINE_REPORT)"
}
set srams [llength [regexp -all -inline -line {^\s*- \S+ fakeregfile_128x64 } [read_text $::env(CLUSTER_IR_ENGINE_DEF)]]]
if {$srams == 0} { fail "no SRAM in $::env(CLUSTER_IR_ENGINE_DEF)" }
set specified_mw [expr {$engine_mw - $sram_mw + 1.5 * $srams}]
progress [format "%d SRAMs draw %.2f mW of each engine's power (%.2f mW each); at 1.5 mW each an engine draws %.2f mW" \
  $srams $sram_mw [expr {$sram_mw / $srams}] $specified_mw]

# Write the landing sink
# The sink is written as a LEF macro: a master made in the database alone is
# unknown to the timing network, which then crashes when an instance is made.
set side 0.544
set channel [open $out/landing_sink.lef w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nMACRO landing_sink\n  CLASS BLOCK ;\n  SIZE $side BY $side ;"
foreach {name use} {VDD POWER VSS GROUND} {
  puts $channel "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M7 ;\n        RECT 0 0 $side $side ;"
  puts $channel "    END\n  END $name"
}
puts $channel "END landing_sink\nEND LIBRARY"
close $channel

# Read the routed cluster
foreach file [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/fakeregfile_128x64.lef \
              $::env(CLUSTER_IR_ENGINE_LEF) $out/landing_sink.lef $::env(CLUSTER_IR_DEF)] {
  if {![file readable $file]} { fail "missing input $file" }
  if {[file extension $file] eq ".lef"} { read_lef $file }
}
read_def $::env(CLUSTER_IR_DEF)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set sink [[ord::get_db] findMaster landing_sink]
set side [expr {round($side * [$tech getDbUnitsPerMicron])}]
progress "read [file tail $::env(CLUSTER_IR_DEF)] of [clock format [file mtime $::env(CLUSTER_IR_DEF)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"

# Read the timing views at TT
foreach vt {LVT RVT} {
  foreach group {INVBUF_%s_TT_nldm_220122.lib.gz SIMPLE_%s_TT_nldm_211120.lib.gz AO_%s_TT_nldm_211120.lib.gz
                 OA_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {![file readable $::env(CLUSTER_IR_ENGINE_LIB)]} { fail "missing input $::env(CLUSTER_IR_ENGINE_LIB)" }
read_liberty $::env(CLUSTER_IR_ENGINE_LIB)
read_sdc $repository/constraints/ser_cluster.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# Take the spine's power from the workload
# The cluster's sign-off run gives each instance's power on the testbench's
# sustained workload at TT; the engines come from their own run instead.
set spine_power {}
foreach line [lrange [split [read_text $::env(CLUSTER_IR_SPINE_POWER)] \n] 1 end] {
  if {$line eq ""} continue
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "unparsed line '$line' in $::env(CLUSTER_IR_SPINE_POWER)"
  }
  dict set spine_power [string map {\\ {}} [lindex $fields 0]] [lindex $fields 5]
}
set spine_w 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ser_engine"} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $spine_power $name]} { fail "no workload power for $name in $::env(CLUSTER_IR_SPINE_POWER)" }
  set watts [dict get $spine_power $name]
  set spine_w [expr {$spine_w + $watts}]
  if {$watts > 0} { set_pdnsim_inst_power -inst [$inst getName] -power $watts }
}
progress [format "spine draws %.2f mW on the workload, from %s" [expr {$spine_w * 1e3}] $::env(CLUSTER_IR_SPINE_POWER)]

# Set the grid's resistances
# They are the sign-off's figures in ohm per square and per cut. set_layer_rc
# takes kohm per um of the layer's minimum width, and kohm per cut.
foreach {name ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                     M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  if {[dict exists $scale $name]} { set ohms [expr {$ohms * [dict get $scale $name]}] }
  set layer [$tech findLayer $name]
  if {[$layer getType] eq "CUT"} {
    set_layer_rc -via $name -resistance [expr {$ohms / 1e3}]
  } else {
    set_layer_rc -layer $name -resistance [expr {$ohms / 1e3 / ([$layer getWidth] / double([$tech getDbUnitsPerMicron]))}]
  }
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Find each engine's landings
# A landing is an M6-to-M7 via of the cluster's grid inside the engine's outline.
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ser_engine"} { lappend engines $inst }
}
if {[llength $engines] != 4} { fail "[llength $engines] ser_engine instances, 4 expected" }
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
      if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach inst $engines {
        set outline [$inst getBBox]
        if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
          lappend landings($net,[$inst getName]) [list $x $y]
        }
      }
    }
  }
  foreach inst $engines {
    if {![info exists landings($net,[$inst getName])]} { fail "no $net landings over [$inst getName]" }
  }
  progress "$net: [join [lmap inst $engines {format "%s %d" [$inst getName] [llength $landings($net,[$inst getName])]}] {, }] landings"
}

# Analyse one net and take the worst drop of the spine and of the engines
proc analyse {model net pattern engines_mw} {
  global out sources supply limit
  set voltages $out/${net}_$model.csv
  file delete $voltages
  progress "$model $net: analysing"
  if {[catch {with_output_to_variable text [list analyze_power_grid -net $net -vsrc $sources($net) -voltage_file $voltages]} error]} {
    fail "$model $net: the analysis stopped: $error"
  }
  puts [string trim $text]
  if {![regexp {Total power\s*:\s*(\S+) W} $text -> watts] || ![string is double -strict $watts]} {
    fail "$model $net: no total power in the analysis"
  }
  progress [format "%s %s: %.1f mW drawn, %.1f mW of it by the spine" $model $net [expr {$watts * 1e3}] \
    [expr {$watts * 1e3 - $engines_mw}]]
  set worst [dict create spine 0.0 engine 0.0]
  set nodes [dict create spine 0 engine 0]
  foreach line [lrange [split [read_text $voltages] \n] 1 end] {
    if {$line eq ""} continue
    lassign [split $line ,] inst - - - - volts
    if {![string is double -strict $volts]} { fail "unparsed line '$line' in $voltages" }
    set group [expr {[string match $pattern $inst] ? "engine" : "spine"}]
    set drop [expr {1e3 * ($net eq "VDD" ? $supply - $volts : $volts)}]
    dict incr nodes $group
    if {$drop > [dict get $worst $group]} { dict set worst $group $drop }
  }
  return [list $worst $nodes]
}
proc figure {mv} {
  format "%5.2f mV %5.2f%%" $mv [expr {$mv / 10.0 / $::supply}]
}
set results {}
set failed 0

# Draw each engine's power at its centre, as the sign-off does
if {"node" in $models} {
  foreach inst $engines { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$engine_mw / 1e3}] }
  foreach net $nets {
    lassign [analyse node $net u_engine_* [expr {4 * $engine_mw}]] worst nodes
    if {[dict get $nodes engine] != 4} { fail "node $net: [dict get $nodes engine] engine nodes in the voltages, 4 expected" }
    lappend results [format "node      %s  spine %s  engine node %s  (comparison)" $net \
      [figure [dict get $worst spine]] [figure [dict get $worst engine]]]
  }
}

# Spread each engine's power over its landings
# The engines are taken out, and a sink on M7 stands over each landing of the
# net, drawing the engine's power over that net's landing count.
if {"landings" in $models} {
  set sinks 0
  foreach inst $engines {
    set name [$inst getName]
    odb::dbInst_destroy $inst
    foreach net {VDD VSS} {
      set count [llength $landings($net,$name)]
      foreach point $landings($net,$name) {
        set instance [odb::dbInst_create $block $sink sink_${name}_${net}_[incr sinks]]
        $instance setLocation [expr {[lindex $point 0] - $side / 2}] [expr {[lindex $point 1] - $side / 2}]
        $instance setPlacementStatus FIRM
        [$instance findITerm $net] connect [$block findNet $net]
        set_pdnsim_inst_power -inst [$instance getName] -power [expr {$engine_mw / 1e3 / $count}]
      }
    }
  }
  progress "placed $sinks landing sinks"
}
foreach model {landings specified} {
  if {$model ni $models} continue
  if {$model eq "specified"} {
    if {"landings" ni $models} { fail "the model specified needs the model landings" }
    foreach inst [$block getInsts] {
      if {![regexp {^sink_(.*)_(VDD|VSS)_[0-9]+$} [$inst getName] -> name net]} continue
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$specified_mw / 1e3 / [llength $landings($net,$name)]}]
    }
  }
  foreach net $nets {
    lassign [analyse $model $net sink_*_${net}_* [expr {4 * ($model eq "specified" ? $specified_mw : $engine_mw)}]] worst nodes
    set expected [llength [concat {*}[lmap key [array names landings $net,*] {set landings($key)}]]]
    if {[dict get $nodes engine] != $expected} {
      fail "landings $net: [dict get $nodes engine] sinks in the voltages, $expected placed"
    }
    set drop [tcl::mathfunc::max [dict get $worst spine] [dict get $worst engine]]
    set verdict [expr {$drop / 10.0 / $supply <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL" && $model eq "landings"} { incr failed }
    if {$model eq "specified"} { set verdict "($verdict, SRAMs at 1.5 mW)" }
    lappend results [format "%-9s %s  spine %s  engine sinks %s  %s, limit %.1f%%" $model $net \
      [figure [dict get $worst spine]] [figure [dict get $worst engine]] $verdict $limit]
  }
}

# Report
set channel [open $out/cluster_ir.txt w]
foreach line $results {
  puts "cluster_ir: $line"
  puts $channel $line
}
close $channel
if {[dict size $scale]} {
  puts "cluster_ir: PROBE with the resistances of $scale scaled, no verdict"
  exit 0
}
if {$failed} {
  puts "cluster_ir: FAIL $failed of [llength $nets] nets over the limit at the landings"
  exit 1
}
puts "cluster_ir: PASS"
