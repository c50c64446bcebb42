# Sourced by check_floorplan.tcl, or run alone on CHECK_DB. Only a run alone reads the
# SPARE_* settings, so that the floorplan check always judges the design's own limits.
set spares_alone [expr {[info procs result] eq ""}]
if {$spares_alone} {
  set root [file dirname [file dirname [file normalize [info script]]]]
  set database $::env(CHECK_DB)
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set failures 0

  proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
  }

  proc result {name ok detail} {
    global failures
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} {
      incr failures
    }
  }
}

proc spare_setting {name default} {
  global spares_alone
  if {$spares_alone && [info exists ::env($name)] && $::env($name) ne ""} {
    return [list $::env($name) "set by $name"]
  }
  return [list $default "design limit"]
}

# limits
# Before lone tiles got groups of their own, the greatest distance was 33.2 um on the
# timing-driven placement of the repaired RTL and 40.0 um on CI's placement without the timer,
# at cells alone in tiles along the north edge and between the template stores.
lassign [spare_setting SPARE_DISTANCE_UM 40.0] distance_limit distance_source
lassign [spare_setting SPARE_AREA_PERCENT {1.0 2.0}] area_range area_source
lassign $area_range area_low area_high
lassign [spare_setting SPARE_LIST [file join [file dirname $database] spares.txt]] listing_file

# the mix and the tile rule of the spares stage
set stage_file $root/flow/spares.tcl
set stage_text [read [open $stage_file]]
if {![regexp {\nset group_kinds \{([^\}]*)\}} $stage_text -> group_kinds] || [llength $group_kinds] % 2
    || ![regexp -line {^set tile_um (\S+)$} $stage_text -> tile_um]
    || ![regexp -line {^set logic_per_group (\S+)$} $stage_text -> logic_per_group]
    || ![regexp -line {^set least_logic (\S+)$} $stage_text -> least_logic]
    || ![regexp -line {^set lone_reach_um (\S+)$} $stage_text -> lone_reach_um]} {
  error "spare check: no group_kinds, tile_um, logic_per_group, least_logic or lone_reach_um in $stage_file"
}
set roles [dict create tie TIELOx1]
foreach {role kind} $group_kinds {
  dict set roles $role $kind
}
set kinds [lsort -unique [dict values [dict remove $roles tie]]]

proc logic_cell {master} {
  return [expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# spares by group and role
set groups [dict create]
set strays {}
set spare_count 0
set spare_area 0.0
set logic_area 0.0
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![string match spare_* $name]} {
    if {[logic_cell $master]} {
      set logic_area [expr {$logic_area + $area}]
      lappend logic_cells $inst
    }
    continue
  }
  incr spare_count
  set spare_area [expr {$spare_area + $area}]
  if {[regexp {^(spare_([0-9]+)_([0-9]+)_[0-9]+)_(tie|[a-z]+_[0-9]+)$} $name -> prefix column row role]} {
    dict set groups $prefix $role $inst
  } else {
    lappend strays $name
  }
}

# mix of every group
set wrong {}
foreach name $strays {
  lappend wrong "$name is no group member"
}
dict for {prefix members} $groups {
  dict for {role kind} $roles {
    if {![dict exists $members $role]} {
      lappend wrong "$prefix lacks $role"
      continue
    }
    set inst [dict get $members $role]
    set master [[$inst getMaster] getName]
    if {![regexp "^${kind}_ASAP7_75t_(L|R|SL)\$" $master]} {
      lappend wrong "${prefix}_$role is $master, not $kind"
    }
    if {![$inst isPlaced]} {
      lappend wrong "${prefix}_$role is not placed"
    }
  }
  foreach role [dict keys $members] {
    if {![dict exists $roles $role]} {
      lappend wrong "${prefix}_$role is no role of the mix"
    }
  }
}
set group_size [dict size $roles]
result spare_groups [expr {[dict size $groups] > 0 && [llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 9] ", "] :
    [dict size $groups] ? "[dict size $groups] groups of $group_size cells, the mix of flow/spares.tcl" : "no spare groups"}]

# group count: the stage's listing, and its tile rule on the database it started from
set listed {}
set listed_points [dict create]
set listing_problem ""
if {![file readable $listing_file]} {
  set listing_problem "no listing $listing_file"
} else {
  set listing_in [open $listing_file]
  foreach line [split [read $listing_in] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(spare_[0-9]+_[0-9]+_[0-9]+) -?[0-9.]+ -?[0-9.]+$} $line -> prefix]} {
      set listing_problem "unparsed line '$line' in $listing_file"
      break
    }
    lappend listed $prefix
    regexp {^\S+ (\S+) (\S+)$} $line -> listed_x listed_y
    dict set listed_points $prefix [list $listed_x $listed_y]
  }
  close $listing_in
}

