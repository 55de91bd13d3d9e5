# ============================================================================
# patch_layout.tcl  Functional patch on the released routed database
# ============================================================================

source flow/corners.tcl
load_stage {slow fast}
read_guides $::env(ECO_GUIDES)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The spare path takes spares and pin moves only, and the other path never
# takes spares.
set spare_path [expr {$::env(ECO_SPARES) ne ""}]
if {![info exists patch_spares]} {
    set patch_spares {}
}
if {$spare_path && ($patch_mode ni {spare metal} || [llength $patch_cells] || [llength $patch_removed])} {
    error "the spare path adds and removes no cell, but this is a $patch_mode patch of\
        [llength $patch_cells] new and [llength $patch_removed] removed cells"
}
if {!$spare_path && [llength $patch_spares]} {
    error "the patch uses spare cells, which only the spare path (ECO_SPARES=1) connects"
}

# Every cell's master, place and orientation, fill included, and every
# routed net's wire by its size, length and box, for the spare path's
# checks at the end
proc cell_places {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
proc wire_marks {} {
    set marks [dict create]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        dict set marks [$net getName] [list [$wire length] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $marks
}

if {$spare_path} {
    set base_places [cell_places]
    set base_marks  [wire_marks]
}

# ----------------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------------

# A tie target takes the nearest tie cell's output of that value, and a net
# target an existing net or a new one of the patch.
proc nearest_tie {value x y} {
    set pin [expr {$value ? "HI" : "LO"}]
    set best ""
    set distance 1e12
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
        lassign [$inst getLocation] tie_x tie_y
        set here [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$here < $distance} {
            set distance $here
            set best $inst
        }
    }
    if {$best eq ""} {
        error "no tie cell in the design"
    }
    $best setDoNotTouch 0
    set iterm [$best findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block eco_tie_[$best getName]_$pin]
        $iterm connect $net
    }
    lappend ::touched [$iterm getNet]
    return [$iterm getNet]
}

proc target_net {target x y} {
    lassign $target kind name
    if {$kind eq "tie"} {
        return [nearest_tie $name $x $y]
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_net_* $name]} {
            error "the patch names net $name, which the design lacks"
        }
        set net [odb::dbNet_create $::block $name]
    }
    lappend ::touched $net
    return $net
}

