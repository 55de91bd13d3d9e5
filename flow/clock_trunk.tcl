# ============================================================================
# clock_trunk.tcl  Core clock trunk, its taps and the domain roots
# ============================================================================

source flow/corners.tcl
load_stage slow
read_constraints $::env(PLACE_SDC)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# The clock plan's cells are rewired here, and kept untouched again after.
set plan_cells [lmap cell [get_cells {u_mux_*.* u_gate_*.u_cell}] {$block findInst [get_full_name $cell]}]
foreach inst $plan_cells {
    $inst setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Trunk track
# ----------------------------------------------------------------------------

# The same met5 track that the power grid left free between two straps.
set macro_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_top [expr {max($macro_top, [um [[$inst getBBox] yMax]])}]
    }
}
set met5       [[ord::get_db_tech] findLayer met5]
set track_step [um [$met5 getPitch]]
set track_base [um [$met5 getOffset]]
set trunk_y    [expr {$track_base + round(($macro_top + $::env(PDN_TRUNK_HEIGHT) - $track_base) / $track_step) * $track_step}]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# A region keeps every cell that is not its member out, so the trunk's and
# the trees' cells would have to stand outside and reach in from afar. The
# regions have done their work at placement, and are dropped once the
# domain roots have found their place in them.
set region_boxes [dict create]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        dict lappend region_boxes [$region getName] \
            [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu [expr {$y - [um [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    set count [expr {max(1, [llength $iterms])}]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A tap whose place TRUNK_TAP_X gives (NAME:X) keeps it. Elsewhere a tap
# stands over the middle of its registers.
proc tap_x {name iterms} {
    foreach entry $::env(TRUNK_TAP_X) {
        lassign [split $entry :] tap x
        if {$tap eq $name} {
            return $x
        }
    }
    return [lindex [centroid $iterms] 0]
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "[$inst getName] has no output pin"
}

proc new_cell {master name} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "cannot create $name of $master"
    }
    return $cell
}

# ----------------------------------------------------------------------------
# Domain roots
# ----------------------------------------------------------------------------

# Each functional root mux stands in its domain's region at the point next
# to its clock pin, and scan_clk reaches it through a buffer by the pin.
set scan_net  [[$block findBTerm scan_clk] getNet]
set scan_box  [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_x    [um [expr {([$scan_box xMin] + [$scan_box xMax]) / 2}]]
set scan_y    [um [expr {([$scan_box yMin] + [$scan_box yMax]) / 2}]]
foreach entry $::env(TRUNK_DOMAIN_MUXES) {
    lassign [split $entry :] wrapper region
    set mux  [$block findInst $wrapper.u_cell]
    set port [[[$mux findITerm A0] getNet] getBTerms]
    set box  [[lindex [[lindex $port 0] getBPins] 0] getBBox]
    set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best ""
    foreach area [dict get $region_boxes $region] {
        lassign $area x0 y0 x1 y1
        set x [expr {min(max($pin_x, $x0 + 10), $x1 - 10)}]
        set y [expr {min(max($pin_y, $y0 + 5), $y1 - 5)}]
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    place_at $mux [lindex $best 1] [lindex $best 2]

    # A clock pin far from its root gets a buffer of its own, so that the
    # long wire is driven by a cell, whose diffusion the antenna rules count,
    # and not by the pin alone.
    if {[lindex $best 0] > $::env(TRUNK_PORT_REACH)} {
        set port_buffer [new_cell $::env(TRUNK_SCAN_BUFFER) $wrapper.port_buffer]
        place_at $port_buffer $pin_x [expr {$pin_y < [lindex $best 2] ? $pin_y + 15 : $pin_y - 15}]
        set port_net [[$mux findITerm A0] getNet]
        set net [odb::dbNet_create $block ${wrapper}_port_clk]
        $net setSigType CLOCK
        [$mux findITerm A0] disconnect
        [$mux findITerm A0] connect $net
        [$port_buffer findITerm X] connect $net
        [$port_buffer findITerm A] connect $port_net
    }

    set buffer [new_cell $::env(TRUNK_SCAN_BUFFER) $wrapper.scan_buffer]
    place_at $buffer $scan_x [expr {$scan_y - 15}]
    set net [odb::dbNet_create $block ${wrapper}_scan_clk]
    $net setSigType CLOCK
    [$mux findITerm A1] disconnect
    [$mux findITerm A1] connect $net
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $scan_net

    # A far root gets a repeater half way. The output root's 1.8 mm of
    # wire with its antenna diodes took 0.90 ns to switch at ss, over the
    # 0.75 ns limit.
    lassign $best - mux_x mux_y
    set reach [expr {abs($mux_x - $scan_x) + abs($mux_y - $scan_y)}]
    if {$reach > $::env(TRUNK_SCAN_REACH)} {
        set repeater [new_cell $::env(TRUNK_SCAN_BUFFER) $wrapper.scan_repeater]
        place_at $repeater [expr {($scan_x + $mux_x) / 2}] [expr {($scan_y + $mux_y) / 2}]
        set far_net [odb::dbNet_create $block ${wrapper}_scan_far]
        $far_net setSigType CLOCK
        [$mux findITerm A1] disconnect
        [$mux findITerm A1] connect $far_net
        [$repeater findITerm X] connect $far_net
        [$repeater findITerm A] connect $net
    }
}

foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Core root
# ----------------------------------------------------------------------------

# The test mux stands under the clk_core pin and is sized up, because it
# drives the drop to the trunk row and the arm drivers there.
set root_mux  [$block findInst u_mux_core.u_cell]
set root_net  [[$root_mux findITerm X] getNet]
set core_pin  [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x    [um [expr {([$core_pin xMin] + [$core_pin xMax]) / 2}]]
set root_y    [um [expr {([$core_pin yMin] + [$core_pin yMax]) / 2}]]
$root_mux swapMaster [$db findMaster $::env(TRUNK_ROOT_MUX)]
place_at $root_mux $root_x [expr {$root_y - 15}]
set sinks [loads $root_net]
$root_net setSigType CLOCK

# ----------------------------------------------------------------------------
# Regional gates
# ----------------------------------------------------------------------------

# Each gate stands on the track at its tap's place (tap_x), and
# drives one large buffer beside it, on which the region's tree is built.
set taps [dict create]
set gate_cells [lmap wrapper $::env(TRUNK_GATES) {string cat $wrapper .u_cell}]
foreach wrapper $::env(TRUNK_GATES) {
    set gate  [$block findInst $wrapper.u_cell]
    set gated [loads [[$gate findITerm GCLK] getNet]]
    set x     [tap_x [string map {u_gate_ ""} $wrapper] $gated]
    place_at $gate $x $trunk_y
    [$gate findITerm CLK] disconnect

    if {$::env(TRUNK_REGION_DRIVER) ne ""} {
        set drive [new_cell $::env(TRUNK_REGION_DRIVER) $wrapper.drive]
        place_at $drive $x [expr {$trunk_y - 5.44}]
        set net [odb::dbNet_create $block ${wrapper}_drive]
        $net setSigType CLOCK
        foreach iterm $gated {
            $iterm disconnect
            $iterm connect $net
        }
        [output_of $drive] connect $net
        [$drive findITerm A] connect [[$gate findITerm GCLK] getNet]
    }
    dict set taps [string map {u_gate_ ""} $wrapper] [list [$gate findITerm CLK] $x [llength $gated]]

    # Each SRAM's write clock pin lies at the foot of its macro, 400 um
    # under the logic strip. It gets a chain of its own from the gate, down
    # the channel beside the macro, about as deep as the region's tree: the
    # first stages beside the gate, the next above the macro row, the last
    # by the pin. The tree builder would count a chain hung on the driver's
    # net as one more sink and start it at the tree's leaves.
    set index 0
    foreach iterm $gated {
        set macro [$iterm getInst]
        if {![[$macro getMaster] isBlock] || [[$iterm getMTerm] getName] ne $::env(TRUNK_FEED_PIN)} continue
        set pin_box [$iterm getBBox]
        set pin_x   [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        set pin_y   [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        set channel_x [expr {[um [[$macro getBBox] xMin]] - $::env(FP_MACRO_GAP) / 2.0}]
        set channel_x [expr {max($channel_x, [um [[$block getCoreArea] xMin]] + 5)}]
        set feed [[$gate findITerm GCLK] getNet]
        for {set stage 1} {$stage <= $::env(TRUNK_FEED_STAGES)} {incr stage} {
            set master [expr {$stage == 1 ? $::env(TRUNK_FEED_FIRST) : $::env(TRUNK_FEED_BUFFER)}]
            set cell [new_cell $master $wrapper.feed_${index}_$stage]
            if {$stage < $::env(TRUNK_FEED_STAGES) - 1} {
                place_at $cell $x [expr {$trunk_y - 3 * ($index + $stage)}]
            } elseif {$stage < $::env(TRUNK_FEED_STAGES)} {
                place_at $cell $channel_x [expr {$macro_top + 8}]
            } elseif {$pin_y < [um [[$macro getBBox] yMin]] + 2} {
                place_at $cell $pin_x [expr {$pin_y - 8}]
            } else {
                place_at $cell [expr {$pin_x - 8}] $pin_y
            }
            [$cell findITerm A] connect $feed
            set feed [odb::dbNet_create $block ${wrapper}_feed_${index}_$stage]
            $feed setSigType CLOCK
            [$cell findITerm X] connect $feed
        }
        $iterm disconnect
        $iterm connect $feed
        incr index
    }
}

# ----------------------------------------------------------------------------
# Ungated taps
# ----------------------------------------------------------------------------

# Each tap buffer stands on the track at its tap's place (tap_x).
set remaining {}
foreach iterm $sinks {
    if {[[$iterm getInst] getName] ni $gate_cells} {
        lappend remaining $iterm
    }
}
foreach entry $::env(TRUNK_UNGATED) {
    lassign [split $entry :] name pattern
    set own {}
    set rest {}
    foreach iterm $remaining {
        if {[string match $pattern [[$iterm getInst] getName]]} {
            lappend own $iterm
        } else {
            lappend rest $iterm
        }
    }
    set remaining $rest
    if {![llength $own]} {
        error "the ungated tap $name takes no register of the core root"
    }

    set x   [tap_x $name $own]
    set tap [new_cell $::env(TRUNK_TAP) u_mux_core.tap_$name]
    place_at $tap $x $trunk_y
    set net [odb::dbNet_create $block clk_core_$name]
    $net setSigType CLOCK
    [$tap findITerm X] connect $net
    foreach iterm $own {
        $iterm disconnect
        $iterm connect $net
    }
    dict set taps $name [list [$tap findITerm A] $x [llength $own]]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The root mux drives the drop and one inverter at its foot, the stem,
# which feeds the arms, so that the mux sees a light load. An arm written
# NAME:TAPS:STAGES:mux is fed by the mux itself, to spare its taps the
# stem's delay. Each arm is a chain of inverters along the track, the first
# at the foot and the others spaced evenly towards its farthest tap, so
# that no gate's clock pin sees a long met5 wire from one inverter, and the
# count with the stem is even, so that every tap sees the clock's sense.
set lines [list [format "%-10s %-10s %9s %8s" tap arm "x um" sinks]]
set stem [new_cell $::env(TRUNK_STEM) u_mux_core.stem]
place_at $stem $root_x $trunk_y
[$stem findITerm A] connect $root_net
set stem_net [odb::dbNet_create $block clk_core_stem]
$stem_net setSigType CLOCK
[output_of $stem] connect $stem_net

foreach entry $::env(TRUNK_ARMS) {
    lassign [split $entry :] arm members stages source
    set feed [expr {$source eq "mux" ? $root_net : $stem_net}]
    if {($stages + ($source ne "mux")) % 2} {
        error "arm $arm has $stages inverters after the [expr {$source eq "mux" ? "mux" : "stem"}], which would invert its taps' clock"
    }

    set far_x $root_x
    foreach member [split $members ,] {
        set tap_x [lindex [dict get $taps $member] 1]
        if {abs($tap_x - $root_x) > abs($far_x - $root_x)} {
            set far_x $tap_x
        }
    }
    set length [expr {abs($far_x - $root_x)}]
    set side   [expr {$far_x < $root_x ? -1 : 1}]
    set last   [expr {$length * ($stages - 1) / $stages}]

    for {set stage 1} {$stage <= $stages} {incr stage} {
        if {$stage == 1} {
            set name u_mux_core.trunk_$arm
            set x $root_x
            set net_name clk_core_trunk_$arm
        } else {
            set name u_mux_core.repeat_${arm}_$stage
            set x [expr {$root_x + $side * $last * ($stage - 1) / ($stages - 1)}]
            set net_name clk_core_trunk_${arm}_$stage
        }
        set driver [new_cell $::env(TRUNK_DRIVER) $name]
        place_at $driver $x $trunk_y
        set net [odb::dbNet_create $block $net_name]
        $net setSigType CLOCK
        [$driver findITerm A] connect $feed
        [output_of $driver] connect $net
        set feed $net
    }

    foreach member [split $members ,] {
        lassign [dict get $taps $member] pin tap_x count
        if {$stages > 1 && abs($tap_x - $root_x) < $last} {
            error "tap $member stands between the foot and the last repeater of arm $arm"
        }
        $pin connect $feed
        lappend lines [format "%-10s %-10s %9.1f %8d" $member $arm $tap_x $count]
    }
}
foreach {name tap} $taps {
    if {[[lindex $tap 0] getNet] eq "NULL"} {
        error "tap $name is on no arm of the trunk"
    }
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

connect_supplies
pad_cells
detailed_placement
check_placement -verbose

# The trunk's cells stay where they are through every later step.
foreach inst [$block getInsts] {
    if {[string match u_mux_*.* [$inst getName]] || [string match u_gate_*.* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
set_dont_touch [get_cells {u_mux_*.* u_gate_*.*}]

# ----------------------------------------------------------------------------
# Record and save
# ----------------------------------------------------------------------------

lappend lines "" [format "%-10s %-10s %9.2f um" track met5 $trunk_y]
write_report clock_trunk.txt [join $lines \n]

check_constraints
save_stage
