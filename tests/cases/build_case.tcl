set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(CASE_NETLIST)
link_design majorca_spe

# outline with the flow's core margin
lassign $::env(CASE_DIE) width height
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

if {[info exists ::env(CASE_PLACEMENT)] && $::env(CASE_PLACEMENT) ne ""} {
  source $::env(CASE_PLACEMENT)
}
write_db $::env(CASE_DB)
