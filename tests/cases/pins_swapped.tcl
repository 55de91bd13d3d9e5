# ============================================================================
# pins_swapped.tcl  Stream bits out of index order
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# in_data[0] and in_data[1] trade places.
proc pin_centre {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set first  [pin_centre {in_data[0]}]
set second [pin_centre {in_data[1]}]
place_pin -pin_name {in_data[0]} -layer met2 -location $second -force_to_die_boundary
place_pin -pin_name {in_data[1]} -layer met2 -location $first -force_to_die_boundary
