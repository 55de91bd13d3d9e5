# ============================================================================
# spares.tcl  Spare cell groups among each region's placed cells
# ============================================================================

source flow/common.tcl
load_design

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# ----------------------------------------------------------------------------
# Mix
# ----------------------------------------------------------------------------

# A kind is the cell's name without library and drive (nand2 of
# sky130_fd_sc_hd__nand2_2), and names the spares of that cell.
proc spare_master {name} {
    foreach pattern $::env(KIT_DONT_USE) {
        if {[string match $pattern $name]} {
            error "spare cell $name is barred by KIT_DONT_USE"
        }
    }
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "spare cell $name is not in the library"
    }
    return $master
}

set mix {}
foreach entry $::env(SPARE_MIX) {
    lassign [split $entry :] name count
    if {![regexp {__([a-z0-9]+)_[0-9]+$} $name -> kind]} {
        error "spare cell $name has no kind and drive in its name"
    }
    lappend mix $kind [spare_master $name] $count
}
set tie_master [spare_master $::env(SPARE_TIE)]
if {[$tie_master findMTerm LO] eq "NULL"} {
    error "tie cell $::env(SPARE_TIE) has no LO output"
}

# ----------------------------------------------------------------------------
# Cells of each area
# ----------------------------------------------------------------------------

# Placed cells with a signal pin: a region's are its group's members, and
# the ungated logic's are those of no group that stand outside every
# region. Repair leaves some of its buffers in a region, until detailed
# placement moves them out.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        return 0
    }
    set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
    return [expr {"SIGNAL" in $types || "CLOCK" in $types}]
}

set areas [dict create]
foreach name $::env(SPARE_REGIONS) {
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
        error "the floorplan made no region $name"
    }
    dict set areas $name [lmap inst [$group getInsts] {expr {[is_logic $inst] ? $inst : [continue]}}]
}

set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc in_fence {inst} {
    lassign [centre $inst] x y
    foreach fence $::fences {
        lassign $fence x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

dict set areas $::env(SPARE_UNGATED) [lmap inst [$block getInsts] {
    expr {[$inst getGroup] eq "NULL" && [is_logic $inst] && ![in_fence $inst] ? $inst : [continue]}
}]

# ----------------------------------------------------------------------------
# Group points
# ----------------------------------------------------------------------------

# An area's cells are sorted west to east and cut into slices of equal
# count, one for each group. A group stands at the median point of its
# slice, moved onto the slice's cell nearest to it, so that it never falls
# into a hole between a region's boxes.
proc median {values} {
    set values [lsort -integer $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc group_points {cells count} {
    set by_x [lsort -integer -index 0 [lmap inst $cells {centre $inst}]]
    set size [expr {double([llength $by_x]) / $count}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        set slice [lrange $by_x [expr {round($index * $size)}] [expr {round(($index + 1) * $size) - 1}]]
        set x [median [lmap point $slice {lindex $point 0}]]
        set y [median [lmap point $slice {lindex $point 1}]]
        set best ""
        foreach point $slice {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance {*}$point]
            }
        }
        lappend points [lrange $best 1 2]
    }
    return $points
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The cells of a group stand in two rows around its point, the tie cell in
# the middle, and detailed placement legalizes them. Every input is on the
# tie cell's low output; outputs and the tie's high output stay open.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc add_group {area index x y} {
    set prefix [format "%s_%s_%02d" $::env(SPARE_PREFIX) $area $index]
    set cells {}
    foreach {kind master count} $::mix {
        for {set number 0} {$number < $count} {incr number} {
            lappend cells [odb::dbInst_create $::block $master ${prefix}_${kind}_$number]
        }
    }
    set tie [odb::dbInst_create $::block $::tie_master ${prefix}_tie]
    set half [expr {[llength $cells] / 2}]
    set cells [linsert $cells $half $tie]

    set low [odb::dbNet_create $::block ${prefix}_low]
    [$tie findITerm LO] connect $low
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
    }

    set group [$::block findGroup $area]
    foreach row [list [lrange $cells 0 $half] [lrange $cells [expr {$half + 1}] end]] offset {0 1} {
        set width [tcl::mathop::+ {*}[lmap inst $row {[$inst getMaster] getWidth}]]
        set left [expr {$x - $width / 2}]
        foreach inst $row {
            $inst setLocation $left [expr {round($y + ($offset - 0.5) * $::row_height)}]
            $inst setPlacementStatus PLACED
            if {$group ne "NULL"} {
                $group addInst $inst
            }
            set left [expr {$left + [[$inst getMaster] getWidth]}]
        }
    }
    return [llength $cells]
}

set lines [list [format "%-10s %8s %8s %8s" area cells groups spares]]
set total_cells  0
# Groups fixed by area (NAME:GROUPS) keep a released layout's spares.
set fixed_groups [dict create]
if {[info exists ::env(SPARE_GROUPS)]} {
    foreach entry $::env(SPARE_GROUPS) {
        dict set fixed_groups {*}[split $entry :]
    }
}

set total_groups 0
set total_spares 0
foreach area [concat $::env(SPARE_REGIONS) $::env(SPARE_UNGATED)] {
    set members [dict get $areas $area]
    if {![llength $members]} {
        error "area $area holds no placed cell"
    }
    set groups [expr {max(1, round([llength $members] / double($::env(SPARE_GROUP_CELLS))))}]
    if {[dict exists $fixed_groups $area]} {
        set groups [dict get $fixed_groups $area]
    }
    set spares 0
    set index 0
    foreach point [group_points $members $groups] {
        incr spares [add_group $area $index {*}$point]
        incr index
    }
    lappend lines [format "%-10s %8d %8d %8d" $area [llength $members] $groups $spares]
    incr total_cells  [llength $members]
    incr total_groups $groups
    incr total_spares $spares
}

connect_supplies
hold_spares
check_constraints

# ----------------------------------------------------------------------------
# Record and save
# ----------------------------------------------------------------------------

lassign [cell_counts] logic spares
lappend lines [format "%-10s %8d %8d %8d" total $total_cells $total_groups $total_spares]
lappend lines "" {*}[cell_lines] [format "%-24s %8.2f %%" "spare share" [expr {100.0 * $spares / ($logic + $spares)}]]
write_report spares.txt [join $lines \n]

save_design
