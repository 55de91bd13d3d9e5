# ============================================================================
# scan_pair_moved.tcl  Two scan outputs trade places
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_centre {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "the design has no port $name"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# scan_out[0] and scan_out[1] trade places, which parts both pairs and
# breaks the bus order.
set first  [pin_centre {scan_out[0]}]
set second [pin_centre {scan_out[1]}]
place_pin -pin_name {scan_out[0]} -layer met2 -location $second -force_to_die_boundary
place_pin -pin_name {scan_out[1]} -layer met2 -location $first -force_to_die_boundary
