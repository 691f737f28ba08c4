tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# rows beside a macro that are shorter than 14 um get no tap from tapcell, so each
# row without one gets a tap in its middle here
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
array set taps_at {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $tap_master } {
    set box [$inst getBBox]
    lappend taps_at([$box yMin]) [$box xMin]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if { [info exists taps_at([$box yMin])] } {
    foreach x $taps_at([$box yMin]) {
      if { $x >= [$box xMin] && $x < [$box xMax] } {
        set has_tap 1
      }
    }
  }
  if { $has_tap } {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set sites [expr { ([$box xMax] - [$box xMin]) / $site_width }]
  set x [expr { [$box xMin] + ($sites / 2) * $site_width }]
  set inst [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
utl::report "Taps added in short rows: $added"
