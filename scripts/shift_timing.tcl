source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
load_design $::env(CHECK_DB)
set ::SIGNOFF_MODE shift
set sdc $root/constraints/$design.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}

# With extracted wires the tree is built and its clocks are propagated. Without them the
# wires are estimated from placement and the clocks stay ideal.
if {[info exists ::env(CHECK_SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach corner $corners {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
} else {
  set ::clock_tree_built 0
  read_sdc $sdc
  estimate_parasitics -placement
}

# scan flops on the chains: every SDFH whose SI is on neither a tie cell nor nothing
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc on_tie {net} {
  if {$net eq "NULL"} {
    return 1
  }
  set source [driver $net]
  return [expr {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]}]
}

# A flop is gated when the first cell up its clock net, past buffers and inverters, is an ICG.
proc behind_gate {net} {
  global gated_net
  if {[info exists gated_net($net)]} {
    return $gated_net($net)
  }
  set gated 0
  set source [driver $net]
  if {$source ne "NULL"} {
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set gated [behind_gate [[$inst findITerm A] getNet]]
    }
  }
  set gated_net($net) $gated
  return $gated
}

proc clock_edge_arrives {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found 0
  while {!$found && [$paths has_next]} {
    set found [regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set counts [dict create]
set failures {}
set worst_setup INF
set worst_hold INF
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [on_tie [[$inst findITerm SI] getNet]]} {
    continue
  }
  set kind [expr {[behind_gate [[$inst findITerm CLK] getNet]] ? "gated" : "free"}]
  set name [$inst getName]
  dict incr counts $kind,flops
  if {[clock_edge_arrives [get_pins $name/CLK]]} {
    dict incr counts $kind,clocked
  } else {
    lappend failures "$kind flop $name: no clock edge at CLK"
  }
  set scan_in [get_pins $name/SI]
  set setup [get_property $scan_in slack_max]
  set hold [get_property $scan_in slack_min]
  if {$setup eq "INF" || $hold eq "INF"} {
    lappend failures "$kind flop $name: SI has no [expr {$setup eq "INF" ? "setup" : "hold"}] check"
    continue
  }
  dict incr counts $kind,timed
  if {$worst_setup eq "INF" || $setup < $worst_setup} {
    set worst_setup $setup
  }
  if {$worst_hold eq "INF" || $hold < $worst_hold} {
    set worst_hold $hold
  }
}

# report
puts "shift mode, [expr {$::clock_tree_built ? "propagated clocks, extracted wires" : "ideal clocks, placement estimates"}]"
puts [format "%-6s %8s %16s %18s" flops count "clock edge at CLK" "SI setup and hold"]
foreach kind {free gated} {
  set count [expr {[dict exists $counts $kind,flops] ? [dict get $counts $kind,flops] : 0}]
  set clocked [expr {[dict exists $counts $kind,clocked] ? [dict get $counts $kind,clocked] : 0}]
  set timed [expr {[dict exists $counts $kind,timed] ? [dict get $counts $kind,timed] : 0}]
  puts [format "%-6s %8d %16d %18d" $kind $count $clocked $timed]
}
if {$worst_setup ne "INF"} {
  puts [format "worst SI slack: setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]
}
report_slack_by_corner

if {![dict exists $counts free,flops] && ![dict exists $counts gated,flops]} {
  lappend failures "no scan flop on a chain"
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  error "shift timing: [llength $failures] problems"
}
puts "shift timing: every chained scan flop is clocked and its SI timed"
