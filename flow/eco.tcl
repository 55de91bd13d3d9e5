# ============================================================================
# eco.tcl  Last timing and electrical fixes on the routed wires
# ============================================================================

source flow/corners.tcl
load_stage {slow fast}
read_guides [file join $::env(FLOW_DIR) global_route.guide]
estimate_parasitics -global_routing
read_tree_constraints
guard_port_hold

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Long nets that the router led round crowded spots, and the diodes, break
# the slew limit once extracted, and hold at the fast corner loses a few
# ps. They are mended here, on the slow corner's wires, with a hold margin
# that covers the fast corner's lighter ones.
# The repair also splits tie cells, which need their padding here too.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_routed $::env(KIT_RCX_SLOW) $::env(ROUTE_SETUP_MARGIN) $::env(ROUTE_HOLD_MARGIN) \
    $::env(REPAIR_SLEW_MARGIN) $::env(REPAIR_CAP_MARGIN)

# The repair's own reroutes may lift a net onto met5. Such nets are held
# to the signal layers and routed again.
set lifted [nets_on_met5]
if {[llength $lifted]} {
    puts "nets routed again below met5: $lifted"
    hold_net_layers $lifted $::env(PLACE_SIGNAL_LAYERS)
    global_route -start_incremental
    foreach name $lifted {
        odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc [report_path detail_route_drc.rpt] -verbose 1
}

# ----------------------------------------------------------------------------
# Record and save
# ----------------------------------------------------------------------------

# Both corners on the slow corner's extracted wires
extract_parasitics -ext_model_file $::env(KIT_RCX_SLOW) -for_timing
check_top_layer
check_placement -verbose
set lines [list [timing_table] "" [format "%-12s %-36s %10s" gate "enable from" "setup ns"]]

# Regional enables to the far gates
foreach wrapper $::env(TRUNK_GATES) {
    set path [lindex [find_timing_paths -to [get_pins $wrapper.u_cell/GATE] -path_delay max -path_group clk_core \
        -corner [corner_name slow] -sort_by_slack] 0]
    set start [get_full_name [get_property $path startpoint]]
    lappend lines [format "%-12s %-36s %10.3f" $wrapper [lindex [split $start /] 0] [get_property $path slack]]
}
write_report eco.txt [join $lines \n]

save_stage
