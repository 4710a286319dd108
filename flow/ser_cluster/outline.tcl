# Cluster outline

# Stack two engines on each side of the spine
# The height follows from the engines, the channel between them and the
# margins. The width is the aspect ratio times the height, and what the four
# engines leave is the spine.
set engine [$db findMaster $settings(engine_master)]
if {$engine eq "NULL"} {
  flow_error "no abstract of $settings(engine_master)"
}
set engine_width [expr {double([$engine getWidth]) / $dbu}]
set engine_height [expr {double([$engine getHeight]) / $dbu}]
set row_height 0.27
set site_width 0.054
set height [expr {2 * $engine_height + $settings(engine_channel) + $settings(north_margin) +
                  $settings(south_margin) + 2 * $margin}]
set height [expr {ceil($height / $row_height) * $row_height}]
set width [expr {ceil($settings(aspect) * $height / $site_width) * $site_width + 2 * $margin}]
set spine [expr {$width - 2 * $margin - 2 * $engine_width}]
puts [format "engine %.3f x %.3f um, spine %.3f um wide" $engine_width $engine_height $spine]