# The middle of the cells on a set of nets, in database units
proc net_centre {names} {
    set xs {}
    set ys {}
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        error "no placed cell on nets $names"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# ----------------------------------------------------------------------------
# Sites of the new cells
# ----------------------------------------------------------------------------

# Each new cell goes to the middle of the cells that it connects to. The
# fill cells of that row near it are taken out, which frees the sites that
# the legalizer may use, and the finish stage fills what is left.
set sites {}
set fill_removed 0
set window [expr {int($::env(ECO_FILL_WINDOW) * $dbu)}]
foreach entry $patch_cells {
    lassign $entry name master_name pins
    set nets {}
    foreach {pin target} $pins {
        if {[lindex $target 0] eq "net"} {
            lappend nets [lindex $target 1]
        }
    }
    lassign [net_centre $nets] x y
    lappend sites [list $x $y]
    foreach fill [$block getInsts] {
        if {[[$fill getMaster] getType] ne "CORE_SPACER"} continue
        set box [$fill getBBox]
        if {abs([$box xMin] - $x) < $window && [$box yMin] <= $y && $y < [$box yMax]} {
            odb::dbInst_destroy $fill
            incr fill_removed
        }
    }
}

# ----------------------------------------------------------------------------
# Held cells
# ----------------------------------------------------------------------------

# Every cell of the release stays where it is, so the legalizer moves only
# the new cells.
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set touched {}
set new_cells {}
foreach entry $patch_cells site $sites {
    lassign $entry name master_name pins
    lassign $site x y
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin target} $pins {
        [$inst findITerm $pin] connect [target_net $target $x $y]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spares are found by name (PREFIX_AREA_NN_KIND_N beside the group's tie
# cell PREFIX_AREA_NN_tie). A spare is free while every input is on its
# group's low net and no output drives anything.
proc spare_free {inst low} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne $low} {
            return 0
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

# A cell's area is the region whose members' names it matches (FP_REGION_*,
# by name, since the routed database keeps no regions), or else the ungated
# logic's.
proc cell_area {inst} {
    foreach area $::env(SPARE_REGIONS) {
        foreach member $::env(FP_REGION_[string toupper $area]) {
            if {[string match [lindex [split $member :] 0] [$inst getName]]} {
                return $area
            }
        }
    }
    return $::env(SPARE_UNGATED)
}

# ----------------------------------------------------------------------------
# Clock and reset of a spare flop
# ----------------------------------------------------------------------------

# Buffers and inverters carry a clock or reset tree, and any other driver
# (a regional gate, a root mux, a synchronizer) is its root.
proc is_repeater {inst} {
    set inputs  0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Every net of the tree that holds a net, from its root down through
# buffers and inverters
proc tree_nets {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
        set above [repeater_input [$driver getInst]]
        if {$above eq "NULL"} break
        set net $above
    }
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm getIoType] ne "INPUT" || ![is_repeater [$iterm getInst]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc distance {inst other} {
    lassign [centre_of $inst] x0 y0
    lassign [centre_of $other] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The leaf nets of a register's clock tree are those on its registers'
# pins of the same name, so every one has the register's polarity. The
# spare takes the leaf whose driver or sinks lie nearest to it.
proc clock_leaf {register pin spare} {
    set reference [$::block findInst $register]
    if {$reference eq "NULL"} {
        error "the patch names register $register, which the design lacks"
    }
    set best ""
    foreach net [tree_nets [[$reference findITerm $pin] getNet]] {
        set sinks 0
        set near 1e12
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $spare} continue
            if {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq $pin} {
                incr sinks
            }
            set near [expr {min($near, [distance [$iterm getInst] $spare])}]
        }
        if {$sinks && ($best eq "" || $near < [lindex $best 1])} {
            set best [list $net $near $sinks]
        }
    }
    if {$best eq ""} {
        error "no leaf of the clock tree of $register drives a $pin pin"
    }
    return $best
}

# The reset pin takes the net of the nearest register on the same reset
# tree as the patch's reference register.
proc reset_net {register pin spare} {
    set reference [$::block findInst $register]
    if {$reference eq "NULL"} {
        error "the patch names register $register, which the design lacks"
    }
    set best ""
    foreach net [tree_nets [[$reference findITerm $pin] getNet]] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $spare || [[$iterm getMTerm] getName] ne $pin || ![is_register $inst]} continue
            set here [distance $inst $spare]
            if {$best eq "" || $here < [lindex $best 1]} {
                set best [list $net $here [$inst getName]]
            }
        }
    }
    if {$best eq ""} {
        error "no register on the reset tree of $register has a $pin pin"
    }
    return $best
}

# Free spares by group and kind, in free(GROUP,KIND), and every spare's
# count by kind
array set free {}
set spare_ties  [dict create]
set spare_area  [dict create]
set spare_total [dict create]
set pattern "^$::env(SPARE_PREFIX)_(\[a-z\]+)_(\[0-9\]+)_(.+)\$"
foreach inst [$block getInsts] {
    if {![llength $patch_spares] || ![regexp $pattern [$inst getName] -> area index part]} continue
    set group $::env(SPARE_PREFIX)_${area}_$index
    if {$part eq "tie"} {
        dict set spare_ties $group $inst
        dict set spare_area $group $area
        continue
    }
    if {![regexp {__([a-z0-9]+)_[0-9]+$} [[$inst getMaster] getName] -> kind]} continue
    dict incr spare_total $kind
    set low [$block findNet ${group}_low]
    if {$low ne "NULL" && [spare_free $inst $low]} {
        lappend free($group,$kind) $inst
    }
}

set needed [dict create]
foreach entry $patch_spares {
    dict incr needed [lindex $entry 1]
}
dict for {kind count} $needed {
    if {![dict exists $spare_total $kind]} {
        error "no spare can serve: the layout has no spare $kind, and the patch needs $count"
    }
}

