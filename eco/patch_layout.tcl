# ============================================================================
# patch_layout.tcl  Functional patch on the released routed database
# ============================================================================

source flow/corners.tcl
load_stage {slow fast}
read_guides $::env(ECO_GUIDES)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
    $inst setPlacementStatus FIRM
}
check_placement -verbose
connect_supplies

# Nets whose pins changed are routed again on the release's guides, and
# no other net loses its wires here.
set rerouted {}
foreach net [lsort -unique $touched] {
    if {[$net isSpecial]} {
        error "the patch touches supply net [$net getName]"
    }
    if {[$net getSigType] eq "CLOCK"} {
        error "the patch touches clock net [$net getName]"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
}
global_route -end_incremental
detailed_route -output_drc [report_path patch_drc.rpt] -verbose 1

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
set lines {}
lappend lines [format "%-24s %8d" "cells added" [llength $new_cells]]
lappend lines [format "%-24s %8d" "cells removed" [llength $patch_removed]]
lappend lines [format "%-24s %8d" "pins moved" [llength $patch_moves]]
lappend lines [format "%-24s %8d" "fill cells taken out" $fill_removed]
lappend lines [format "%-24s %8d" "nets routed again" [llength $rerouted]]
lappend lines [format "%-24s %8d" "router violations" $violations]
lappend lines [format "%-24s %8d" "antenna violations" $antenna]
lappend lines ""
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    lappend lines [format "new cell %-14s %-28s at %9.2f %9.2f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $rerouted {
    lappend lines "routed again $name"
}
write_report patch.txt [join $lines \n]
if {$violations} {
    error "the router left $violations violations"
}
if {$antenna} {
    error "$antenna pins break the antenna rules, see [report_path patch_antenna.rpt]"
}

save_stage
