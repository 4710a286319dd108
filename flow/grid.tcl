# Power grid
source [file join [file dirname [info script]] common.tcl]
open_stage 2_pins

source [file join [file dirname [info script]] $settings(grid_script)]

# Check the supplies
# Every supply pin must sit on its net, and every net must hold together from
# its pins down to the rails.
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts stderr "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open
    }
  }
}
if {$open} {
  flow_error "$open supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 3_grid
