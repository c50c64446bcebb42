source [file join [file dirname [info script]] setup.tcl]
load_design gplace

tee -variable sdc_log [list read_sdc $root/constraints/$design.sdc]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $sdc_log]

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# revision ties
# Each bit's tie-high and tie-low stand side by side in one row near the read logic, so
# that flipping a bit moves one short wire from one cell to its neighbour.
set revision_cells {}
for {set index 0} {$index < 8} {incr index} {
  foreach role {u_high u_low} {
    set name [format {u_ring.u_regs.u_revision.g_bit\[%d\].%s} $index $role]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "revision: no cell $name"
    }
    lappend revision_cells $inst
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set anchor_x 0.0
set anchor_y 0.0
set driven 0
foreach inst $revision_cells {
  set net [output_net $inst]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    set box [$inst getBBox]
    set anchor_x [expr {$anchor_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set anchor_y [expr {$anchor_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr driven
  }
}
if {$driven != 8} {
  error "revision: $driven of 8 bits driven"
}
set anchor_x [expr {$anchor_x / 8}]
set anchor_y [expr {$anchor_y / 8}]

proc row_obstacles {row} {
  set box [$row getBBox]
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set other [$inst getBBox]
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      lappend spans [list [$other xMin] [$other xMax]]
    }
  }
  return $spans
}

set span 0
foreach inst $revision_cells {
  incr span [[$inst getMaster] getWidth]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $anchor_y)}] $row]
}
set placed 0
foreach entry [lsort -real -index 0 $rows] {
  set row [lindex $entry 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set obstacles [row_obstacles $row]
  set centre [expr {[$box xMin] + round(($anchor_x - $span / 2.0 - [$box xMin]) / $site) * $site}]
  for {set step 0} {$step < 400 && !$placed} {incr step} {
    foreach x [list [expr {$centre + $step * $site}] [expr {$centre - $step * $site}]] {
      if {$x < [$box xMin] || $x + $span > [$box xMax]} {
        continue
      }
      set clear 1
      foreach obstacle $obstacles {
        if {[lindex $obstacle 0] < $x + $span && [lindex $obstacle 1] > $x} {
          set clear 0
          break
        }
      }
      if {$clear} {
        foreach inst $revision_cells {
          $inst setOrient [$row getOrient]
          $inst setLocation $x [$box yMin]
          $inst setPlacementStatus FIRM
          $inst setDoNotTouch 1
          set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
        set placed 1
        break
      }
    }
  }
  if {$placed} {
    break
  }
}
if {!$placed} {
  error "revision: no free row span near the read logic"
}
foreach inst $revision_cells {
  if {[output_net $inst] ne "NULL"} {
    [output_net $inst] setDoNotTouch 1
  }
}
set first [[lindex $revision_cells 0] getBBox]
puts [format "revision ties: 16 cells fixed at (%.3f, %.3f) um" [um [$first xMin]] [um [$first yMin]]]

# spare cells
# The core is cut into tiles of 20 x 20 um. A tile with standard cells gets one group for
# each 140 um2 of logic, started, so dense tiles get up to three. The groups of a tile stand
# at the centres of the logic in equal vertical strips of it. Every group has the same mix,
# with one tie-low cell of its own on every input.
set tile_um 20.0
set logic_per_group 140.0
set least_logic 1.0
set lone_reach_um 32.0
set group_kinds {
  inv_0 INVx2 inv_1 INVx2 buf_0 BUFx2 nand_0 NAND2x1 nand_1 NAND2x1 nor_0 NOR2x1 nor_1 NOR2x1
  aoi_0 AOI21x1 oai_0 OAI21x1 xor_0 XOR2x2 xnor_0 XNOR2x2 flop_0 SDFHx1
}
set tile [dbu $tile_um]
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
set tile_rows [expr {int(ceil(double([$core dy]) / $tile))}]
set strip [dbu 1.0]

# logic by tile and 1 um strip: area, and area-weighted x and y
set sums [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile))}]
  set tile_row [expr {min($tile_rows - 1, int(($y - [$core yMin]) / $tile))}]
  set part [expr {min(19, int(($x - [$core xMin] - $column * $tile) / $strip))}]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set key [list $column $tile_row $part]
  if {[dict exists $sums $key]} {
    lassign [dict get $sums $key] total sum_x sum_y
  } else {
    lassign {0.0 0.0 0.0} total sum_x sum_y
  }
  dict set sums $key [list [expr {$total + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
}

set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set groups {}
for {set column 0} {$column < $columns} {incr column} {
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    set logic 0.0
    for {set part 0} {$part < 20} {incr part} {
      if {[dict exists $sums [list $column $tile_row $part]]} {
        set logic [expr {$logic + [lindex [dict get $sums [list $column $tile_row $part]] 0]}]
      }
    }
    if {$logic < $least_logic} {
      continue
    }
    set count [expr {int(ceil($logic / $logic_per_group))}]
    for {set group 0} {$group < $count} {incr group} {
      # a strip without logic takes the centre of the whole tile
      foreach {first last} [list [expr {$group * 20 / $count}] [expr {($group + 1) * 20 / $count}] 0 20] {
        lassign {0.0 0.0 0.0} total sum_x sum_y
        for {set part $first} {$part < $last} {incr part} {
          if {[dict exists $sums [list $column $tile_row $part]]} {
            lassign [dict get $sums [list $column $tile_row $part]] area part_x part_y
            set total [expr {$total + $area}]
            set sum_x [expr {$sum_x + $part_x}]
            set sum_y [expr {$sum_y + $part_y}]
          }
        }
        if {$total > 0.0} {
          break
        }
      }
      lappend groups [list [format "spare_%02d_%02d_%d" $column $tile_row $group] [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
    }
  }
}

# lone cells
# A tile with less logic than least_logic gets one group at the centre of its logic where
# that centre lies further than lone_reach_um from every group above. On CI's placement
# without the timer, two cells alone in a tile were 40 um from the nearest spare.
set reach [dbu $lone_reach_um]
set tile_groups $groups
for {set column 0} {$column < $columns} {incr column} {
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    lassign {0.0 0.0 0.0} total sum_x sum_y
    for {set part 0} {$part < 20} {incr part} {
      if {[dict exists $sums [list $column $tile_row $part]]} {
        lassign [dict get $sums [list $column $tile_row $part]] area part_x part_y
        set total [expr {$total + $area}]
        set sum_x [expr {$sum_x + $part_x}]
        set sum_y [expr {$sum_y + $part_y}]
      }
    }
    if {$total == 0.0 || $total >= $least_logic} {
      continue
    }
    set x [expr {$sum_x / $total}]
    set y [expr {$sum_y / $total}]
    set nearest inf
    foreach entry $tile_groups {
      lassign $entry prefix group_x group_y
      set nearest [expr {min($nearest, hypot($group_x - $x, $group_y - $y))}]
    }
    if {$nearest > $reach} {
      lappend groups [list [format "spare_%02d_%02d_0" $column $tile_row] $x $y]
    }
  }
}

# each group in a line centred on its point, for the legalizer to settle
set width 0
foreach {role kind} $group_kinds {
  incr width [[$db findMaster ${kind}_ASAP7_75t_L] getWidth]
}
incr width [$tie_master getWidth]
set spare_area 0.0
set spare_cells {}
set tie_nets {}
foreach entry $groups {
  lassign $entry prefix x y
  set x [expr {round($x - $width / 2.0)}]
  set y [expr {round($y)}]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach {role kind} $group_kinds {
    set inst [odb::dbInst_create $block [$db findMaster ${kind}_ASAP7_75t_L] ${prefix}_$role]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK}} {
        $iterm connect $tie_net
      }
    }
    lappend members $inst
  }
  lappend spare_cells {*}$members
  lappend tie_nets $tie_net
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
puts [format "spare cells: %d groups of %d cells, %.1f um2" [llength $groups] [expr {[llength $group_kinds] / 2 + 1}] $spare_area]

set listing [open $build/spares/spares.txt w]
puts $listing "# group x_um y_um"
foreach entry $groups {
  lassign $entry prefix x y
  puts $listing [format "%s %.2f %.2f" $prefix [um $x] [um $y]]
}
close $listing

# global_connect skips dont_touch cells, so the spares join the supplies first
# A dont_touch flop stops the tree builder, so the spare flops stay free.
global_connect
foreach inst $spare_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
detailed_placement
check_placement
estimate_parasitics -placement

set stage spares
source $flow_dir/place_checks.tcl
