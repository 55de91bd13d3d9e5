# ============================================================================
# out_valid_inverted.tcl  Port out_valid inverted
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# out_valid is taken because its register is reset, so a low rst_out_n fixes
# the RTL's value at once. With out_data[0], whose register has no reset, the
# check ended undecided after 13 minutes.
set port_net [[$block findBTerm out_valid] getNet]
set drivers [lmap iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set iterm } else continue
}]
if {[llength $drivers] != 1} {
    error "out_valid has [llength $drivers] drivers"
}
set driver [lindex $drivers 0]

# The old driver feeds an added inverter, which drives the port net.
set inverter [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_2] case_out_valid_inverter]
set inner    [odb::dbNet_create $block case_out_valid_inner]
$driver disconnect
$driver connect $inner
[$inverter findITerm A] connect $inner
[$inverter findITerm Y] connect $port_net
puts "inverted out_valid after [[$driver getInst] getName]"
