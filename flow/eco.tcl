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
# Far sinks of the regional trees
# ----------------------------------------------------------------------------

# The clock stage cuts each region's sinks into leaves by count, so a
# register can land in a leaf hundreds of um away, whose long wire then
# slows the clock pin slew of the whole leaf. Such a register moves to the
# nearest leaf under the same parent, which has the same polarity and almost
# the same latency, and the two leaf nets are routed again. The SRAMs keep
# their own chains, whose last stage stands at the macro's edge.
proc clock_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq $direction && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {$::env(ROUTE_LEAF_REACH) * $dbu}]
set moved_nets {}
foreach leaf [$block getInsts] {
    if {![string match u_gate_*.tree_* [$leaf getName]]} continue
    set out [clock_pin $leaf OUTPUT]
    set in  [clock_pin $leaf INPUT]
    if {$out eq "" || $in eq ""} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    foreach sink [[$out getNet] getITerms] {
        if {![$sink isInputSignal] || [[$sink getMTerm] getSigType] ne "CLOCK" ||
            [[[$sink getInst] getMaster] isBlock]} continue
        lassign [[$sink getInst] getLocation] x y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance <= $reach} continue
        set best ""
        foreach sibling [[$in getNet] getITerms] {
            set other [$sibling getInst]
            if {$other eq $leaf || ![$sibling isInputSignal] ||
                ![string match u_gate_*.tree_* [$other getName]]} continue
            set other_out [clock_pin $other OUTPUT]
            lassign [$other getLocation] other_x other_y
            set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$other_distance < $distance} {
                set distance $other_distance
                set best $other_out
            }
        }
        if {$best eq ""} continue
        lappend moved_nets [$out getNet] [$best getNet]
        puts [format "far clock sink: %s from %s to %s, %.1f um" \
            [[$sink getInst] getName] [$leaf getName] [[$best getInst] getName] [expr {double($distance) / $dbu}]]
        $sink disconnect
        $sink connect [$best getNet]
    }
}
if {[llength $moved_nets]} {
    hold_clock_layers
    global_route -start_incremental
    foreach net [lsort -unique $moved_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc [report_path eco_drc.rpt] -verbose 1
}

# ----------------------------------------------------------------------------
# Balance on extracted wires
# ----------------------------------------------------------------------------

# The tree's balance stages were chosen on estimated wires, and routing adds
# 0.1 to 0.45 ns at the slow corner, the most to the widest trees. On the
# slow corner's extracted wires each tap or SRAM chain gets as many more
# balance stages as bring the middle of its latency nearest to that of the
# slowest, as long as its latest sink stays within the tolerance of the
# latest of all. Only the new cells move, and the nets at their pins are
# routed again. Routing them moves the SRAM chains' latency by up to 0.1 ns,
# so the taps are measured and balanced again in a second round.
for {set round 1} {$round <= $::env(ROUTE_BALANCE_ROUNDS)} {incr round} {
    extract_parasitics -ext_model_file $::env(KIT_RCX_SLOW) -for_timing
    set taps  [dict merge [core_taps] [feed_taps]]
    set sinks [tap_sinks $taps]
    lassign [split [lindex $::env(TRUNK_PADS) 0] :] pad_cell pad_delay
    set ranges  [tap_latencies $taps $sinks]
    set middles [dict map {tap range} $ranges {
        expr {([lindex $range 0] + [lindex $range 1]) / 2}
    }]
    set aim [tcl::mathfunc::max {*}[dict values $middles]]
    set latest [tcl::mathfunc::max {*}[lmap range [dict values $ranges] {lindex $range 1}]]

    # A region whose tree is early by less than one stage can take no stage
    # without passing the latest sink. Its driver is made smaller instead, one
    # size at a time, while that brings its middle nearer the slowest's, keeps
    # its latest sink within the tolerance and keeps the slew at its loads
    # under ROUTE_DRIVE_MAX_SLEW.
    set rerouted {}
    foreach wrapper $::env(TRUNK_GATES) {
        set tap [string map {u_gate_ ""} $wrapper]
        set drive [$block findInst $wrapper.drive]
        if {$drive eq "NULL" || ![dict exists $middles $tap]} continue
        set sizes $::env(TRUNK_DRIVE_SIZES)
        set index [lsearch $sizes [[$drive getMaster] getName]]
        while {$index >= 0 && $index < [llength $sizes] - 1} {
            set before [dict get $middles $tap]
            if {$aim - $before < $::env(CTS_BALANCE_TOLERANCE)} break
            set master [$drive getMaster]
            $drive setDoNotTouch 0
            $drive swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
            set range [lindex [dict values [tap_latencies [dict create $tap [dict get $taps $tap]] \
                [dict create $tap [dict get $sinks $tap]]]] 0]
            set middle [expr {([lindex $range 0] + [lindex $range 1]) / 2}]
            set slew 0.0
            foreach load [[[clock_pin $drive OUTPUT] getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
            if {[lindex $range 1] > $latest + $::env(CTS_BALANCE_TOLERANCE) || abs($aim - $middle) >= abs($aim - $before) ||
                $slew > $::env(ROUTE_DRIVE_MAX_SLEW)} {
                $drive swapMaster $master
                $drive setDoNotTouch 1
                break
            }
            $drive setDoNotTouch 1
            dict set middles $tap $middle
            dict set ranges $tap $range
            foreach iterm [$drive getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    lappend rerouted [$iterm getNet]
                }
            }
            puts [format "balance on extracted wires: %-12s driver %s, middle %.3f ns" $tap \
                [lindex $sizes [expr {$index + 1}]] $middle]
            incr index
        }
    }

    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    dict for {tap middle} $middles {
        # No stage may make the tap's latest sink later than the latest of all.
        set count [expr {max(0, int(($aim - $middle) / $pad_delay + 0.5))}]
        set last  [lindex [dict get $ranges $tap] 1]
        while {$count > 0 && $last + $count * $pad_delay > $latest + $::env(CTS_BALANCE_TOLERANCE)} {
            incr count -1
        }
        lassign [dict get $taps $tap] inst pin
        set box [$inst getBBox]
        for {set index 0} {$index < $count} {incr index} {
            lappend rerouted [[$inst findITerm $pin] getNet]
            $inst setDoNotTouch 0
            insert_buffer -buffer_cell $pad_cell -load_pins [list [$inst getName]/$pin] \
                -buffer_name u_mux_core.late_pad_$tap -net_name clk_late_pad_$tap \
                -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
            $inst setDoNotTouch 1
            lappend rerouted [[$inst findITerm $pin] getNet]
        }
        puts [format "balance on extracted wires: %-12s middle %.3f ns, %d stages" $tap $middle $count]
    }
    set late_pads {}
    foreach inst [$block getInsts] {
        if {[string match u_mux_core.late_pad_* [$inst getName]]} {
            lappend late_pads $inst
            [[$inst findITerm X] getNet] setSigType CLOCK
        }
    }
    if {[llength $rerouted]} {
        pad_cells
        detailed_placement
        hold_clock_layers
        global_route -start_incremental
        foreach net [lsort -unique $rerouted] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc [report_path eco_drc.rpt] -verbose 1
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach inst $late_pads {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Long nets that the router led round crowded spots, and the diodes, break
# the slew limit once extracted, and hold at the fast corner loses a few
# ps. They are mended here, on the slow corner's wires, with a hold margin
# that covers the fast corner's lighter ones.
# The repair also splits tie cells, which need their padding here too.
pad_cells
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
lappend lines "" [format "%-24s %8d" "late balance stages" [llength $late_pads]]
write_report eco.txt [join $lines \n]

save_stage
