# ============================================================================
# detail_route.tcl  Detailed routing on the global route's guides
# ============================================================================

source flow/corners.tcl
load_stage {slow fast}
read_guides [file rootname $::env(IN_FILE)].guide
estimate_parasitics -global_routing
read_tree_constraints
guard_port_hold

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The layer ranges are the nets' own: a top layer given here would open
# met5 to every net.
detailed_route -output_drc [report_path detail_route_drc.rpt] -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Antennas once more on the routed wires, with the wide margin; new diodes
# and load gates are then routed in.
if {[llength [repair_antennas $::env(KIT_DIODE) -ratio_margin $::env(ROUTE_ANTENNA_MARGIN)]]} {
    detailed_route -output_drc [report_path detail_route_drc.rpt] -verbose 1
}

# ----------------------------------------------------------------------------
# Trunk pads on extracted wires
# ----------------------------------------------------------------------------

# The pads were chosen on estimated wires, which take the met5 arms and the
# large trees as lighter than they are. On the slow corner's extracted
# wires, each delay pad is changed within its family, all of one size, so
# that the taps' latency ranges meet again: the slowest tap, less what its
# own pads can give back, sets the target.
extract_parasitics -ext_model_file $::env(KIT_RCX_SLOW) -for_timing
set taps  [core_taps]
set sinks [tap_sinks $taps]
set family [dict create]
foreach cell $::env(TRUNK_PAD_FAMILY) guess $::env(TRUNK_PAD_DELAYS) {
    dict set family $cell $guess
}
set floor [lindex [dict values $family] 0]

proc tap_pads {tap} {
    set pads {}
    lassign [dict get $::taps $tap] inst pin
    set iterm [$inst findITerm $pin]
    while 1 {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match u_mux_core.pad_* [[$driver getInst] getName]]} break
        set pad [$driver getInst]
        if {[dict exists $::family [[$pad getMaster] getName]]} {
            lappend pads $pad
        }
        set iterm [$pad findITerm A]
    }
    return $pads
}

set middles [dict map {tap range} [tap_latencies $taps $sinks] {expr {([lindex $range 0] + [lindex $range 1]) / 2}}]
set target -1e9
dict for {tap middle} $middles {
    set give 0.0
    foreach pad [tap_pads $tap] {
        set give [expr {$give + [dict get $family [[$pad getMaster] getName]] - $floor}]
    }
    set target [expr {max($target, $middle - $give)}]
}
set swapped 0
dict for {tap middle} $middles {
    set need [expr {$target - $middle}]
    foreach pad [tap_pads $tap] {
        set now [dict get $family [[$pad getMaster] getName]]
        set best [[$pad getMaster] getName]
        dict for {cell guess} $family {
            if {abs($need - ($guess - $now)) < abs($need - ([dict get $family $best] - $now))} {
                set best $cell
            }
        }
        if {$best ne [[$pad getMaster] getName]} {
            set need [expr {$need - ([dict get $family $best] - $now)}]
            $pad setDoNotTouch 0
            replace_cell [$pad getName] $best
            $pad setDoNotTouch 1
            incr swapped
        }
    }
}
puts "trunk pads changed on extracted wires: $swapped"
if {$swapped} {
    detailed_route -output_drc [report_path detail_route_drc.rpt] -verbose 1
}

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

set violations [detailed_route_num_drvs]
check_top_layer
check_placement -verbose
set antennas [check_antennas -report_file [report_path detail_route_antenna.rpt]]
set lines {}
lappend lines [format "%-24s %8d" "router violations" $violations]
lappend lines [format "%-24s %8d" "antenna nets" $antennas]
write_report detail_route.txt [join $lines \n]

save_stage
