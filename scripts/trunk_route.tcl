# ============================================================================
# trunk_route.tcl  Core clock route from its port to the taps
# ============================================================================

# Needs ::dbu of the loaded block.
proc um {value} { return [expr {double($value) / $::dbu}] }

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Wire length by layer in um, and the x span of the met5 wire.
proc wire_lengths {net} {
    set lengths [dict create]
    set span {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list $lengths $span]
    }
    set paths [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
    set points [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
    set vias [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op in $paths} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op in $vias} {
            set layer [[$decoder getLayer] getName]
        } elseif {$op in $points} {
            lassign [$decoder getPoint] x y
            if {$last ne ""} {
                lassign $last x0 y0
                dict incr lengths $layer [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$layer eq "met5"} {
                    lappend span $x $x0
                }
            }
            set last [list $x $y]
        }
    }
    if {[llength $span]} {
        set span [list [um [tcl::mathfunc::min {*}$span]] [um [tcl::mathfunc::max {*}$span]]]
    }
    return [list [dict map {layer length} $lengths {um $length}] $span]
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Forward from the port: buffers and the root mux's functional input are
# followed, the taps end the walk, and anything else on a route net is
# listed as another load. The taps are the regional gates and the ungated
# tap buffers that the trunk settings name. The stem is the single chain
# of cells from the port down to the first net that fans out to more than
# one cell or to a tap. An arm takes its name from its driver or predriver
# (u_mux_core.trunk_NAME, u_mux_core.pre_NAME).
proc trunk_route {block clock} {
    set gate_cells [dict create]
    foreach wrapper $::env(TRUNK_GATES) {
        dict set gate_cells $wrapper.u_cell [string map {u_gate_ ""} $wrapper]
    }
    set tap_cells [dict create]
    foreach entry $::env(TRUNK_UNGATED) {
        set name [lindex [split $entry :] 0]
        dict set tap_cells u_mux_core.tap_$name $name
    }

    set route  {}
    set cells  {}
    set others {}
    set taps   [dict create]
    set seen   [dict create]
    set queue  [list [list [[$block findBTerm $clock] getNet] "port $clock" root]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net driver arm
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lassign [wire_lengths $net] lengths span
        lappend route [dict create name [$net getName] driver $driver arm $arm lengths $lengths met5_span $span]

        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set name   [$inst getName]
            set pin    [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[dict exists $gate_cells $name] && $pin eq "CLK"} {
                dict set taps [dict get $gate_cells $name] [dict create kind gated cell $name master $master \
                    pin CLK output GCLK location [centre $inst] net [$net getName] arm $arm]
                continue
            }
            if {[dict exists $tap_cells $name] && $pin eq "A"} {
                dict set taps [dict get $tap_cells $name] [dict create kind ungated cell $name master $master \
                    pin A output X location [centre $inst] net [$net getName] arm $arm]
                continue
            }
            set output ""
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                    set output $candidate
                }
            }
            set loaded 0
            if {$output ne ""} {
                foreach load [[$output getNet] getITerms] {
                    incr loaded [$load isInputSignal]
                }
            }
            if {$pin in {A A0} && $loaded} {
                if {![regexp {^u_mux_core\.(?:trunk|pre)_(.+)$} $name -> next_arm]} {
                    set next_arm $arm
                }
                lappend cells [dict create cell $name master $master location [centre $inst] pin $pin \
                    output [[$output getMTerm] getName] fed [$net getName] drives [[$output getNet] getName]]
                lappend queue [list [$output getNet] $name $next_arm]
            } else {
                lappend others [list $name $master $pin [$net getName]]
            }
        }
    }

    # Stem
    set stem {}
    set net [[[$block findBTerm $clock] getNet] getName]
    for {set step 0} {$step < [llength $cells]} {incr step} {
        set fed [lmap cell $cells {expr {[dict get $cell fed] eq $net ? $cell : [continue]}}]
        set tapped [lmap {name tap} $taps {expr {[dict get $tap net] eq $net ? $name : [continue]}}]
        if {[llength $fed] != 1 || [llength $tapped]} break
        set cell [lindex $fed 0]
        lappend stem [dict get $cell cell]
        set net [dict get $cell drives]
    }

    return [dict create route $route cells $cells others $others taps $taps seen $seen \
        stem $stem stem_net $net]
}