# Groups of the change's area come first, each area's nearest first. The
# area is that of the first moved pin's cell, and the centre the middle of
# the cells on the patch's existing nets.
set ranked {}
if {[llength $patch_spares]} {
    set first [$block findInst [lindex $patch_moves 0 0]]
    if {$first eq "NULL"} {
        error "the patch names cell [lindex $patch_moves 0 0], which the design lacks"
    }
    set change_area [cell_area $first]
    if {[info exists patch_area] && $patch_area ne ""} {
        set change_area $patch_area
    }
    set names {}
    foreach entry $patch_moves {
        set net [[[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]] getNet]
        if {$net ne "NULL"} {
            lappend names [$net getName]
        }
    }
    foreach entry $patch_spares {
        foreach {pin target} [lindex $entry 2] {
            if {[lindex $target 0] eq "net" && ![string match eco_net_* [lindex $target 1]]} {
                lappend names [lindex $target 1]
            }
        }
    }
    lassign [net_centre $names] centre_x centre_y
    dict for {group tie} $spare_ties {
        lassign [$tie getLocation] x y
        lappend ranked [list [expr {[dict get $spare_area $group] ne $change_area}] [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $group]
    }
    set ranked [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {lindex $item 2}]
}

# The first group that holds every spare needed serves the whole patch, so
# that its nets stay short. Failing that, each spare is the first free one
# of its kind in that order.
set chosen ""
foreach group $ranked {
    set enough 1
    dict for {kind count} $needed {
        if {![info exists free($group,$kind)] || [llength $free($group,$kind)] < $count} {
            set enough 0
        }
    }
    if {$enough} {
        set chosen $group
        break
    }
}
set spare_of [dict create]
set spare_groups {}
foreach entry $patch_spares {
    lassign $entry name kind
    set inst ""
    foreach group [expr {$chosen ne "" ? [list $chosen] : $ranked}] {
        if {[info exists free($group,$kind)] && [llength $free($group,$kind)]} {
            set inst [lindex $free($group,$kind) 0]
            set free($group,$kind) [lrange $free($group,$kind) 1 end]
            lappend spare_groups $group
            break
        }
    }
    if {$inst eq ""} {
        error "no spare can serve: every one of the [dict get $spare_total $kind] spare $kind cells is in use"
    }
    dict set spare_of $name [list $inst $group]
}
set spare_groups [lsort -unique $spare_groups]

# Each input that the patch names leaves its group's low net, and a high
# tie takes the group's own tie cell. Inputs that stay low keep their net.
# A spare flop's clock and reset take the nets found from its reference
# register.
set spares_used  {}
set clock_leaves {}
set reset_nets   {}
foreach entry $patch_spares {
    lassign $entry name kind pins
    lassign [dict get $spare_of $name] inst group
    set low [$block findNet ${group}_low]
    $inst setDoNotTouch 0
    $low setDoNotTouch 0
    lassign [$inst getLocation] x y
    foreach {pin target} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "spare [$inst getName] has no pin $pin"
        }
        lassign $target source value
        if {$source eq "tie" && !$value} continue
        if {$source eq "clock"} {
            lassign [clock_leaf $value $pin $inst] net near sinks
            lappend clock_leaves [list $name [$inst getName] $net $near $sinks]
            lappend touched $net
        } elseif {$source eq "reset"} {
            lassign [reset_net $value $pin $inst] net near register
            lappend reset_nets [list $name [$inst getName] $net $near $register]
            lappend touched $net
        } elseif {$source eq "tie"} {
            [dict get $spare_ties $group] setDoNotTouch 0
            set high [[dict get $spare_ties $group] findITerm HI]
            if {[$high getNet] eq "NULL"} {
                $high connect [odb::dbNet_create $block eco_tie_${group}_high]
            }
            set net [$high getNet]
            lappend touched $net
        } else {
            set net [target_net $target $x $y]
        }
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
            $iterm disconnect
        }
        $iterm connect $net
    }
    lappend spares_used [list $name $inst]
}

