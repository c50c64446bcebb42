set root [file dirname [file dirname [file normalize [info script]]]]
lassign $argv output
set sources [lrange $argv 1 end]
if {$output eq "" || ![llength $sources]} {
  error "usage: tclsh clock_table_rst.tcl OUTPUT.rst RECORDS..."
}
set pass_name "unnamed run"
if {[info exists ::env(PASS_NAME)] && [string trim $::env(PASS_NAME)] ne ""} {
  set pass_name [string trim $::env(PASS_NAME)]
}

# record layouts: keyword, word count (0 for any), and which words are figures
set layouts {
  mode       {2 {}}
  database   {2 {}}
  corners    {2 {}}
  parasitics {3 {}}
  group      {0 {}}
  skew       {4 {3}}
  sram       {7 {3 4 5 6}}
  limit      {8 {5 6}}
  unreached  {2 {}}
  end        {2 {1}}
}

proc fail_input {source number message} {
  error "clock table records $source line $number: $message"
}

# records of each mode, checked line by line
set modes {}
foreach source $sources {
  if {![file readable $source]} {
    error "clock table records $source: missing, so the clock table did not run for that mode"
  }
  set in [open $source]
  set lines [split [string trimright [read $in] \n] \n]
  close $in
  set data [dict create groups {} skews {} srams {} limits {} unreached {}]
  set number 0
  foreach line $lines {
    incr number
    if {[dict exists $data end]} {
      fail_input $source $number "text after the end record"
    }
    if {![string is list $line] || ![llength $line]} {
      fail_input $source $number "unparsed line '$line'"
    }
    set keyword [lindex $line 0]
    if {![dict exists $layouts $keyword]} {
      fail_input $source $number "unparsed line '$line'"
    }
    lassign [dict get $layouts $keyword] words figures
    if {$words && [llength $line] != $words} {
      fail_input $source $number "expected $words words in '$line'"
    }
    foreach index $figures {
      if {![string is double -strict [lindex $line $index]]} {
        fail_input $source $number "no figure at word $index of '$line'"
      }
    }
    switch $keyword {
      mode - database - corners - end {
        dict set data $keyword [lindex $line 1]
      }
      parasitics {
        dict set data parasitics [lrange $line 1 2]
      }
      group {
        # group clock kind name count, then corner min median max for each corner
        set figures [lrange $line 5 end]
        if {[llength $line] < 9 || [llength $figures] % 4 || ![string is integer -strict [lindex $line 4]]} {
          fail_input $source $number "malformed group '$line'"
        }
        foreach {corner low middle high} $figures {
          foreach value [list $low $middle $high] {
            if {![string is double -strict $value]} {
              fail_input $source $number "no figure '$value' in '$line'"
            }
          }
        }
        dict lappend data groups [lrange $line 1 end]
      }
      skew {
        dict set data skews [lindex $line 1] [lindex $line 2] [lindex $line 3]
      }
      sram {
        dict set data srams [lindex $line 1] [lindex $line 2] [lrange $line 3 6]
      }
      limit {
        if {[lindex $line 7] ni {pass fail}} {
          fail_input $source $number "no verdict in '$line'"
        }
        dict lappend data limits [lrange $line 1 end]
      }
      unreached {
        dict lappend data unreached [lindex $line 1]
      }
    }
  }
  foreach keyword {mode database corners parasitics end} {
    if {![dict exists $data $keyword]} {
      error "clock table records $source: no $keyword record, so the run stopped early"
    }
  }
  set mode [dict get $data mode]
  if {[dict exists $modes $mode]} {
    error "clock table records $source: mode $mode given twice"
  }

  # every clock tabled or reported unreached, and clk with its SRAM pins at every corner
  foreach clock {clk ring_clk} {
    if {$clock in [dict get $data unreached]} {
      continue
    }
    foreach corner [dict get $data corners] {
      if {![dict exists $data skews $clock $corner]} {
        error "clock table records $source: no skew of $clock at $corner"
      }
    }
  }
  if {"clk" ni [dict get $data unreached]} {
    foreach corner [dict get $data corners] {
      if {![dict exists $data srams clk $corner]} {
        error "clock table records $source: no SRAM clock pin arrival of clk at $corner"
      }
    }
  }
  set missed [llength [lsearch -all -index 6 [dict get $data limits] fail]]
  incr missed [llength [dict get $data unreached]]
  if {$missed != [dict get $data end]} {
    error "clock table records $source: $missed limits missed in the records, [dict get $data end] in the run"
  }
  dict set modes $mode $data
}

