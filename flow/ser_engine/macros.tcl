# SRAM row

# Find the SRAMs by their wrappers
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $settings(sram_master)} continue
  if {![regexp $settings(sram_index) [string map {\\ {}} [$inst getName]] -> index]} {
    flow_error "no SRAM index in [$inst getName]"
  }
  dict set srams $index $inst
}
if {[dict size $srams] != 8} {
  flow_error "found [dict size $srams] SRAMs, expected 8"
}

# Size the pairs
set master [[dict get $srams 0] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# Place each pair along the north edge
# SRAM k is mirrored and SRAM 4+k is not, so their pins face each other across
# the channel at the same heights. Pairs stand back to back, and the spare width
# is left at the east end beside the ingress pins.
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]
set y [expr {$core_north - ceil($sram_height / $row_height) * $row_height}]
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
set x $core_west
for {set k 0} {$k < 4} {incr k} {
  set west_x [snap_up $x $site_width]
  set east_x [snap_up [expr {$west_x + $sram_width + $settings(sram_channel)}] $site_width]
  place_macro -macro_name [[dict get $srams $k] getName] -location [list $west_x $y] \
    -orientation [lindex $settings(sram_orientation) $k] -exact
  place_macro -macro_name [[dict get $srams [expr {4 + $k}]] getName] -location [list $east_x $y] \
    -orientation [lindex $settings(sram_orientation) [expr {4 + $k}]] -exact
  set x [expr {$east_x + $sram_width}]
}
