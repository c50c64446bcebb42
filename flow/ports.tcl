# Bus ports under their bus names
# Synthesis splits the port buses into single bits (splitnets -ports), so the database holds
# ports such as coef_hdr\[0\], which the netlists then write as one escaped port a bit. The
# sign-off command and a parent block expect the buses of the RTL. Each such port and its net
# take the bus-bit name coef_hdr[0]; the next session that reads the database groups them
# into buses again.
proc rename_bus_ports {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\\\[([0-9]+)\\\]$} $name -> base index]} {
      continue
    }
    set bit "$base\[$index\]"
    set net [$bterm getNet]
    $bterm rename $bit
    if {$net ne "NULL" && [$net getName] eq $name} {
      $net rename $bit
    }
    incr renamed
  }
  puts "bus ports: $renamed bits renamed"
  return $renamed
}