# The stage counted the logic on the global placement, and legalization then moved cells
# across tile edges, so the rule is judged on that database where it lies beside this one.
set base_file [file join [file dirname [file dirname $database]] gplace [file tail $database]]
if {[file readable $base_file] && [file normalize $base_file] ne [file normalize $database]} {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $base_file
  set base_block [[$base_db getChip] getBlock]
  set base_cells {}
  foreach inst [$base_block getInsts] {
    if {[logic_cell [$inst getMaster]] && ![string match u_ring.u_regs.u_revision.* [$inst getName]]} {
      lappend base_cells $inst
    }
  }
  foreach inst $logic_cells {
    if {[string match u_ring.u_regs.u_revision.* [$inst getName]]} {
      lappend base_cells $inst
    }
  }
  set base_name "the global placement"
} else {
  set base_db ""
  set base_cells $logic_cells
  set base_name "this database"
}
set core [$block getCoreArea]
set tile [expr {$tile_um * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
set tile_rows [expr {int(ceil(double([$core dy]) / $tile))}]
array unset tile_logic
array unset tile_x
array unset tile_y
foreach inst $base_cells {
  set master [$inst getMaster]
  lassign [centre $inst] x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile))}]
  set row [expr {min($tile_rows - 1, int(($y - [$core yMin]) / $tile))}]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[info exists tile_logic($column,$row)]} {
    set tile_logic($column,$row) [expr {$tile_logic($column,$row) + $area}]
    set tile_x($column,$row) [expr {$tile_x($column,$row) + $area * $x}]
    set tile_y($column,$row) [expr {$tile_y($column,$row) + $area * $y}]
  } else {
    set tile_logic($column,$row) $area
    set tile_x($column,$row) [expr {$area * $x}]
    set tile_y($column,$row) [expr {$area * $y}]
  }
}
if {$base_db ne ""} {
  odb::dbDatabase_destroy $base_db
}
array unset tile_groups
foreach prefix [dict keys $groups] {
  regexp {^spare_([0-9]+)_([0-9]+)_} $prefix -> column row
  incr tile_groups([scan $column %d],[scan $row %d])
}
# a tile under least_logic asks one group when its logic's centre lies beyond lone_reach_um
# from every listed group of the tiles at or above least_logic
set tile_points {}
dict for {prefix point} $listed_points {
  regexp {^spare_([0-9]+)_([0-9]+)_} $prefix -> column row
  set key [scan $column %d],[scan $row %d]
  if {[info exists tile_logic($key)] && $tile_logic($key) >= $least_logic} {
    lappend tile_points $point
  }
}
set miscounted {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $tile_rows} {incr row} {
    set logic [expr {[info exists tile_logic($column,$row)] ? $tile_logic($column,$row) : 0.0}]
    set expected [expr {$logic < $least_logic ? 0 : int(ceil($logic / $logic_per_group))}]
    if {$logic > 0.0 && $logic < $least_logic} {
      set x [um [expr {$tile_x($column,$row) / $logic}]]
      set y [um [expr {$tile_y($column,$row) / $logic}]]
      set nearest inf
      foreach point $tile_points {
        set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
      }
      if {$nearest > $lone_reach_um} {
        set expected 1
      }
    }
    set found [expr {[info exists tile_groups($column,$row)] ? $tile_groups($column,$row) : 0}]
    if {$found != $expected} {
      lappend miscounted [format "tile %02d_%02d has %d, %.1f um2 of logic asks %d" $column $row $found $logic $expected]
    }
  }
}
foreach key [array names tile_groups] {
  lassign [split $key ,] column row
  if {$column >= $columns || $row >= $tile_rows} {
    lappend miscounted [format "tile %02d_%02d is off the core" $column $row]
  }
}
set count_problems $miscounted
set unlisted {}
foreach prefix [dict keys $groups] {
  if {$prefix ni $listed} {
    lappend unlisted $prefix
  }
}
set missing {}
foreach prefix $listed {
  if {![dict exists $groups $prefix]} {
    lappend missing $prefix
  }
}
if {$listing_problem ne ""} {
  lappend count_problems $listing_problem
}
if {[llength $unlisted]} {
  lappend count_problems "not listed: [join [lrange $unlisted 0 4] {, }]"
}
if {[llength $missing]} {
  lappend count_problems "listed but absent: [join [lrange $missing 0 4] {, }]"
}
result spare_count [expr {[llength $count_problems] == 0}] \
  [expr {[llength $count_problems] ? [join [lrange $count_problems 0 5] ", "] :
    "[dict size $groups] groups, as listed and as the tile rule gives on $base_name ($tile_um um tiles, one a started $logic_per_group um2)"}]

