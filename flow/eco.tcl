source [file join [file dirname [info script]] setup.tcl]
load_design route
set ::clock_tree_built 1
read_sdc $root/constraints/$design.sdc

# extracted parasitics of the routed wires
# ASAP7 has one set of extraction rules, so both corners read the same SPEF. Nets that the
# repair changes fall back to placement estimates.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/routed.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco/routed.spef
}
report_slack_by_corner

# far loads of long routed nets
# repair_design estimates the wires of the nets it repairs from their placement, where these
# nets meet the limit; on the routed wires their far loads do not. In the fifth pass 15 pins at
# SS (worst 376 ps) stayed over the 320 ps limit on 10 nets of 44 to 78 um, whose SDFHx2 or
# BUFx2/BUFx3 drivers were within it: the wire added up to 90 ps to the driver's slew. Every
# input pin over the threshold on the wires read last gets a stronger driver of the same
# function, or, where the driver has none, a buffer halfway to its far loads.
set ::mend_sizes {SDFH 4 SDFL 4 DFFHQN 3 DFFLQN 3 BUF 6f INV 6}
proc mend_far_loads {threshold_ps} {
  set far [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "mend_far_loads: no slew at [get_full_name $pin] ($slew)"
    }
    if {$slew <= $threshold_ps} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    if {[[sta::sta_to_db_net $net] getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict lappend far [get_full_name $net] [list $pin $slew]
  }

  # a stronger driver where its function has one, else a buffer
  set resizes {}
  set buffers {}
  dict for {name loads} $far {
    set net [get_nets $name]
    set worst [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]
    set what [format "%s, %d loads up to %.0f ps" $name [llength $loads] $worst]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "mend: $what, driven by a port: left"
      continue
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    # a tie cell's net is constant: the timer takes its loads for unswitched, but a buffer
    # inserted on it switches in the timer's view and breaks the limit at its own output
    # (the sixth pass's round 1 buffered the tie-low net of 64 SRAM data and 4 address pins,
    # and that buffer's output read 834 ps)
    if {[string match TIE* $master]} {
      puts "mend: $what, a constant from $master: left"
      continue
    }
    set vt L
    regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt
    # what the wire adds to the driver's own slew stays with a stronger driver: where it
    # leaves less than 60 ps for the driver, a buffer splits the wire instead (the sixth
    # pass's BUFx2 drivers at 386 to 438 ps still read 288 to 344 ps as BUFx6f)
    set driver_slew [get_property $driver slew_max]
    set wire [expr {$worst - $driver_slew}]
    set what [format "%s (driver %.0f ps)" $what $driver_slew]
    set target ""
    if {$wire <= $threshold_ps - 60
        && [regexp {^([A-Z]+)x([0-9]+f?)_ASAP7_75t_(SL|L|R)$} $master -> family size]
        && [dict exists $::mend_sizes $family]} {
      set strongest [dict get $::mend_sizes $family]
      if {[scan $size %d] < [scan $strongest %d]} {
        set target ${family}x${strongest}_ASAP7_75t_$vt
      }
    }
    if {$target ne ""} {
      lappend resizes [list $what $inst $master $target]
    } else {
      lappend buffers [list $what $inst $master $vt $loads]
    }
  }

  # buffers first: insert_buffer stops on the parasitics state that replace_cell leaves
  # (EST-0104); each buffer stands halfway between the driver and its far loads' centroid
  set done 0
  foreach entry $buffers {
    lassign $entry what inst master vt loads
    lassign [[sta::sta_to_db_inst $inst] getLocation] dx dy
    set sx 0
    set sy 0
    set pins {}
    foreach load $loads {
      set pin [lindex $load 0]
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      incr sx $x
      incr sy $y
      lappend pins $pin
    }
    set n [llength $loads]
    set x [um [expr {($dx + $sx / $n) / 2}]]
    set y [um [expr {($dy + $sy / $n) / 2}]]
    if {[catch {insert_buffer -buffer_cell BUFx6f_ASAP7_75t_$vt -load_pins $pins -location [list $x $y] \
                  -buffer_name mend_far_$done -net_name mend_far_net_$done} message]} {
      puts "mend: $what: [get_full_name $inst] $master kept, buffer refused: $message"
      continue
    }
    incr done
    puts [format "mend: %s: %s %s kept, BUFx6f at %.1f %.1f um" $what [get_full_name $inst] $master $x $y]
  }
  foreach entry $resizes {
    lassign $entry what inst master target
    if {[catch {replace_cell $inst $target} message]} {
      puts "mend: $what: [get_full_name $inst] $master kept, resize refused: $message"
      continue
    }
    incr done
    puts "mend: $what: [get_full_name $inst] $master -> $target"
  }
  puts "mend: [dict size $far] nets with input pins over $threshold_ps ps, [llength $resizes] drivers to resize and [llength $buffers] buffers, $done made"
  return $done
}

# one ECO round: repairs on the wires read last, legalization of the changed cells, an
# incremental global route, and a detailed route of the whole design along the kept guides
proc eco_round {round repairs} {
  global build design
  set block [ord::get_db_block]

  # cells before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # incremental global routing from the stored guides
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  set_global_routing_layer_adjustment M4 0.3
  set_global_routing_layer_adjustment M5-M7 0.1
  global_route -start_incremental

  uplevel #0 $repairs

  # only new and resized cells move in legalization
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # wires of every net whose pins were added, resized or moved
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco round $round: $changed cells added, resized or moved, [dict size $touched] nets with changed pins"

  global_route -end_incremental -congestion_report_file $build/eco/congestion_$round.rpt
  write_db $build/eco/pre_route_$round.odb

  # every signal wire goes, the guides stay
  # The detailed router routes every net that has a guide. With only the changed nets' wires
  # removed it routed the whole design again over the wires that stayed and found 3.65 million
  # violations in its first iteration, and with the other nets' guides cleared it found 1.6
  # million (runs/eco_trial.rst). The whole design is therefore routed again along the guides,
  # which the incremental global route changed only for the changed nets.
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco round $round: $destroyed signal wires removed"

  # detailed route along the kept guides
  # twelve threads when the ECO runs alone in the chain; ECO_THREADS sets fewer beside other runs
  set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 12}]
  detailed_route -output_drc $build/eco/drc_$round.rpt \
    -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1

  # the database is kept before extraction
  # Extraction reorders the wires into plain paths and drops the router's patches and via
  # extensions. Written after it, the fifth pass's database streamed a GDS with 43,197 V1
  # enclosure and 3,439 corner spacing markers and 11 wires short.
  write_db $build/eco/routed_$round.odb
  set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]

  # timing on the patched wires
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $build/eco/patched_$round.spef
  foreach corner $::corners {
    read_spef -corner $corner $build/eco/patched_$round.spef
  }
  report_slack_by_corner
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "eco round $round: $slew slew and $cap capacitance violations on the patched wires"
  return [expr {$slew + $cap}]
}

