# clock skew over all sinks
# The clock table holds each clock's spread over its flops and SRAM clock pins to 80 ps at
# every corner. Where the routed tree ends above a target a little inside that, the cell that
# drives the earliest sinks takes a slower flavor of itself, or the one that drives the latest
# a faster one. The flavors share their footprint and pin shapes, so every wire stays as
# routed. A swap that takes setup below its target or hold below its margin is undone.
set skew_target_ps 78.0
set skew_hold_margin_ps 2.0
set skew_swap_limit 40
set slower_flavor {SL L L R}
set faster_flavor {R L L SL}

set skew_sinks {}
foreach iterm [sram_clock_pins] {
  lappend skew_sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]] && [tie_net [[$inst findITerm CLK] getNet]]} {
    continue
  }
  lappend skew_sinks $pin
}

# spread of each clock at each corner, with its earliest and latest sinks in order
proc clock_spreads {sinks} {
  foreach pin $sinks {
    dict for {clock times} [clock_arrivals $pin] {
      dict for {corner time} $times {
        lappend found($clock,$corner) [list $time $pin]
      }
    }
  }
  set spreads {}
  foreach key [lsort [array names found]] {
    lassign [split $key ,] clock corner
    set sorted [lsort -real -index 0 $found($key)]
    set skew [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]
    lappend spreads [list $clock $corner $skew [lrange $sorted 0 99] [lreverse [lrange $sorted end-99 end]]]
  }
  return $spreads
}

proc slack_at {corner kind} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]
}

# the cell that drives a clock pin, if it has the wanted neighbor flavor
proc flavor_swap {pin flavors} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]
      || ![dict exists $flavors $flavor]} {
    return {}
  }
  set target $stem[dict get $flavors $flavor]
  if {$target eq $master || [[ord::get_db] findMaster $target] eq "NULL"} {
    return {}
  }
  return [list $inst $master $target]
}

set skew_swaps {}
set tried {}
while {[llength $skew_swaps] < $skew_swap_limit} {
  set worst {}
  foreach spread [clock_spreads $skew_sinks] {
    if {[lindex $spread 2] > $skew_target_ps && ($worst eq "" || [lindex $spread 2] > [lindex $worst 2])} {
      set worst $spread
    }
  }
  if {$worst eq ""} {
    break
  }
  lassign $worst clock corner skew earliest latest

  # setup and hold before the swap, each corner
  set floors {}
  foreach check_corner $corners {
    dict set floors $check_corner max [expr {min($setup_target_ps, [slack_at $check_corner max])}]
    dict set floors $check_corner min [expr {min($skew_hold_margin_ps, [slack_at $check_corner min])}]
  }

  # the earliest sinks' driver slower, else the latest sinks' driver faster
  set done 0
  foreach {sinks flavors} [list $earliest $slower_flavor $latest $faster_flavor] {
    foreach entry $sinks {
      set swap [flavor_swap [lindex $entry 1] $flavors]
      if {$swap eq "" || [lindex $swap 0] in $tried} {
        continue
      }
      lassign $swap inst master target
      lappend tried $inst
      set cell [sta::find_instance [$inst getName]]
      replace_cell $cell $target
      set spoiled {}
      foreach check_corner $corners {
        foreach kind {max min} {
          set slack [slack_at $check_corner $kind]
          if {$slack < [dict get $floors $check_corner $kind]} {
            lappend spoiled [format "%s %s %.1f ps" $check_corner $kind $slack]
          }
        }
      }
      if {[llength $spoiled]} {
        replace_cell $cell $master
        puts "skew swap: [$inst getName] $master -> $target undone, [join $spoiled {, }]"
        continue
      }
      lappend skew_swaps [list [$inst getName] $master $target $clock $corner [format %.1f $skew]]
      puts [format "skew swap: %s %s %.1f ps, %s %s -> %s" $clock $corner $skew [$inst getName] $master $target]
      set done 1
      break
    }
    if {$done} {
      break
    }
  }
  if {!$done} {
    puts [format "skew swap: %s %s at %.1f ps has no driver left to swap" $clock $corner $skew]
    break
  }
}
foreach spread [clock_spreads $skew_sinks] {
  puts [format "skew swap: %s %s spread %.1f ps after %d swaps" {*}[lrange $spread 0 2] [llength $skew_swaps]]
}
