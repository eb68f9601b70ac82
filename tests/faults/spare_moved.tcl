# Deliberate test bug: moves one spare cell of the placed database by one site,
# which the spare count must reject

set stage_input $::env(RESULTS_DIR)/5_place.odb
source flow/setup.tcl
source flow/stage.tcl

set spare [lindex [spare_cells] 0 0]
$spare setPlacementStatus PLACED
lassign [$spare getLocation] x y
$spare setLocation [expr {$x + [[$spare getMaster] getWidth]}] $y
puts "spare_moved: [$spare getName] moved from ($x, $y)"
report_spares spare_moved