# spare area against the logic without spares
set share [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0.0}]
result spare_area [expr {$share >= $area_low && $share <= $area_high}] \
  [format "%d cells, %.1f um2, %.2f%% of %.1f um2 of logic without spares (limits %.1f to %.1f%%, %s)" \
    $spare_count $spare_area $share $logic_area $area_low $area_high $area_source]

# greatest distance to a spare of each kind
# The logic is binned at 2 um. Each bin is reduced to the box around its cells' centres, and
# the distance from the box centre to the nearest spare plus the box's half diagonal bounds
# the distance from any of its cells.
set bin [expr {2.0 * $dbu}]
array unset bins
foreach inst $logic_cells {
  lassign [centre $inst] x y
  set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
  if {[info exists bins($key)]} {
    lassign $bins($key) x1 y1 x2 y2
    set bins($key) [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
  } else {
    set bins($key) [list $x $y $x $y]
  }
}
set probes {}
foreach {key box} [array get bins] {
  lassign $box x1 y1 x2 y2
  lappend probes [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] [expr {hypot($x2 - $x1, $y2 - $y1) / 2.0}]
}

set bucket [expr {20.0 * $dbu}]
foreach kind $kinds {
  array unset near
  set points 0
  dict for {prefix members} $groups {
    dict for {role inst} $members {
      if {[regexp "^${kind}_ASAP7_75t_" [[$inst getMaster] getName]] && [$inst isPlaced]} {
        lassign [centre $inst] x y
        lappend near([expr {int(floor($x / $bucket))}],[expr {int(floor($y / $bucket))}]) $x $y
        incr points
      }
    }
  }
  if {$points == 0 || [llength $probes] == 0} {
    result spare_distance 0 "$kind: [expr {$points ? "no logic cells" : "no placed spare"}]"
    continue
  }
  set reach 0.0
  set where {0 0}
  set last_ring [expr {int(ceil(max([$core dx], [$core dy]) / $bucket)) + 1}]
  foreach {x y slack} $probes {
    set column [expr {int(floor($x / $bucket))}]
    set row [expr {int(floor($y / $bucket))}]
    set best Inf
    for {set ring 0} {$ring <= $last_ring} {incr ring} {
      for {set i -$ring} {$i <= $ring} {incr i} {
        for {set j -$ring} {$j <= $ring} {incr j} {
          if {max(abs($i), abs($j)) != $ring || ![info exists near([expr {$column + $i}],[expr {$row + $j}])]} {
            continue
          }
          foreach {sx sy} $near([expr {$column + $i}],[expr {$row + $j}]) {
            set squared [expr {($sx - $x) * ($sx - $x) + ($sy - $y) * ($sy - $y)}]
            if {$squared < $best} {
              set best $squared
            }
          }
        }
      }
      if {$best <= ($ring * $bucket) * ($ring * $bucket)} {
        break
      }
    }
    set bound [expr {sqrt($best) + $slack}]
    if {$bound > $reach} {
      set reach $bound
      set where [list $x $y]
    }
  }
  set reach [um $reach]
  result spare_distance [expr {$reach <= $distance_limit}] \
    [format "%-8s at most %5.1f um from logic, worst near (%.0f, %.0f) um (limit %.1f um, %s)" \
      $kind $reach [um [lindex $where 0]] [um [lindex $where 1]] $distance_limit $distance_source]
}

# ties and open outputs
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_loads {net exclude} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $exclude} {
      incr loads
    }
  }
  return $loads
}

