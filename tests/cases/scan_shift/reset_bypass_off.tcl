# ============================================================================
# reset_bypass_off.tcl  Reset synchronizers no longer bypassed in test
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Every reader of test_mode but the clock muxes reads a tie low instead, so
# in shift each reset comes from its synchronizer's second stage, which the
# chains load with zeros.
set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] case_test_mode_tie]
set low [odb::dbNet_create $block case_test_mode_low]
[$tie findITerm LO] connect $low

set queue [list [[$block findBTerm test_mode] getNet]]
set rewired 0
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match u_mux_*.u_cell [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[string match *__buf_* $master] || [string match *__clkbuf_* $master]} {
            lappend queue [[$inst findITerm X] getNet]
            continue
        }
        $iterm disconnect
        $iterm connect $low
        incr rewired
    }
}
if {$rewired == 0} {
    error "test_mode reaches nothing but the clock muxes"
}
puts "$rewired readers of test_mode tied low"
