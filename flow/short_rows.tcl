# Rows that are short because a macro stands beside them get no tap from
# tapcell. Each such row gets one at its west end, so every cell placed in
# it lies within the tap distance.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]

set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    continue
  }
  set tap [odb::dbInst_create $block $tap_master "TAP_short_row_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus FIRM
  incr added
}
utl::info FLW 901 "Taps added to short rows: $added"
