source [file join [file dirname [info script]] setup.tcl]
load_design

# scan flops
# Every DFFHQN becomes the SDFH of the same size and flavor. SE goes to scan_en and SI joins
# D, so the flop keeps its function in both modes until the chains are stitched.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set d_net [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set qn_net [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect $d_net
  [$scan_inst findITerm SI] connect $d_net
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm CLK] connect $clk_net
  if {$qn_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $qn_net
  }
  incr swapped
}
puts "scan flops: $swapped"

# outline, fixed at RTL freeze
# The die is 1.6 times as wide as it is high, and the core holds the standard cells (taps
# included, fill and decap excluded) and the macros at 54% utilization. The height solves
# (1.6 h - 2 m)(h - 2 m) = A for the core margin m and the core area A = (cells + macros)
# / 0.54, and is rounded up to 0.5 um. The areas are those of the routed design of the second
# routed pass (runs/signoff_pass.rst): 20,907.2 um2 of cells with taps and 15,188.6 um2 of
# macros, so A = 66,844.0 um2, h = 206.5 um and the die is 330.4 x 206.5 um (68,227.6 um2).
# scripts/outline.tcl computes the same figures from any built database.
set core_margin 1.08
set die_width 330.4
set die_height 206.5
puts [format "outline %.1f x %.1f um, fixed at RTL freeze" $die_width $die_height]

# rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

# macros by role
set store [find_macros fakeram7_64x256 *tmpl_store* 4]
set banks [find_macros fakeram7_64x256 *coef_bank* 2]
set lines [find_macros fakeram_256x64 *u_fetch* 8]
set left [find_macros fakeregfile_64x64 *u_fetch* 1]

set store_width 33.25
set store_height 46.8
set line_width 16.72
set line_height 42.0
set left_width 8.36

# template store: 2x2 at the centre, pin faces 45 um apart, west column mirrored
# The macros block M1 to M4, so only M6 runs east over a column. The gap between the two
# macros of a column and the strip below them carry the rest of the lane and tree nets that
# cross to the east; with 6 and 5 um, M6 over the east column overflowed by about 1,600.
set store_channel 45.0
set column_gap 16.0
set south_strip 10.0
set store_bottom [expr {$core_bottom + $south_strip}]
set store_upper [expr {$store_bottom + $store_height + $column_gap}]
set west_column [expr {$die_width / 2 - $store_channel / 2 - $store_width}]
set east_column [expr {$die_width / 2 + $store_channel / 2}]
place_macro -macro_name [[lindex $store 0] getName] -location [list $west_column $store_upper] -orientation MY
place_macro -macro_name [[lindex $store 1] getName] -location [list $west_column $store_bottom] -orientation MY
place_macro -macro_name [[lindex $store 2] getName] -location [list $east_column $store_upper] -orientation R0
place_macro -macro_name [[lindex $store 3] getName] -location [list $east_column $store_bottom] -orientation R0

# coefficient banks: west column level with the store, pins east towards the mac array
# The strip west of the banks is 15 um wide so that its rows reach a supply strap and a tap
# column; a 6 um strip left rails that no strap joined.
set west_strip 15.0
set bank_column [expr {$core_left + $west_strip}]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $bank_column $store_upper] -orientation MY
place_macro -macro_name [[lindex $banks 1] getName] -location [list $bank_column $store_bottom] -orientation MY

# line buffers: facing pairs flush with the north edge, the left buffer between pairs 1 and 2
set line_channel 14.0
# one M4 pitch below the core edge, because place_macro rounds to the M4 grid and may round up
set line_row [expr {$core_top - $line_height - 0.048}]
set pair_width [expr {2 * $line_width + $line_channel}]
set row_gap [expr {($core_right - $core_left - 4 * $pair_width - $left_width) / 4}]
set x $core_left
foreach pair {0 1 2 3} {
  if {$pair == 2} {
    place_macro -macro_name [[lindex $left 0] getName] -location [list $x [expr {$core_top - 28.0 - 0.048}]] -orientation R0
    set x [expr {$x + $left_width + $row_gap}]
  }
  place_macro -macro_name [[lindex $lines [expr {2 * $pair}]] getName] -location [list $x $line_row] -orientation MY
  set x [expr {$x + $line_width + $line_channel}]
  place_macro -macro_name [[lindex $lines [expr {2 * $pair + 1}]] getName] -location [list $x $line_row] -orientation R0
  set x [expr {$x + $line_width + $row_gap}]
}

foreach inst [concat $store $banks $lines $left] {
  $inst setPlacementStatus FIRM
}

# halos and pin-face keep-outs
# Rows stop 2 um short of every macro. In front of each pin face a soft blockage a few microns
# deep keeps global placement out of the pin escapes but lets repair buffers in.
set halo 2.0
set pin_keepout 3.0
foreach inst [concat $store $banks $lines $left] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set face [um [$box xMax]]
    set near [expr {$face + $halo}]
    set far [expr {$near + $pin_keepout}]
  } else {
    set face [um [$box xMin]]
    set far [expr {$face - $halo}]
    set near [expr {$far - $pin_keepout}]
  }
  set blockage [odb::dbBlockage_create $block [dbu $near] [$box yMin] [dbu $far] [$box yMax]]
  $blockage setSoft
}

# rows cut around the macros, with endcaps and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

write_db $build/floorplan/$design.odb
