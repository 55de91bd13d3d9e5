# ============================================================================
# global_place.tcl  Port buffers, global placement and electrical repair
# ============================================================================

source flow/common.tcl
load_design
check_constraints

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The scan ports drive nothing or carry a constant until the stitch, so they
# get no buffer here; the stitch gives them their own.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
connect_supplies

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Routability-driven as well, because the read multiplexer's column under
# pi's tap is at the router's limit: the placer swells the cells of its
# congested bins, on top of the low target density.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Output FIFO word array
# ----------------------------------------------------------------------------

# The placer spreads each word of the output FIFO along the data bits, over
# about 400 x 180 um, where the word's clock would need a tree of its own.
# The words are therefore placed as blocks round their local gates, in an
# array above the out pocket, each word in the slot nearest the place that
# the placer gave it, and the rest of the design is placed again around them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set words {}
foreach inst [$block getInsts] {
    if {[string match $::env(PLACE_WORD_GATES) [$inst getName]]} {
        set flops {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                regexp {(\d+)\\?\][^\]]*$} [[$iterm getInst] getName] -> bit
                lappend flops [list $bit [$iterm getInst]]
            }
        }
        set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $flops {
            set box [$flop getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        lappend words [list $inst $flops [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
    }
}

# Block: flop rows in bit order below and above a middle row that holds the
# gate, and room beside it for the word's clock driver.
set flop_width  [[[lindex [lindex $words 0 1] 0] getMaster] getWidth]
set per_row     $::env(PLACE_WORD_FLOPS_PER_ROW)
set flop_rows   [expr {int(ceil(double([llength [lindex $words 0 1]]) / $per_row))}]
set block_rows  [expr {$flop_rows + 1}]
set block_width [expr {$per_row * $flop_width + 4 * $site_width}]
set pitch_x     [expr {$block_width + round($::env(PLACE_WORD_GAP_X) * $dbu / $site_width) * $site_width}]
set pitch_y     [expr {($block_rows + $::env(PLACE_WORD_GAP_ROWS)) * $row_height}]
set columns     $::env(PLACE_WORD_COLUMNS)
set lines       [expr {int(ceil(double([llength $words]) / $columns))}]

# The array stands on the first row above the out pocket, centred on the
# x of pi's trunk tap, so that the local gates' branch starts at its middle.
set out_box   [lindex [[$block findRegion out] getBoundaries] 0]
set core      [$block getCoreArea]
set tap_x     [dict get [dict create {*}[string map {: " "} $::env(TRUNK_TAP_X)]] pi]
set array_x0  [expr {round($tap_x * $dbu) - $columns * $pitch_x / 2}]
set array_x0  [expr {[$core xMin] + (($array_x0 - [$core xMin]) / $site_width) * $site_width}]
set array_y0  [expr {[$core yMin] + int(ceil(double([$out_box yMax] - [$core yMin]) / $row_height)) * $row_height \
                     + $::env(PLACE_WORD_GAP_ROWS) * $row_height}]

# Fixed cells (taps) by row, as site ranges the flops must keep clear of
set fixed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $array_y0 || [$box yMin] >= $array_y0 + $lines * $pitch_y} continue
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_orients [dict create]
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# Rows of words by their placed y, and in each row by x
set order [lsort -real -index 3 $words]
set slots {}
for {set line 0} {$line < $lines} {incr line} {
    set group [lsort -real -index 2 [lrange $order [expr {$line * $columns}] [expr {($line + 1) * $columns - 1}]]]
    set column 0
    foreach word $group {
        lappend slots [list $word $line $column]
        incr column
    }
}

proc place_in_row {inst x y} {
    global fixed row_orients
    set width [[$inst getMaster] getWidth]
    if {[dict exists $fixed $y]} {
        foreach range [lsort -integer -index 0 [dict get $fixed $y]] {
            lassign $range low high
            if {$x < $high && $x + $width > $low} {
                set x $high
            }
        }
    }
    $inst setOrient [dict get $row_orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return [expr {$x + $width}]
}

set report [list [format "%-44s %5s %6s %9s %9s" gate line column "x um" "y um"]]
foreach slot $slots {
    lassign $slot word line column
    lassign $word gate flops
    set x0 [expr {$array_x0 + $column * $pitch_x}]
    set y0 [expr {$array_y0 + ($lines - 1 - $line) * $pitch_y}]
    set index 0
    for {set row 0} {$row < $block_rows} {incr row} {
        set y [expr {$y0 + $row * $row_height}]
        set x $x0
        if {$row == $flop_rows / 2} {
            place_in_row $gate $x $y
            continue
        }
        for {set place 0} {$place < $per_row && $index < [llength $flops]} {incr place} {
            set x [place_in_row [lindex $flops $index] $x $y]
            incr index
        }
    }
    lappend report [format "%-44s %5d %6d %9.2f %9.2f" [$gate getName] $line $column \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
}
write_report word_array.txt [join $report \n]

global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Later stages may legalize them by a site or two.
foreach word $words {
    foreach inst [concat [list [lindex $word 0]] [lindex $word 1]] {
        $inst setPlacementStatus PLACED
    }
}

estimate_parasitics -placement
repair_design
connect_supplies

# ----------------------------------------------------------------------------
# Record and save
# ----------------------------------------------------------------------------

report_design_area
report_worst_slack -max -digits 3

save_design
