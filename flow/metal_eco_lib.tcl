proc read_layout {def} {
  global platform macro_masters signal_layers clock_layers
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  read_def $def
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# nets that the ECO reroutes or adds, from changes.txt
proc changed_nets {file} {
  set nets {}
  set channel [open $file]
  while {[gets $channel text] >= 0} {
    set words [regexp -all -inline {\S+} $text]
    if {[lindex $words 0] eq "net" && [lindex $words 2] in {rerouted added}} {
      lappend nets [lindex $words 1]
    }
  }
  close $channel
  return $nets
}

# the box around a box, empty at first, and a rectangle
proc box_union {box x1 y1 x2 y2} {
  if {$box eq {}} {
    return [list $x1 $y1 $x2 $y2]
  }
  lassign $box bx1 by1 bx2 by2
  return [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]]
}
