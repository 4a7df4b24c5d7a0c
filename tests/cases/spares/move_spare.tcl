# A fixed cell does not move, so it is freed for the move and fixed again.
set inst [spare spare_sw30_buf]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 50 * $dbu}] $y
$inst setPlacementStatus FIRM
puts "spare_case: spare_sw30_buf moved 50 um east"
