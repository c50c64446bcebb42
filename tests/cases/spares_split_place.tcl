# the good placement with bit 3's tie-low moved two sites off its tie-high
source [file join [file dirname [info script]] spares_place.tcl]
set inst [$block findInst {u_ring.u_regs.u_revision.g_bit\[3\].u_low}]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[[$inst getBBox] xMin] + 2 * $site}] [[$inst getBBox] yMin]
$inst setPlacementStatus FIRM
