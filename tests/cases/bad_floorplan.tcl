# ============================================================================
# bad_floorplan.tcl  Edits that the floorplan check must catch
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Grid banks 2 and 3 change places, and bank 1 is mirrored.
set bank2 [$block findInst u_grid_bank2.u_sram]
set bank3 [$block findInst u_grid_bank3.u_sram]
$bank2 setPlacementStatus PLACED
$bank3 setPlacementStatus PLACED
set place2 [$bank2 getLocation]
$bank2 setLocation {*}[$bank3 getLocation]
$bank3 setLocation {*}$place2
set bank1 [$block findInst u_grid_bank1.u_sram]
$bank1 setPlacementStatus PLACED
$bank1 setOrient MX

# An input stream pin moves to the south edge.
place_pin -pin_name {in_data[0]} -layer met2 -location {100 0} -force_to_die_boundary

# A flop stands in the west end channel.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        $inst setLocation [expr {[$core xMin] + 5 * $dbu}] [expr {[$core yMin] + 200 * $dbu}]
        break
    }
}

# Two flops of different clocks trade their scan inputs, which joins the
# chains across the domains.
set picked [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set port [clock_port [clock_iterm $inst]]
    if {![dict exists $picked $port]} {
        dict set picked $port $inst
    }
    if {[dict size $picked] == 2} break
}
lassign [dict values $picked] first second
set first_net  [[$first findITerm SCD] getNet]
set second_net [[$second findITerm SCD] getNet]
[$first findITerm SCD] disconnect
[$second findITerm SCD] disconnect
[$first findITerm SCD] connect $second_net
[$second findITerm SCD] connect $first_net

# The first scan output is fed straight from its chain, past its scan_en
# gate.
set port_buffer [[[[$block findBTerm {scan_out[0]}] getNet] getFirstOutput] getInst]
set gate [[[[$port_buffer findITerm A] getNet] getFirstOutput] getInst]
set chain_net [[$gate findITerm A] getNet]
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect $chain_net
