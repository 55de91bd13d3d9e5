# ============================================================================
# bad_spares.tcl  Spare cell edits that the floorplan check must catch
# ============================================================================

set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)

# The iw groups are gone, cells and tie nets.
foreach inst [$block getInsts] {
    if {[string match ${prefix}_iw_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[string match ${prefix}_iw_* [$net getName]]} {
        odb::dbNet_destroy $net
    }
}

# A spare flop of the sequencer's group takes the clock of a scan flop.
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        set clock_net [[$inst findITerm CLK] getNet]
        break
    }
}
set flop [$block findInst ${prefix}_seq_00_dfrtp_0]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $clock_net

# An fft spare moves into the ungated area beside it, one sg inverter
# drives the other, and an sg spare loses its area's name.
set seq_tie [$block findInst ${prefix}_seq_00_tie]
[$block findInst ${prefix}_fft_00_nand2_0] setLocation {*}[$seq_tie getLocation]
set driver [$block findInst ${prefix}_sg_00_inv_0]
set load   [$block findInst ${prefix}_sg_00_inv_1]
set net [odb::dbNet_create $block ${prefix}_sg_00_y]
[$driver findITerm Y] connect $net
[$load findITerm A] disconnect
[$load findITerm A] connect $net
[$block findInst ${prefix}_sg_01_nor2_0] rename ${prefix}_side_01_nor2_0

# An ECO names an out spare that drives nothing, and one that no group has.
set ::env(CHECK_SPARES_USED) "${prefix}_out_00_nand2_0 ${prefix}_out_99_inv_0"
