# Spare cells fixed after legalization

set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  incr fixed
}
if {$fixed == 0} { utl::error FLW 952 "No spare cell found to fix." }
puts "spares: $fixed spare and tie cells fixed in place"
