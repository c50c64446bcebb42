source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
load_design $::env(CHECK_DB)
set mode $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $root/constraints/$design.sdc
if {[info exists ::env(CHECK_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# limits of the specification
set insertion_limit 350.0
set skew_limit 80.0
set early_limit 30.0
set units {u_intake u_mac u_tmpl_gen u_tmpl_store u_fetch u_hyp u_sign_out u_ring}

# sinks by group: each SRAM kind, and the flops of each unit
# Unused spare flops have their clock pin on a tie net and are left out. A spare flop that an
# ECO has put on the clock is tabled like any other flop, in the top group.
sta::worst_slack_cmd max
set sinks [dict create]
foreach iterm [sram_clock_pins] {
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  dict lappend sinks "macro [[$inst getMaster] getName]" $pin
}
set unused_spares 0
set flop_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]] && [tie_net [[$inst findITerm CLK] getNet]]} {
    incr unused_spares
    continue
  }
  lappend flop_pins $pin
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit ni $units} {
    set unit top
  }
  dict lappend sinks "flops $unit" $pin
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# groups in a fixed order: the SRAM kinds, then the flops unit by unit
set groups [lsort [lsearch -all -inline [dict keys $sinks] "macro *"]]
foreach unit [list {*}$units top] {
  if {[dict exists $sinks "flops $unit"]} {
    lappend groups "flops $unit"
  }
}

# records for the committed table, written once every figure is known
set records [list [list mode $mode] [list database $::env(CHECK_DB)] [list corners $corners]]
if {[info exists ::env(CHECK_SPEF)]} {
  lappend records [list parasitics extracted $::env(CHECK_SPEF)]
} else {
  lappend records [list parasitics estimated placement]
}

# table
set table [open $::env(TABLE) w]
set failures {}
puts $table "mode $mode, insertion delay in ps (min / median / max) and skew within each group"
puts $table [format "%-8s %-26s %6s %-28s %-28s" clock group sinks "ss" "ff"]
foreach clock {clk ring_clk} {
  foreach group $groups {
    set pins [dict get $sinks $group]
    set times [dict create]
    foreach pin $pins {
      set found [clock_arrivals $pin]
      if {![dict exists $found $clock]} {
        continue
      }
      set reached($pin) 1
      dict for {corner time} [dict get $found $clock] {
        dict lappend times $corner $time
      }
    }
    if {![dict size $times]} {
      continue
    }
    set cells {}
    set figures {}
    foreach corner $corners {
      set values [dict get $times $corner]
      set low [tcl::mathfunc::min {*}$values]
      set middle [median $values]
      set high [tcl::mathfunc::max {*}$values]
      lappend cells [format "%5.0f / %5.0f / %5.0f  %4.0f" $low $middle $high [expr {$high - $low}]]
      lappend figures $corner [format %.1f $low] [format %.1f $middle] [format %.1f $high]
      lappend all_sinks($clock,$corner) $low $high
      if {[string match flops* $group]} {
        lappend flop_sinks($clock,$corner) {*}$values
      } else {
        lappend macro_sinks($clock,$corner) $low $high
      }
      set verdict pass
      if {$high > $insertion_limit} {
        lappend failures "$clock $group $corner: insertion $high ps over $insertion_limit"
        set verdict fail
      }
      lappend records [list limit $clock $corner insertion $group [format %.1f $high] $insertion_limit $verdict]
    }
    set count [llength [dict get $times [lindex $corners 0]]]
    puts $table [format "%-8s %-26s %6d %-28s %-28s" $clock $group $count {*}$cells]
    lappend records [list group $clock {*}$group $count {*}$figures]
  }
}

# skew of each clock over all its sinks, and how early the SRAMs are against the flops
foreach clock {clk ring_clk} {
  if {![info exists all_sinks($clock,[lindex $corners 0])]} {
    lappend failures "$clock reaches no sink with a propagated clock"
    lappend records [list unreached $clock]
  }
}
foreach clock {clk ring_clk} {
  if {![info exists all_sinks($clock,[lindex $corners 0])]} {
    continue
  }
  set cells {}
  foreach corner $corners {
    set values $all_sinks($clock,$corner)
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    lappend cells [format "skew %4.0f" $skew]
    set verdict pass
    if {$skew > $skew_limit} {
      lappend failures [format "%s %s: skew %.0f ps over %.0f" $clock $corner $skew $skew_limit]
      set verdict fail
    }
    lappend records [list skew $clock $corner [format %.1f $skew]]
    lappend records [list limit $clock $corner skew "all sinks" [format %.1f $skew] $skew_limit $verdict]
    if {[info exists macro_sinks($clock,$corner)]} {
      set flops [mean $flop_sinks($clock,$corner)]
      set first [tcl::mathfunc::min {*}$macro_sinks($clock,$corner)]
      set last [tcl::mathfunc::max {*}$macro_sinks($clock,$corner)]
      set early [expr {$flops - $first}]
      lappend cells [format "sram early %3.0f" $early]
      set verdict pass
      if {$early > $early_limit} {
        lappend failures [format "%s %s: an SRAM clock pin %.0f ps before the mean flop" $clock $corner $early]
        set verdict fail
      }
      lappend records [list sram $clock $corner [format %.1f $flops] [format %.1f $first] [format %.1f $last] [format %.1f $early]]
      lappend records [list limit $clock $corner early "SRAM clock pins" [format %.1f $early] $early_limit $verdict]
    }
  }
  puts $table [format "%-8s %-26s %6s %s" $clock "all sinks" "" [join $cells "   "]]
}
set unclocked 0
foreach pin $flop_pins {
  if {![info exists reached($pin)]} {
    incr unclocked
  }
}
puts $table "flops: [expr {[llength $flop_pins] - $unclocked}] tabled, $unclocked reached by no clock,\
  $unused_spares unused spares (clock pin on a tie net) left out"
close $table
puts [read [open $::env(TABLE)]]

# records last, so that a run that stops early leaves none
if {[info exists ::env(TABLE_RECORDS)]} {
  lappend records [list end [llength $failures]]
  set out [open $::env(TABLE_RECORDS) w]
  puts $out [join $records \n]
  close $out
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "clock table: [llength $failures] limits missed"
}
puts "clock table: every group within the limits"
