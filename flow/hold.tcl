# Hold misses that repair_timing leaves (RSZ-0064), mended one input pin at a time.
# repair_timing -hold buffers a driver for all of its loads and gives up where that would
# break setup on another load, as on a register that feeds both the setup-critical result
# store and a scan input. A delay cell ahead of the failing input alone leaves the other
# loads as they are. An endpoint is mended only while its own setup slack keeps the margin.
proc mend_hold_inputs {{parasitics -placement} {delay_cell HB4xp67_ASAP7_75t_R} {setup_margin_ps 150} {rounds 4}} {
  set inserted 0
  # the platform bars every xp cell, the delay cells among them
  unset_dont_use [get_lib_cells */HB*]
  # insert_buffer legalizes through the detailed placer, which crashes (signal 8) in a
  # session that has not run it yet
  detailed_placement
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    if {[llength $paths] == 0} {
      break
    }
    # the path ends lapse at the next timing query, so the pins are taken first
    set names {}
    foreach path $paths {
      set pin [$path pin]
      if {[get_property $pin direction] eq "input"} {
        lappend names [get_full_name $pin]
      }
    }
    foreach name [lsort -unique $names] {
      set pin [get_pins $name]
      set setup_paths [find_timing_paths -path_delay max -to $pin]
      if {[llength $setup_paths] > 0 && [[lindex $setup_paths 0] slack] < 1e-12 * $setup_margin_ps} {
        puts [format "hold mend: %s skipped, setup slack %.1f ps" $name [expr {1e12 * [[lindex $setup_paths 0] slack]}]]
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      lassign [[$iterm getInst] getLocation] x y
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [um $x] [um $y]] \
        -buffer_name hold_mend_$inserted -net_name hold_mend_net_$inserted
      incr inserted
    }
    detailed_placement
    estimate_parasitics $parasitics
  }
  set_dont_use [get_lib_cells */HB*]
  puts "hold mend: $inserted delay cells on input pins"
  return $inserted
}
