# taps: the kit's rule holds every cell within 30 um of a tap along its row

tapcell -distance $tap_pitch -tapcell_master $tap_cell -endcap_master $tap_cell -tap_prefix TAP_ -endcap_prefix TAP_END_ \
  -halo_width_x $macro_halo -halo_width_y $row_height

# tapcell skips short rows beside the SRAMs, so every row piece is walked again here and a tap
# is added wherever a stretch of the row is more than half a pitch from the nearest one
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $tap_cell]
set tap_width [$master getWidth]
set reach [dbu [expr {$tap_pitch / 2.0}]]
set site [dbu $site_width]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} {
    continue
  }
  lassign [$inst getLocation] tap_x tap_y
  dict lappend taps_by_row $tap_y $tap_x
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_y [$box yMin]
  if {$row_x1 - $row_x0 < $tap_width} {
    continue
  }
  set positions {}
  if {[dict exists $taps_by_row $row_y]} {
    foreach tap_x [dict get $taps_by_row $row_y] {
      if {$tap_x >= $row_x0 && $tap_x < $row_x1} {
        lappend positions $tap_x
      }
    }
  }
  set positions [lsort -integer $positions]
  set needed {}
  set covered $row_x0
  foreach tap_x [concat $positions [list [expr {$row_x1 + 2 * $reach}]]] {
    while {$tap_x - $covered > $reach} {
      set place [expr {min($covered + $reach, $row_x1 - $tap_width)}]
      set place [expr {$row_x0 + (($place - $row_x0) / $site) * $site}]
      if {$place < $row_x0} {
        set place $row_x0
      }
      lappend needed $place
      set covered [expr {$place + $tap_width + $reach}]
      if {$covered >= $row_x1} {
        break
      }
    }
    set covered [expr {max($covered, $tap_x + $tap_width + $reach)}]
    if {$covered >= $row_x1} {
      break
    }
  }
  foreach place $needed {
    set inst [odb::dbInst_create $block $master "TAP_ROW_[incr added]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $place $row_y
    $inst setPlacementStatus FIRM
  }
}
puts "taps: $added added to rows that tapcell left short"
