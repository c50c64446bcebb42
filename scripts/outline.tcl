# Outline at 54% utilization and 1.6:1 from a built database: standard cells with taps,
# without fill and decap, plus macros, over the core.
# Usage: CHECK_DB=<odb> openroad -exit scripts/outline.tcl
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
load_design $::env(CHECK_DB)

set utilization 0.54
set aspect 1.6
set core_margin 1.08

set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set cells 0
set spare_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  }
}
if {$cells == 0} {
  error "outline: no standard cells in $::env(CHECK_DB)"
}

set core_target [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {2 * $core_margin * (1 + $aspect)}]
set constant [expr {4 * $core_margin * $core_margin - $core_target}]
set height [expr {($linear + sqrt($linear * $linear - 4 * $aspect * $constant)) / (2 * $aspect)}]
set die_height [expr {ceil($height / 0.5) * 0.5}]
set die_width [expr {$aspect * $die_height}]
puts [format "cells %d, %.1f um2 with taps and %d spares of %.1f um2; macros %.1f um2" $cells $cell_area $spare_cells $spare_area $macro_area]
puts [format "core at %.0f%%: %.1f um2" [expr {100 * $utilization}] $core_target]
puts [format "die %.1f x %.1f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]

# the database against the targets
# Two points of utilization and 0.05 of aspect ratio cover the die height rounded up to 0.5 um,
# the core snapped to whole rows and sites, and the taps and repair buffers added after the floorplan.
set utilization_tolerance 2.0
set aspect_tolerance 0.05
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set measured_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set measured_aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "database die %.1f x %.1f um, %.3f:1; core %.1f um2 at %.1f%% with spares, %.1f%% without" \
  [um [$die dx]] [um [$die dy]] $measured_aspect $core_area $measured_utilization \
  [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]]

set failures 0
if {abs($measured_utilization - 100 * $utilization) > $utilization_tolerance} {
  puts [format "FAIL utilization %.1f%%, target %.0f%% within %.0f points" $measured_utilization [expr {100 * $utilization}] $utilization_tolerance]
  incr failures
}
if {abs($measured_aspect - $aspect) > $aspect_tolerance} {
  puts [format "FAIL aspect ratio %.3f:1, target %.1f:1 within %.2f" $measured_aspect $aspect $aspect_tolerance]
  incr failures
}
if {$failures} {
  error "outline: $failures targets missed"
}
puts "outline: utilization and aspect ratio on target"