# round 1: electrical, setup and hold repair
# Global routing detoured some nets to clear overflow, and a two-fold drive then saw 53 fF, so
# slew and capacitance are repaired ahead of timing, the far loads of the routed wires first
# (15 % under the 320 ps limit, for the step to the rerouted wires). The incremental router
# stops with GRT-0703 when a move removes a buffer and it merges the two nets' routes, so setup
# repair keeps every buffer. Setup repair buffers nets on estimated wires, so the electrical
# repair runs again after it.
set far_threshold_ps 272
set violations [eco_round 1 {
  mend_far_loads $far_threshold_ps
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_crit_vt_swap -skip_buffer_removal
  # the platform bars every xp cell, which leaves hold repair without its delay cells
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin 10 -max_buffer_percent 5
  set_dont_use [get_lib_cells */HB*]
  repair_design -slew_margin 20 -cap_margin 10
}]

# rounds 2 and 3, only where the reroute left an electrical miss
# The repairs see the routed wires of the nets that the reroute lengthened; hold is repaired
# again for any path that a stronger driver made faster.
set round 1
while {$violations > 0 && $round < 3} {
  incr round
  set violations [eco_round $round {
    mend_far_loads $far_threshold_ps
    repair_design -slew_margin 20 -cap_margin 10
    unset_dont_use [get_lib_cells */HB*]
    repair_timing -hold -hold_margin 10 -max_buffer_percent 1
    set_dont_use [get_lib_cells */HB*]
  }]
}
puts "eco: $round rounds, $violations slew and capacitance violations left"
file copy -force $build/eco/routed_$round.odb $build/eco/$design.odb

# reports on the patched wires of the last round
set report $build/eco/timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