# every mode from the same database and parasitics
set first [dict get $modes [lindex [dict keys $modes] 0]]
dict for {mode data} $modes {
  foreach keyword {database parasitics corners} {
    if {[dict get $data $keyword] ne [dict get $first $keyword]} {
      error "clock table records: mode $mode read $keyword '[dict get $data $keyword]', not '[dict get $first $keyword]'"
    }
  }
}
set corners [dict get $first corners]

# checkout and inputs
# The table itself is left out of the check for local changes, since each run rewrites it.
if {[catch {exec git -C $root rev-parse HEAD} commit]} {
  error "clock table: no commit for the header: $commit"
}
if {[catch {exec git -C $root status --porcelain --untracked-files=no -- . ":(exclude)views/clock_table.rst"} changes]} {
  error "clock table: git status failed: $changes"
}
set commit "``$commit``"
if {$changes ne ""} {
  append commit " with local changes"
}

proc describe {path} {
  if {![file exists $path]} {
    return "``$path`` (no longer present)"
  }
  set stamp [clock format [file mtime $path] -format "%Y-%m-%d %H:%M UTC" -timezone :UTC]
  return "``$path`` (written $stamp, [file size $path] bytes)"
}

set database [describe [dict get $first database]]
lassign [dict get $first parasitics] kind path
if {$kind eq "extracted"} {
  set parasitics "extracted: [describe $path], read at every corner"
} else {
  set parasitics "estimated from placement (no SPEF read)"
}

