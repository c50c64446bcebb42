# The synthesized netlist with the RTL's bus ports, for the sign-off command
# The first session renames the split port bits in a scratch database; the second reads it,
# so that the bits group into buses, and writes the netlist.
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/ports.tcl
set scratch $build/synth/${design}_ports.odb
if {![file exists $scratch]} {
  load_design
  if {[rename_bus_ports] == 0} {
    error "bus ports: no split port bit found in the synthesized netlist"
  }
  write_db $scratch
} else {
  read_db $scratch
  write_verilog $build/synth/${design}_ports.v
  file delete $scratch
}