set untied {}
set tie_nets [dict create]
dict for {prefix members} $groups {
  set tie_net NULL
  if {[dict exists $members tie]} {
    foreach iterm [[dict get $members tie] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set tie_net [$iterm getNet]
      }
    }
  }
  if {$tie_net eq "NULL"} {
    lappend untied "${prefix}_tie drives no net"
    continue
  }
  dict set tie_nets $prefix $tie_net
  foreach iterm [$tie_net getITerms] {
    if {![string match ${prefix}_* [[$iterm getInst] getName]]} {
      lappend untied "[$tie_net getName] reaches [[$iterm getInst] getName]"
    }
  }
  if {[llength [$tie_net getBTerms]]} {
    lappend untied "[$tie_net getName] reaches a port"
  }
  dict for {role inst} [dict remove $members tie] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          lappend untied "$pin open"
        } elseif {$net ne $tie_net} {
          lappend untied "$pin on [$net getName]"
        }
      } elseif {$net ne "NULL" && [net_loads $net $inst]} {
        lappend untied "$pin drives [$net getName]"
      }
    }
  }
}
result spare_ties [expr {[llength $untied] == 0}] \
  [expr {[llength $untied] ? [join [lrange $untied 0 9] ", "] : "every input on its group's tie-low, every output open"}]

# flops off the clock tree and free of dont_touch, every other spare dont_touch
proc spare_clock_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return "nothing"
    }
    if {[string match TIE* [[$driver getMaster] getName]]} {
      return tie
    }
    set input "NULL"
    foreach pin {CLK A} {
      if {[$driver findITerm $pin] ne "NULL"} {
        set input [$driver findITerm $pin]
        break
      }
    }
    if {$input eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return "nothing"
}

set spare_flops 0
set clocked {}
set touch {}
dict for {prefix members} $groups {
  dict for {role inst} $members {
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr spare_flops
      set source [spare_clock_source [[$inst findITerm CLK] getNet]]
      if {$source ne "tie"} {
        lappend clocked "$name clocked from $source"
      }
      if {[$inst isDoNotTouch]} {
        lappend touch "flop $name is dont_touch"
      }
    } elseif {![$inst isDoNotTouch]} {
      lappend touch "$name is not dont_touch"
    }
  }
  if {[dict exists $tie_nets $prefix] && ![[dict get $tie_nets $prefix] isDoNotTouch]} {
    lappend touch "net [[dict get $tie_nets $prefix] getName] is not dont_touch"
  }
}
result spare_flops [expr {$spare_flops > 0 && [llength $clocked] == 0}] \
  [expr {[llength $clocked] ? [join [lrange $clocked 0 9] ", "] :
    $spare_flops ? "$spare_flops flops, each clock pin on its tie, none reached from a clock port" : "no spare flops"}]
result spare_dont_touch [expr {[llength $touch] == 0}] \
  [expr {[llength $touch] ? [join [lrange $touch 0 9] ", "] : "every spare and tie net dont_touch but the flops"}]

# revision ties
set revision_problems {}
for {set index 0} {$index < 8} {incr index} {
  set pair {}
  foreach {role kind} {u_high TIEHIx1 u_low TIELOx1} {
    set inst [$block findInst [format {u_ring.u_regs.u_revision.g_bit\[%d\].%s} $index $role]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [format {u_ring.u_regs.u_revision.g_bit[%d].%s} $index $role]]
    }
    if {$inst eq "NULL"} {
      lappend revision_problems "no g_bit\[$index\].$role"
      continue
    }
    if {![string match ${kind}_ASAP7_75t_* [[$inst getMaster] getName]]} {
      lappend revision_problems "g_bit\[$index\].$role is [[$inst getMaster] getName]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend revision_problems "g_bit\[$index\].$role is [string tolower [$inst getPlacementStatus]], not fixed"
    }
    if {![$inst isDoNotTouch]} {
      lappend revision_problems "g_bit\[$index\].$role is not dont_touch"
    }
    lappend pair $inst
  }
  if {[llength $pair] != 2} {
    continue
  }
  lassign $pair high low
  set high_box [$high getBBox]
  set low_box [$low getBBox]
  if {[$high_box yMin] != [$low_box yMin] || [$high_box yMax] != [$low_box yMax]
      || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
    lappend revision_problems [format "g_bit\[%d\] split: high at (%.3f, %.3f), low at (%.3f, %.3f) um" $index \
      [um [$high_box xMin]] [um [$high_box yMin]] [um [$low_box xMin]] [um [$low_box yMin]]]
  }
  set driving 0
  foreach inst $pair {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet] $inst]} {
        incr driving
      }
    }
  }
  if {$driving != 1} {
    lappend revision_problems "g_bit\[$index\] has $driving of its pair driving a load"
  }
}
result revision_ties [expr {[llength $revision_problems] == 0}] \
  [expr {[llength $revision_problems] ? [join [lrange $revision_problems 0 7] ", "] :
    "8 pairs, each abutting in its row, fixed and dont_touch, one cell of each driving its bit"}]

if {$spares_alone} {
  if {$failures} {
    error "spare check: $failures failures"
  }
  puts "spare check passed"
}
