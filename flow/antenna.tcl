# ============================================================================
# antenna.tcl  Diodes and buffers where sign-off's antenna check fails
# ============================================================================

source flow/corners.tcl
load_stage {slow fast}
read_guides [file join $::env(FLOW_DIR) global_route.guide]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Rules and areas
# ----------------------------------------------------------------------------

# The layout tool's own check reads the side-area ratios of long met3 and
# met4 wires at a quarter to a third of what OpenROAD's check_antennas finds,
# which is sign-off's check. Each round therefore writes the routed DEF, has
# OpenROAD check it with the LEFs that sign-off reads, and mends the pins
# that it reports.

# Diffusion-dependent ratio limits of each layer from the technology LEF,
# as lists of {diffusion_area ratio} points: side for metal, gate for cuts.
set limits [dict create]
set layer ""
foreach line [split [read_file $::env(KIT_SIGNOFF_TECH_LEF)] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*(ANTENNADIFFSIDEAREARATIO|ANTENNADIFFAREARATIO)\s+(.*);} $line -> key value]} {
        set kind [expr {$key eq "ANTENNADIFFSIDEAREARATIO" ? "side" : "gate"}]
        set points [lmap {all area ratio} [regexp -all -inline {\(\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s*\)} $value] {
            list $area $ratio
        }]
        if {![llength $points]} {
            set points [list [list 0 [string trim $value]]]
        }
        dict set limits $layer $kind $points
    }
}

# The least diffusion area that gives a limit; past the last point the
# last slope goes on.
proc area_for {points limit} {
    lassign [lindex $points 0] last_area last_ratio
    if {$limit <= $last_ratio} {
        return $last_area
    }
    set slope 0.0
    foreach point [lrange $points 1 end] {
        lassign $point next_area next_ratio
        set slope [expr {($next_ratio - $last_ratio) / max(1e-9, $next_area - $last_area)}]
        if {$limit <= $next_ratio && $slope > 0} {
            return [expr {$last_area + ($limit - $last_ratio) / $slope}]
        }
        lassign $point last_area last_ratio
    }
    return [expr {$slope > 0 ? $last_area + ($limit - $last_ratio) / $slope : 1e9}]
}

set diode_master [[ord::get_db] findMaster $::env(KIT_DIODE)]
set diode_pin    [lindex [lmap mterm [$diode_master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}
}] 0]
set diode_area   [lindex [$diode_pin getDiffArea] 0 0]

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Violations of one OpenROAD check of the present layout, each as
# {net instance pin layer kind ratio limit}.
proc check_layout {round} {
    set ::env(ANTENNA_DEF)    [file join $::env(FLOW_DIR) antenna_check.def]
    set ::env(ANTENNA_REPORT) [report_path antenna_round$round.rpt]
    write_def $::env(ANTENNA_DEF)
    exec {*}$::env(LAYOUT_CHECK_RUN) flow/antenna_check.tcl > [file join $::env(FLOW_DIR) logs antenna_check.log] 2>@1

    set found {}
    set net ""
    set pin ""
    set layer ""
    set ratio 0.0
    foreach line [split [read_file $::env(ANTENNA_REPORT)] \n] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} continue
        if {[regexp {^\s*(?:Partial|Cumulative) area ratio:\s+([-0-9.eE+]+)} $line -> ratio]} continue
        if {[regexp {Required ratio:\s+([-0-9.eE+]+)\s+\((\S+) area\)\s+\(VIOLATED\)} $line -> limit kind]} {
            set split [string last / $pin]
            lappend found [list $net [string range $pin 0 [expr {$split - 1}]] [string range $pin [expr {$split + 1}] end] \
                $layer [string tolower $kind] $ratio $limit]
        }
    }
    file delete $::env(ANTENNA_DEF)
    return $found
}

# ----------------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------------

