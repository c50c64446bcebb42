source [file join [file dirname [info script]] setup.tcl]
load_design final
set corner [lindex $corners 0]
set views $build/views

# The view files carry no date, commit or host, because the sign-off run compares the
# committed copies with ones rebuilt later at another commit.
set label "written by flow/views.tcl (make views) from the final database"
proc label_view {file prefix} {
  exec sed -i "1i $prefix $::label" $file
}

proc replace_in_view {file pattern replacement} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regsub $pattern $text $replacement text]} {
    error "$file: nothing matches $pattern"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# write_sdc puts the derates of the macro cells in no fixed order, and the sign-off run
# compares the SDC views as files, so those lines are sorted in place.
proc sort_derates {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set places [lsearch -all -regexp $lines {^set_timing_derate .*\[get_lib_cells }]
  set sorted [lsort [lmap place $places {lindex $lines $place}]]
  foreach place $places line $sorted {
    lset lines $place $line
  }
  set channel [open $file w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}

# The views are timed without the port drivers of the constraints, because the parent block
# adds its own. With them, every arc would carry the driving cell once more.
set ::clock_tree_built 1
set ::timing_view 1
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
read_sdc $root/constraints/$design.sdc

# shift mode constraints
if {$::SIGNOFF_MODE eq "shift"} {
  write_sdc -no_timestamp $views/${design}_shift.sdc
  sort_derates $views/${design}_shift.sdc
  label_view $views/${design}_shift.sdc #
  exit
}

if {$corner eq "tt"} {
  # parasitics
  # ASAP7 has one extraction model, so this SPEF serves the slow and the fast corner alike.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/$design.spef
  exec sed -i -e {s/^\*DATE .*/*DATE ""/} -e "1a // $label" $views/$design.spef
  # extraction alone leaves the timer on ideal wires, so the typical view reads the file back
  # like the other two
  read_spef $views/$design.spef

  # abstract
  # write_abstract_lef covers every occupied layer, implants and M9 included, and an M9
  # obstruction over the outline hides the supply pins. The obstruction is written anew on
  # M1 to M7 for the signals and on M8 for the supply mesh below the pins.
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  set die [[ord::get_db_block] getDieArea]
  set outline [format "%g %g %g %g" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  set obstruction "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    append obstruction "    LAYER $layer ;\n     RECT  $outline ;\n"
  }
  replace_in_view $views/$design.lef {\n  OBS\n.*?\n  END\n} "\n$obstruction  END\n"
  label_view $views/$design.lef #

  # written afresh, so that the ports are the RTL's buses (flow/ports.tcl)
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/$design.v
  label_view $views/$design.v //

  write_sdc -no_timestamp $views/${design}_func.sdc
  sort_derates $views/${design}_func.sdc
  label_view $views/${design}_func.sdc #
  write_pin_order $views/$design.pins
  label_view $views/$design.pins #
} else {
  read_spef $views/$design.spef
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
replace_in_view $views/${design}_$corner.lib {\n  comment +: "";} "\n  comment : \"$label\";"
