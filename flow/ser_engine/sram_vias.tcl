# SRAM supply vias with legal M4 pads
#
# The SRAM grid lands each M5 strap on each M4 supply rail of the SRAMs with a
# via that the grid generator makes from the technology's wide M4-M5 rule: two
# 216 x 24 nm cuts and an M4 pad of 216 x 96 nm, the rail's own height. The
# kit's DRC rule M4.W.3 bars an M4 shape whose vertical width is an even
# multiple of the 24 nm minimum width. Over the SRAM's drawn rail the pad
# merges with the rail, but the SRAM's layout is not in the GDS, so the pad is
# judged alone and breaks the rule at every crossing.
#
# replace_sram_supply_vias puts in place of every such via, at the same place
# and on the same net, one with an M4 pad of 216 x 72 nm:
#   - 72 nm is three times the minimum width, an odd multiple (M4.W.3), and the
#     largest odd multiple that stays inside the 96 nm rail, so the pad never
#     reaches past the SRAM's pin;
#   - the pad is flush with the rail's lower edge, so both of its horizontal
#     edges stay on the rail's 24 nm grid (the rail spans -48..+48 nm about the
#     via's origin, the pad -48..+24 nm);
#   - one 216 x 24 nm cut, in the middle of the pad, has 24 nm of M4 above and
#     below it (V4.M4.EN.1 asks 11 nm on two opposite sides) and spans the
#     216 nm M5 strap (V4.M5.AUX.2);
#   - a second cut would need 24 + 33 + 24 nm (V4.S.1-2-3) plus 11 nm above
#     and below, 103 nm, more than the rail, so each crossing keeps one cut
#     where the generator's via has two;
#   - the M5 pad is the pad's rectangle too, and lies inside the 216 nm strap.
# Metal-only ECO 1 applies it to the 1.0625 GHz grade's finished engine
# (eco/eco1_engine.tcl); the grid stage applies it where the settings name
# sram_supply_vias (flow/ser_engine/grid.tcl).

# Length in nm as database units
proc sram_via_dbu {block value} {
  return [expr {round($value * [$block getDefUnits] / 1000.0)}]
}

# Replace the vias; lines printed start with PREFIX, and FAIL is the command
# that stops with a reason
proc replace_sram_supply_vias {prefix fail} {
  global settings
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m4 [$tech findLayer M4]
  set v4 [$tech findLayer V4]
  set m5 [$tech findLayer M5]

  # The generator's via
  set old_name via4_5_216_96_2_1_250_58
  set old [$block findVia $old_name]
  if {$old eq "NULL"} {
    $fail "the database has no via $old_name"
  }
  set old_shapes {}
  foreach box [$old getBoxes] {
    lappend old_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "$prefix: old via $old_name: [lsort $old_shapes]"

  # The new via, in database units about its origin
  set new_name VIA45_SRAM_216x72_1cut
  set new [odb::dbVia_create $block $new_name]
  odb::dbBox_create $new $m4 [sram_via_dbu $block -108] [sram_via_dbu $block -48] [sram_via_dbu $block 108] [sram_via_dbu $block 24]
  odb::dbBox_create $new $v4 [sram_via_dbu $block -108] [sram_via_dbu $block -24] [sram_via_dbu $block 108] [sram_via_dbu $block 0]
  odb::dbBox_create $new $m5 [sram_via_dbu $block -108] [sram_via_dbu $block -48] [sram_via_dbu $block 108] [sram_via_dbu $block 24]
  set new_shapes {}
  foreach box [$new getBoxes] {
    lappend new_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "$prefix: new via $new_name: [lsort $new_shapes]"

  # The SRAM supply rails, in the engine's coordinates, by net
  set rails {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $settings(sram_master)} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [[$iterm getNet] getName]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $m4} continue
          set rect [$box getBox]
          $transform apply $rect
          lappend rails [list $net [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  puts "$prefix: [llength $rails] SRAM M4 supply rails"

  # Replace every placement of the old via
  set half_pad [sram_via_dbu $block 108]
  set half_rail [sram_via_dbu $block 48]
  set replaced 0
  set per_net {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      set boxes {}
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] eq $old} {
          lappend boxes $box
        }
      }
      foreach box $boxes {
        lassign [$box getViaXY] x y
        # The rail of the via's net under its origin
        set rail {}
        foreach candidate $rails {
          lassign $candidate rail_net x0 y0 x1 y1
          if {$rail_net eq $net_name && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set rail $candidate
            break
          }
        }
        if {$rail eq {}} {
          $fail "$old_name at ($x, $y) on $net_name is not on an SRAM rail of its net"
        }
        lassign $rail - x0 y0 x1 y1
        # The new pad must lie inside the rail and on its lower edge
        if {$y - $half_rail != $y0 || $y + $half_rail != $y1 || $x - $half_pad < $x0 || $x + $half_pad > $x1} {
          $fail "$old_name at ($x, $y) on $net_name does not fill the rail's height ($x0 $y0 $x1 $y1)"
        }
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $new $x $y $shape
        incr replaced
        dict incr per_net $net_name
      }
    }
  }
  if {$replaced == 0} {
    $fail "no via $old_name was placed"
  }
  puts "$prefix: replaced $replaced vias ([join [lmap {net count} $per_net {format "%s %d" $net $count}] {, }])"

  # Nothing may still use the old via
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] eq $old} {
          $fail "a placement of $old_name remains on [$net getName]"
        }
      }
    }
  }
  return $replaced
}
