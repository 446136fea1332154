# a top whose north-east port partition was placed 10 um further east, which widens its channel to about 22 um
set inst [[ord::get_db_block] findInst u_port_east]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 10 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}] $y
