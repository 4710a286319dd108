# Scan stitch
source [file join [file dirname [info script]] common.tcl]
open_stage 5_place

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  lassign [$inst getLocation] x y
  dict set flops [string map {\\ {}} [$inst getName]] [list $inst $x $y]
}
set chains $settings(scan_chains)
set chain_clocks [expr {[info exists settings(scan_chain_clocks)] ? $settings(scan_chain_clocks) : [lrepeat $chains {}]}]

# Order the flops of each clock by location
# The flops of one clock are cut into horizontal bands of equal count, one for
# each of its chains. Within a band the chain runs in columns from the pin edge
# outward, up one column and down the next. No chain mixes clocks.
set column [expr {round($settings(scan_column) * $dbu)}]
set order [lrepeat $chains {}]
set stitched 0
foreach clock [lsort -unique $chain_clocks] {
  set members {}
  if {$clock eq ""} {
    set members [dict values $flops]
  } else {
    foreach cell [all_registers -clock $clock -cells] {
      set name [string map {\\ {}} [get_full_name $cell]]
      if {[dict exists $flops $name]} {
        lappend members [dict get $flops $name]
      }
    }
  }
  set indexes [lsearch -all -exact $chain_clocks $clock]
  set per_chain [expr {int(ceil(double([llength $members]) / [llength $indexes]))}]
  set by_height [lsort -integer -index 2 $members]
  set band_index 0
  foreach chain $indexes {
    set band [lrange $by_height [expr {$band_index * $per_chain}] [expr {($band_index + 1) * $per_chain - 1}]]
    set keyed [lmap flop $band {
      lassign $flop inst x y
      set from_edge [expr {$settings(scan_from_east) ? -$x : $x}]
      set slot [expr {int(floor(double($from_edge) / $column))}]
      list $slot [expr {$slot % 2 ? -$y : $y}] $inst
    }]
    lset order $chain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    incr stitched [llength $band]
    incr band_index
  }
}
if {$stitched != [dict size $flops]} {
  flow_error "[expr {[dict size $flops] - $stitched}] scan flops belong to no chain"
}

# Keep synchronizer inputs off the chain ends
# A chain that ends on a synchronizer's first stage would make its scan output a
# crossing, so the flop nearest the end that is no first stage moves to the end.
# First stages often stand side by side, so one swap is not enough.
set first_stage $settings(scan_first_stage)
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops_of_chain [lindex $order $chain]
  set last [expr {[llength $flops_of_chain] - 1}]
  if {$first_stage eq "" || ![string match $first_stage [[lindex $flops_of_chain $last] getName]]} continue
  set index $last
  while {$index >= 0 && [string match $first_stage [[lindex $flops_of_chain $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    flow_error "chain $chain holds only synchronizer first stages"
  }
  set moved [lindex $flops_of_chain $index]
  set flops_of_chain [linsert [lreplace $flops_of_chain $index $index] end $moved]
  lset order $chain $flops_of_chain
  puts "scan chain $chain: [$moved getName] moved to the end, behind [expr {$last - $index}] first stages"
}

# Free a scan output from its tie-off
proc remove_dead_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    set loads 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { incr loads }
    }
    if {$loads} continue
    set inputs [lmap input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      $input getNet
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
        remove_dead_driver $input
      }
    }
  }
}

# Stitch the chains
for {set chain 0} {$chain < $chains} {incr chain} {
  set head [$block findBTerm "$settings(scan_in)\[$chain\]"]
  set tail [$block findBTerm "$settings(scan_out)\[$chain\]"]
  if {$head eq "NULL" || $tail eq "NULL"} {
    flow_error "no scan ports for chain $chain"
  }
  set previous [$head getNet]
  foreach inst [lindex $order $chain] {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_${chain}_[$inst getId]"]
      $output connect $previous
    }
  }
  set out_net [$tail getNet]
  remove_dead_driver $out_net
  foreach iterm [$out_net getITerms] {
    $iterm disconnect
  }
  $tail disconnect
  $tail connect $previous
  if {![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} {
    odb::dbNet_destroy $out_net
  }
  puts "scan chain $chain: [llength [lindex $order $chain]] flops"
}

# Record the chains
file mkdir $build/reports
set record [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $record "chain $chain [llength [lindex $order $chain]] [lmap inst [lindex $order $chain] { $inst getName }]"
}
close $record

check_constraints 6_stitch

save_stage 6_stitch
write_verilog $build/6_stitch.v