# simple table with columns sized to their widest cell
proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach row [list $header {} {*}$rows] {
    if {![llength $row]} {
      lappend lines $rule
      continue
    }
    set index 0
    set cells {}
    foreach cell $row {
      lappend cells [format "%-*s" [lindex $widths $index] $cell]
      incr index
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  return [join $lines \n]
}

proc title {text mark} {
  return "$text\n[string repeat $mark [string length $text]]"
}

proc corner_name {corner} {
  return [string toupper $corner]
}

proc group_name {group} {
  lassign $group kind name
  if {$kind eq "macro"} {
    return "``$name`` clock pins"
  } elseif {$name eq "top"} {
    return "top-level flops"
  }
  return "``$name`` flops"
}

# limits missed over all modes
set checked 0
set misses {}
dict for {mode data} $modes {
  foreach clock [dict get $data unreached] {
    lappend misses "``$mode``, ``$clock``: no sink reached with a propagated clock"
  }
  foreach limit [dict get $data limits] {
    lassign $limit clock corner rule subject value bound verdict
    incr checked
    if {$verdict eq "pass"} {
      continue
    }
    switch $rule {
      insertion { set text "insertion $value ps at the [group_name $subject] (limit $bound ps)" }
      skew { set text "skew $value ps over all sinks (limit $bound ps)" }
      early { set text "SRAM clock pins $value ps before the flops' mean (limit $bound ps)" }
    }
    lappend misses "``$mode``, ``$clock`` at [corner_name $corner]: $text"
  }
}
if {[llength $misses]} {
  set summary "[llength $misses] of $checked limit checks missed"
} else {
  set summary "all $checked limit checks met"
}

# document
set text {}
lappend text [title "Majorca-SPE clock table" =]
lappend text "Generated by ``make clock-table`` (``scripts/clock_table.tcl`` and\n``scripts/clock_table_rst.tcl``) and must not be edited. Each run of the\ntarget on the final database writes it again."
set rows [list \
  [list pass $pass_name] \
  [list commit $commit] \
  [list database $database] \
  [list parasitics $parasitics] \
  [list corners [join [lmap corner $corners {corner_name $corner}] ", "]] \
  [list modes [join [lmap mode [dict keys $modes] {string cat ``$mode``}] ", "]] \
  [list result $summary]]
lappend text [table {item value} $rows]
lappend text "Insertion delay is the latest rising clock arrival at a sink, from the clock\nport, with the constraints' 5% late derate. The specification's limits hold\nat every corner in both modes: insertion delay at most 350 ps at every sink,\nSRAM clock pins included, skew at most 80 ps over all sinks of a clock, and\nno SRAM clock pin more than 30 ps ahead of the mean of the flops. Figures are\nin ps."
if {[llength $misses]} {
  lappend text "Limits missed:\n\n[join [lmap miss $misses {string cat "- " $miss}] \n]"
} else {
  lappend text "Every limit is met."
}

dict for {mode data} $modes {
  lappend text [title "Mode ``$mode``" -]

  set header {clock sinks group count}
  foreach corner $corners {
    set name [corner_name $corner]
    lappend header "$name min" "$name median" "$name max"
  }
  lappend header insertion
  set rows {}
  foreach entry [dict get $data groups] {
    set figures [lassign $entry clock kind name count]
    set row [list "``$clock``" [expr {$kind eq "macro" ? "SRAM clock pins" : "flops"}] \
      [expr {$name eq "top" ? "top level" : "``$name``"}] $count]
    foreach corner $corners {
      set index [lsearch -exact $figures $corner]
      if {$index < 0 || $index % 4} {
        error "clock table records of $mode: no $corner figures for $clock $kind $name"
      }
      lappend row {*}[lrange $figures [expr {$index + 1}] [expr {$index + 3}]]
    }
    set failed {}
    foreach limit [dict get $data limits] {
      lassign $limit limit_clock corner rule subject value bound verdict
      if {$limit_clock eq $clock && $rule eq "insertion" && $subject eq "$kind $name" && $verdict eq "fail"} {
        lappend failed [corner_name $corner]
      }
    }
    lappend row [expr {[llength $failed] ? "missed at [join $failed {, }]" : "met"}]
    lappend rows $row
  }
  lappend text [table $header $rows]

  set header {clock corner skew "skew limit" "flops' mean" "SRAM first" "SRAM last" "SRAM early" "early limit"}
  set rows {}
  foreach clock {clk ring_clk} {
    foreach corner $corners {
      if {![dict exists $data skews $clock $corner]} {
        continue
      }
      set row [list "``$clock``" [corner_name $corner] [dict get $data skews $clock $corner]]
      set statuses {skew - early -}
      foreach limit [dict get $data limits] {
        lassign $limit limit_clock limit_corner rule subject value bound verdict
        if {$limit_clock eq $clock && $limit_corner eq $corner && $rule in {skew early}} {
          dict set statuses $rule [expr {$verdict eq "pass" ? "met" : "missed"}]
        }
      }
      lappend row [dict get $statuses skew]
      if {[dict exists $data srams $clock $corner]} {
        lappend row {*}[dict get $data srams $clock $corner]
      } else {
        lappend row - - - -
      }
      lappend row [dict get $statuses early]
      lappend rows $row
    }
  }
  lappend text [table $header $rows]
}

set out [open $output w]
puts $out [join $text \n\n]
close $out

puts "clock table: $output written for [join [dict keys $modes] {, }], $summary"
foreach miss $misses {
  puts "FAIL [string map {`` {}} $miss]"
}
if {[llength $misses]} {
  exit 1
}
