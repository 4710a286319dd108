# Cluster power grid
source [file join [file dirname [info script]] layout.tcl]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place a strap set so that the first net's strap is centred on a given x or y
# pdngen measures the offset from the grid's lower left corner to the centre
# of the first strap.
proc strap_offset {center origin pitch} {
  set offset [expr {fmod($center - $origin, $pitch)}]
  expr {$offset < 0 ? $offset + $pitch : $offset}
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# Rails and straps of the spine, channels and margins
# These repeat the engine's own pattern. pdngen keeps the M1 to M6 shapes of
# this grid off the engines, whose abstracts block those layers.
define_pdn_grid -name core -voltage_domains CORE -pins $settings(supply_pin_layer) -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $settings(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $settings(rail_width) -followpins
foreach layer {M5 M6 M7} {
  dict with settings([string tolower $layer]_strap) {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}

# Straps of one net alone
# A grade may add straps of one supply net between the pairs above, where that
# net's drop binds in the spine.
foreach strap $settings(single_net_straps) {
  dict with strap {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -nets $net
  }
}

# Top mesh under the bumps
# Each M9 strap of a net runs under the centre of every bump column of that
# net, so a bump pad always covers one strap of its own net. The M8 straps
# start under the bump rows and repeat every 5.4 um for each net, since they
# carry the current sideways to the die's edges, up to 42 um from a bump
# column of the same net. A closer pitch breaks the 1 um spacing that the kit
# asks between wires over 1 um wide.
set die [$block getDieArea]
set origin [dict get [bump_origins [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] VDD]
dict with settings(m8_strap) {
  set spacing [expr {$pitch / 2.0 - $width}]
  set offset [strap_offset [lindex $origin 1] $core_y $pitch]
  add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
dict with settings(m9_strap) {
  set spacing [expr {$pitch / 2.0 - $width}]
  set offset [strap_offset [lindex $origin 0] $core_x $pitch]
  add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Join the layers
# The M6 to M7 and M8 to M9 cuts are spread beyond pdngen's default pitch,
# which breaks the kit's via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $settings(m6_m7_cut_pitch)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $settings(m8_m9_cut_pitch)

# Land on the engines
# VDD and VSS straps alternate every half pitch and are centred on the engine,
# so the set is the same under mirroring and every engine gets its landings at
# the same places in its own coordinates. The engine's IR check is fed there.
set engine [[ord::get_db] findMaster $settings(engine_master)]
set landings [landing_centers [expr {double([$engine getWidth]) / $dbu}]]
dict with settings(landing_strap) {
  set spacing [expr {$pitch / 2.0 - $width}]
  define_pdn_grid -name landing -voltage_domains CORE -macro -cells $settings(engine_master) -halo 0 \
    -starts_with POWER
  add_pdn_stripe -grid landing -layer M7 -width $width -spacing $spacing -pitch $pitch \
    -offset [lindex [dict get $landings VDD] 0]
}
add_pdn_connect -grid landing -layers {M6 M7} -cut_pitch $settings(m6_m7_cut_pitch)
add_pdn_connect -grid landing -layers {M7 M8}

pdngen

# Check the landings and list them
# Every engine must see the same M6 to M7 vias in its own coordinates. The
# list holds the via centres of the first engine, in um from its origin.
proc engine_landings {inst} {
  global dbu
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  set points {}
  foreach net {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia]} continue
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "M6"} continue
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set local_x [expr {$mirrored ? [$box xMax] - $x : $x - [$box xMin]}]
        lappend points [format "%s %.3f %.3f" $net [expr {double($local_x) / $dbu}] \
          [expr {double($y - [$box yMin]) / $dbu}]]
      }
    }
  }
  lsort -dictionary $points
}
set reference {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $settings(engine_master)} continue
  set points [engine_landings $inst]
  if {![llength $points]} {
    flow_error "no M7 landings on [$inst getName]"
  }
  if {![llength $reference]} {
    set reference $points
    set first_engine [$inst getName]
  } elseif {$points ne $reference} {
    flow_error "the landings on [$inst getName] differ from those on $first_engine"
  }
}
file mkdir $build/reports
set output [open $build/reports/engine_landings.txt w]
puts $output [join $reference \n]
close $output
puts "engine landings: [llength $reference] vias, the same on every engine"