# ----------------------------------------------------------------------------
# Moved pins and removed cells
# ----------------------------------------------------------------------------

foreach entry $patch_moves {
    lassign $entry name pin target
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "the patch names cell $name, which the design lacks"
    }
    set iterm [$inst findITerm $pin]
    lappend touched [$iterm getNet]
    set box [$inst getBBox]
    $iterm disconnect
    $iterm connect [target_net $target [$box xMin] [$box yMin]]
}

foreach name $patch_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "the patch names cell $name, which the design lacks"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend touched [$iterm getNet]
        }
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

# The spare path places nothing, so the legalizer does not run.
if {!$spare_path} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
    $inst setPlacementStatus FIRM
}
check_placement -verbose
connect_supplies

# Nets whose pins changed are routed again on the release's guides, and
# no other net loses its wires here. A clock leaf that takes a spare flop
# keeps its wire, so that the router can leave the rest of it in place,
# and the report counts the base shapes that survive, because an
# incremental session may still route the whole leaf again.
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set shape [odb::dbShape]
    set walk [odb::dbWireShapeItr]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            lappend shapes [list via {*}[$shape getViaXY]]
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

set leaf_names [lmap entry $clock_leaves {[lindex $entry 2] getName}]
set leaf_shapes [dict create]
set leaf_layers [dict create]
set rerouted {}
foreach net [lsort -unique $touched] {
    if {[$net isSpecial]} {
        error "the patch touches supply net [$net getName]"
    }
    if {[$net getName] in $leaf_names} {
        dict set leaf_shapes [$net getName] [wire_shapes $net]
        dict set leaf_layers [$net getName] [wire_layers $net]
        lappend rerouted [$net getName]
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        error "the patch touches clock net [$net getName]"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
}

# The router moves other nets' wires to make way, which the spare path may
# not do. Every other routed net therefore stands in for the route as a
# special net, its wire detached and copied into special wires, and gets
# its own wire back afterwards.
set held_wires {}
if {$spare_path} {
    hold_net_layers $rerouted $::env(ECO_SPARE_LAYERS)
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [$net getName] in $rerouted} continue
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
        }
        $net setSpecial
        $wire detach
        lappend held_wires [list $net $wire $special]
    }
}
global_route -end_incremental

