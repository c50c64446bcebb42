# Two tiles of 20 x 20 um, each with 16 logic buffers and one spare group. The revision ties
# abut in one row of the west tile, with their read buffers in the row above.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]

# at a site and row counted from the core's lower left corner
proc put {inst column row status} {
  global core site row_height rows
  $inst setOrient [[lindex $rows $row 1] getOrient]
  $inst setLocation [expr {[$core xMin] + $column * $site}] [expr {[$core yMin] + $row * $row_height}]
  $inst setPlacementStatus $status
}

# logic
for {set index 0} {$index < 32} {incr index} {
  set tile [expr {$index / 16}]
  set place [expr {$index % 16}]
  put [$block findInst logic_$index] [expr {20 + 370 * $tile + 80 * ($place % 4)}] [expr {8 + 18 * ($place / 4)}] PLACED
}

# revision ties and their read buffers
set column 60
for {set index 0} {$index < 8} {incr index} {
  foreach role {u_high u_low} {
    set inst [$block findInst [format {u_ring.u_regs.u_revision.g_bit\[%d\].%s} $index $role]]
    put $inst $column 36 FIRM
    $inst setDoNotTouch 1
    incr column [expr {[[$inst getMaster] getWidth] / $site}]
  }
  put [$block findInst revision_$index] [expr {60 + 6 * $index}] 37 PLACED
}

# spare groups in a line each, every cell but the flop dont_touch
foreach {prefix column row} {spare_00_00_0 120 14 spare_01_00_0 480 52} {
  set members {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      lappend members [list [$inst getName] $inst]
    }
  }
  foreach entry [lsort -index 0 $members] {
    set inst [lindex $entry 1]
    put $inst $column $row PLACED
    $inst setDoNotTouch [expr {![string match SDFH* [[$inst getMaster] getName]]}]
    incr column [expr {[[$inst getMaster] getWidth] / $site}]
  }
  [$block findNet ${prefix}_tie] setDoNotTouch 1
}
