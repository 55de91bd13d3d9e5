# ============================================================================
# out_valid_tied_high.tcl  Data input of the out_valid register tied high
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set registers [lmap inst [$block getInsts] {
    if {[string match u_output_port.out_valid* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
        set inst
    } else continue
}]
if {[llength $registers] != 1} {
    error "[llength $registers] registers hold u_output_port.out_valid"
}
set register [lindex $registers 0]

# The tie is high. Tied low, the register only ever holds its reset value,
# and the check ended undecided after 13 minutes.
set tie  [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] case_out_valid_tie]
set high [odb::dbNet_create $block case_out_valid_high]
[$tie findITerm HI] connect $high

set data [$register findITerm D]
$data disconnect
$data connect $high
puts "tied D of [$register getName] high"
