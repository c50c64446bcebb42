source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
load_design $::env(CHECK_DB)

# limits of the specification
set slvt_limit 32.0
set hold_limit 10.0

# Standard cells count without taps, fill and decap. Hold buffers are the cells that
# repair_timing -hold inserts, which it names hold followed by a number, and the delay cells
# of flow/hold.tcl, named hold_mend_ followed by a number. Spare cells (spare_ prefix) count
# as standard cells, and the limits are judged with them.
set cells 0
set slvt 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set spare_cells 0
set spare_slvt 0
set spare_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set slvt_cell [string match *_ASAP7_75t_SL $name]
  incr cells
  incr slvt $slvt_cell
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    incr spare_slvt $slvt_cell
    set spare_area [expr {$spare_area + $area}]
  }
  if {[regexp {^hold(_mend_)?[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0 || $cells == $spare_cells} {
  error "cell shares: no standard cells besides spares in $::env(CHECK_DB)"
}

set slvt_share [expr {100.0 * $slvt / $cells}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_bare [expr {100.0 * ($slvt - $spare_slvt) / ($cells - $spare_cells)}]
set hold_bare [expr {100.0 * $hold_area / ($cell_area - $spare_area)}]
puts [format "standard cells   %7d   %9.1f um2, spares included" $cells $cell_area]
puts [format "spare cells      %7d   %9.1f um2, %4.1f%% of cell area" $spare_cells $spare_area [expr {100.0 * $spare_area / $cell_area}]]
puts [format "SLVT             %7d   %5.1f%% of instances, %.1f%% without spares (limit %.0f%%, judged with spares)" \
  $slvt $slvt_share $slvt_bare $slvt_limit]
puts [format "hold buffers     %7d   %9.1f um2, %4.1f%% of cell area, %.1f%% without spares (limit %.0f%%, judged with spares)" \
  $hold_cells $hold_area $hold_share $hold_bare $hold_limit]

set failures 0
if {$slvt_share > $slvt_limit} {
  puts "FAIL SLVT share"
  incr failures
}
if {$hold_share > $hold_limit} {
  puts "FAIL hold-buffer area"
  incr failures
}
if {$failures} {
  error "cell shares: $failures limits missed"
}
puts "cell shares: within the limits"