# Each diode adds its diffusion, which raises the limit. The kit's LEF
# also gives the diode a gate area, which would lower the ratio, but the
# platform's LEF that sign-off reads does not, so the count rests on the
# diffusion alone: the least that lifts the limit over the ratio by the
# margin.
proc diodes_needed {violation} {
    lassign $violation net inst pin layer kind ratio limit
    set points    [dict get $::limits $layer $kind]
    set diffusion [area_for $points $limit]
    set target    [expr {$ratio * (1.0 + $::env(ROUTE_ANTENNA_CHECK_MARGIN) / 100.0)}]
    set count [expr {int(ceil(([area_for $points $target] - $diffusion) / $::diode_area))}]
    return [expr {min(max($count, 1), $::env(ROUTE_ANTENNA_MAX_DIODES))}]
}

set lines [list [format "%-6s %10s %8s %8s" round violations diodes buffers]]
set added 0
for {set round 1} {1} {incr round} {
    set violations [check_layout $round]
    set nets [lsort -unique [lmap violation $violations {lindex $violation 0}]]
    puts "antenna round $round: [llength $violations] pins on [llength $nets] nets fail"
    foreach violation $violations {
        lassign $violation net inst pin layer kind ratio limit
        puts [format "  %-20s %-40s %-5s %-4s %9.1f %9.1f" $net $inst/$pin $layer $kind $ratio $limit]
    }
    if {![llength $violations]} {
        lappend lines [format "%-6d %10d %8s %8s" $round 0 - -]
        break
    }
    if {$round > $::env(ROUTE_ANTENNA_ROUNDS)} {
        write_report antenna.txt [join $lines \n]
        error "[llength $nets] nets still break the antenna rules after [incr round -1] rounds"
    }

    # Only the new cells move in legalization; every other cell is held.
    global_route -start_incremental
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }

    # One pin a net, the one furthest over its limit. A pin on a part of
    # the net that the diodes do not reach below its layer shows again in
    # the next round.
    set worst [dict create]
    foreach violation $violations {
        lassign $violation net inst pin layer kind ratio limit
        set excess [expr {$ratio / max(1e-9, $limit)}]
        if {![dict exists $worst $net] || $excess > [lindex [dict get $worst $net] 0]} {
            dict set worst $net [list $excess $violation]
        }
    }

    set diodes 0
    set buffers 0
    foreach {net entry} $worst {
        set violation [lindex $entry 1]
        lassign $violation net_name inst_name pin_name
        set inst  [$block findInst $inst_name]
        set iterm [$inst findITerm $pin_name]
        set box   [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        # At an SRAM pin the check often finds no diffusion behind the pin
        # (a limit of 400), so diodes need not help. A buffer by the pin
        # leaves the pin a short net of its own, and the long net is routed
        # anew to the buffer.
        if {[[$inst getMaster] isBlock]} {
            set macro [$inst getBBox]
            set gap [expr {3 * $dbu}]
            set y [expr {$y - [$macro yMin] < [$macro yMax] - $y ? [$macro yMin] - $gap : [$macro yMax] + $gap}]
            incr added
            set load [lsearch -inline -exact [lmap pin [get_pins -of_objects [get_cells $inst_name]] {get_full_name $pin}] $inst_name/$pin_name]
            insert_buffer -buffer_cell $::env(ROUTE_ANTENNA_BUFFER) -load_pins [list $load] \
                -buffer_name antenna_buffer_$added -net_name antenna_net_$added \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            set wire [[$block findNet $net_name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr buffers
            continue
        }

        for {set count [diodes_needed $violation]} {$count > 0} {incr count -1} {
            incr added
            set diode [odb::dbInst_create $block $diode_master antenna_diode_$added]
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm [$diode_pin getName]] connect [$iterm getNet]
            incr diodes
        }
    }
    puts "antenna round $round: $diodes diodes and $buffers buffers added"
    lappend lines [format "%-6d %10d %8d %8d" $round [llength $violations] $diodes $buffers]

    pad_cells
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    connect_supplies
    global_route -end_incremental
    detailed_route -output_drc [report_path antenna_drc.rpt] -verbose 1
}

# ----------------------------------------------------------------------------
# Record and save
# ----------------------------------------------------------------------------

# A layout that passed the first check is not routed here, and the router
# has no count of its own then.
check_top_layer
if {$round > 1} {
    lappend lines "" [format "%-24s %8d" "router violations" [detailed_route_num_drvs]]
} else {
    lappend lines "" [format "%-24s %8s" "router violations" "not routed"]
}
write_report antenna.txt [join $lines \n]

save_stage