# The router's own antenna cure may add diodes or buffers, so on the spare
# path it may bridge with metal only.
if {$spare_path} {
    detailed_route -output_drc [report_path patch_drc.rpt] -verbose 1 -bridge_antennas
} else {
    detailed_route -output_drc [report_path patch_drc.rpt] -verbose 1
}
foreach item $held_wires {
    lassign $item net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# OpenROAD checks the patched layout with the LEFs that sign-off reads, as
# the release's antenna stage does. The patch routes a few short nets, so
# a violation stops the run here rather than being mended.
set ::env(ANTENNA_DEF)    [file join $::env(FLOW_DIR) patch_antenna.def]
set ::env(ANTENNA_REPORT) [report_path patch_antenna.rpt]
write_def $::env(ANTENNA_DEF)
exec {*}$::env(LAYOUT_CHECK_RUN) flow/antenna_check.tcl > [file join $::env(FLOW_DIR) logs patch_antenna.log] 2>@1
file delete $::env(ANTENNA_DEF)
set antenna [regexp -all -line {\(VIOLATED\)} [read_file $::env(ANTENNA_REPORT)]]

# ----------------------------------------------------------------------------
# Record and save
# ----------------------------------------------------------------------------

check_top_layer
set violations [detailed_route_num_drvs]

# The spare path leaves every cell, fill included, as the base has it, and
# keeps the nets it routes within ECO_SPARE_LAYERS.
set moved {}
set above {}
set layers {}
set others {}
if {$spare_path} {
    set places [cell_places]
    dict for {name place} $base_places {
        if {![dict exists $places $name] || [dict get $places $name] ne $place} {
            lappend moved $name
        }
    }
    dict for {name place} $places {
        if {![dict exists $base_places $name]} {
            lappend moved $name
        }
    }
    set top [[[ord::get_db] getTech] findLayer [lindex [split $::env(ECO_SPARE_LAYERS) -] end]]
    if {$top eq "NULL"} {
        error "ECO_SPARE_LAYERS names no layer of the technology as its top"
    }
    foreach name $rerouted {
        foreach layer [wire_layers [$block findNet $name]] {
            dict set layers $layer 1
            set level [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel]
            set kept [expr {[dict exists $leaf_layers $name] && $layer in [dict get $leaf_layers $name]}]
            if {$level > [$top getRoutingLevel] && !$kept} {
                lappend above $name
            }
        }
    }
    set layers [lsort [dict keys $layers]]
    set above [lsort -unique $above]
    set marks [wire_marks]
    dict for {name mark} $base_marks {
        if {$name ni $rerouted && (![dict exists $marks $name] || [dict get $marks $name] ne $mark)} {
            lappend others $name
        }
    }
}
set lines {}
lappend lines [format "%-24s %8d" "cells added" [llength $new_cells]]
lappend lines [format "%-24s %8d" "cells removed" [llength $patch_removed]]
lappend lines [format "%-24s %8d" "pins moved" [llength $patch_moves]]
lappend lines [format "%-24s %8d" "fill cells taken out" $fill_removed]
lappend lines [format "%-24s %8d" "nets routed again" [llength $rerouted]]
lappend lines [format "%-24s %8d" "router violations" $violations]
lappend lines [format "%-24s %8d" "antenna violations" $antenna]
if {$spare_path} {
    lappend lines [format "%-24s %8d" "spare cells used" [llength $spares_used]]
    lappend lines [format "%-24s %8d" "spare groups used" [llength $spare_groups]]
    lappend lines [format "%-24s %8d" "cells moved or changed" [llength $moved]]
    lappend lines [format "%-24s %8d" "other nets routed again" [llength $others]]
    lappend lines [format "%-24s %8d" "nets above $::env(ECO_SPARE_LAYERS)" [llength $above]]
    lappend lines [format "%-24s %s" "layers of routed nets" $layers]
}
lappend lines ""
foreach entry $spares_used {
    lassign $entry name inst
    lassign [$inst getLocation] x y
    lappend lines [format "spare %-14s %-22s %-28s at %9.2f %9.2f um" $name [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    lappend lines [format "new cell %-14s %-28s at %9.2f %9.2f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $rerouted {
    lappend lines "routed again $name"
}
foreach entry $clock_leaves {
    lassign $entry name spare net near sinks
    set driver [$net getFirstOutput]
    lappend lines [format "clock of %-10s %-22s leaf %s of %s (%s), %d sinks, %.1f um away" $name $spare [$net getName] \
        [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] $sinks [expr {double($near) / $dbu}]]
}
foreach entry $reset_nets {
    lassign $entry name spare net near register
    lappend lines [format "reset of %-10s %-22s net %s of %s, %.1f um away" $name $spare [$net getName] $register \
        [expr {double($near) / $dbu}]]
}
dict for {name before} $leaf_shapes {
    set after [wire_shapes [$block findNet $name]]
    set kept [llength [lmap shape $before {expr {$shape in $after ? $shape : [continue]}}]]
    lappend lines [format "clock net routed again %s: %d of %d base shapes kept, %d shapes after" $name $kept \
        [llength $before] [llength $after]]
}
write_report patch.txt [join $lines \n]
if {[llength $moved]} {
    error "the spare path changed [llength $moved] cells of the base, first [lrange $moved 0 9]"
}
if {[llength $others]} {
    error "the router moved the wires of [llength $others] nets that the patch leaves, first [lrange $others 0 9]"
}
if {[llength $above]} {
    error "[llength $above] rerouted nets leave $::env(ECO_SPARE_LAYERS), first [lrange $above 0 9]"
}
if {$violations} {
    error "the router left $violations violations"
}
if {$antenna} {
    error "$antenna pins break the antenna rules, see [report_path patch_antenna.rpt]"
}

save_stage
