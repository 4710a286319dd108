# Scan flop swap
source [file join [file dirname [info script]] common.tcl]
open_stage 3_grid

set db [ord::get_db]
set block [ord::get_db_block]
set enable [$block findNet $settings(scan_enable)]
if {$enable eq "NULL"} {
  flow_error "no scan enable net $settings(scan_enable)"
}

# Swap every plain flop for its scan twin
# The swap runs on the database because the kit's scan flops fail the tool's
# own scan replacement. SDFH has two more pins than DFFHQN, so each flop is
# rebuilt under its own name with D, CLK and QN on their nets and SE on the
# scan enable.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> base suffix]} continue
  if {![dict exists $settings(scan_swap) $base]} continue
  set twin [$db findMaster [dict get $settings(scan_swap) $base]_$suffix]
  if {$twin eq "NULL"} {
    flow_error "no scan twin for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable
  incr swapped
}

# Reconnect the supplies of the new cells
global_connect

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[regexp {^(DFFHQN|DFFHQ|DFFLQ)} [[$inst getMaster] getName]]} {
    flow_error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "scan flops: $swapped"

save_stage 4_scan
