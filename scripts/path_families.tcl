# ============================================================================
# path_families.tcl  Core clock setup endpoints grouped into path families
# ============================================================================

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(KIT_SRAM_LEFS) {
    read_lef $lef
}
read_liberty $::env(FAMILY_LIB)
foreach lib $::env(KIT_SRAM_LIBS) {
    read_liberty $lib
}
read_def $::env(FAMILY_DEF)

set block [ord::get_db_block]
set spef  [expr {[info exists ::env(FAMILY_SPEF)] ? $::env(FAMILY_SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
}

set ::clock_tree_built 1
read_sdc $::env(FAMILY_SDC)
set_propagated_clock [all_clocks]

# Unrouted layouts get wire estimates from placement, after the clocks are
# known, so that the clock nets take the clock layer's RC.
if {$spef eq ""} {
    source $::env(KIT_RC)
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

set clock  clk_core
set period [get_property [get_clocks $clock] period]
set limit  $::env(FAMILY_LIMIT)

# A register's unit is its parent path with the bit and lane indices dropped.
# A macro is its own unit, so that each bank keeps its name.
proc unit_of {pin} {
    set inst [$pin instance]
    if {$inst eq "NULL"} {
        return "port [get_full_name $pin]"
    }
    set name [get_full_name $inst]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        return $name
    }
    set parent [join [lrange [split $name .] 0 end-1] .]
    if {$parent eq ""} {
        return "top"
    }
    return [regsub -all {\[[0-9]+\]} $parent {[]}]
}

# The layout keeps no region once the tree is built, so a unit's region comes
# from the floorplan's member patterns. Core regions come first, since the
# FIFOs' core sides match the patterns of the input and output pockets too.
set region_patterns {}
foreach name {iw sg fft pi in out} {
    foreach member $::env(FP_REGION_[string toupper $name]) {
        lappend region_patterns [lindex [split $member :@] 0] $name
    }
}

proc region_of {pin} {
    set inst [$pin instance]
    if {$inst eq "NULL"} {
        return port
    }
    set name [get_full_name $inst]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        return row
    }
    foreach {pattern region} $::region_patterns {
        if {[string match $pattern $name]} {
            return $region
        }
    }
    return top
}

set families [dict create]
set ends [find_timing_paths -path_group $clock -sort_by_slack -slack_max $limit \
              -group_path_count 1000000 -endpoint_path_count 1]
foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]
    set slack     [get_property $end slack]

    # Cell stages between the launching pin and the capturing pin
    set depth 0
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin instance] ne "NULL" && [get_property $pin direction] eq "output"} {
            incr depth
        }
    }
    set depth [expr {max(0, $depth - 1)}]

    # Launch edge from the path's tag, capture edge from the required time
    set path [$end path]
    set launch [expr {[string match "* $clock v *" [$path tag]] ? "fall" : "rise"}]
    set capture_time [expr {([$end data_required_time] - [$end target_clk_delay] + [$end margin]) * 1e9}]
    set capture [expr {abs(fmod($capture_time, $period) - $period / 2) < 0.25 * $period ? "fall" : "rise"}]
    set cycle [expr {$launch eq $capture ? "full" : "half"}]

    set key [list [unit_of $start_pin] [unit_of $end_pin]]
    if {![dict exists $families $key]} {
        dict set families $key [dict create count 0 slack $slack depth 0 \
            from [region_of $start_pin] to [region_of $end_pin] cycle $cycle \
            start [get_full_name $start_pin] end [get_full_name $end_pin]]
    }
    dict update families $key family {
        dict incr family count
        dict set family depth [expr {max([dict get $family depth], $depth)}]
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Families in order of their worst slack, with the deepest endpoint's stages
set order [lsort -real -index 1 [lmap key [dict keys $families] {list $key [dict get $families $key slack]}]]
set channel [open $::env(FAMILY_REPORT) w]
puts $channel [format "%-8s %6s %5s %-5s %-5s %-4s  %s" slack count depth from to cycle "launch unit -> capture unit"]
foreach entry $order {
    set key [lindex $entry 0]
    set family [dict get $families $key]
    puts $channel [format "%8.3f %6d %5d %-5s %-5s %-4s  %s -> %s" [dict get $family slack] \
        [dict get $family count] [dict get $family depth] [dict get $family from] \
        [dict get $family to] [dict get $family cycle] {*}$key]
}
puts $channel [format "%-8s %6d  endpoints of %s under %.3f ns in %d families" total \
    [llength $ends] $clock $limit [dict size $families]]
close $channel
