# ============================================================================
# handoff_sdc.tcl  Standalone hand-off constraints of one mode per corner
# ============================================================================

source flow/corners.tcl

set mode       $::env(HANDOFF_MODE)
set source_sdc $::env(HANDOFF_SOURCE)
set roles      {slow typical fast}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

# Every corner in one session, each timed on the parasitics that are handed
# off beside its timing view.
load_stage $roles
foreach role $roles {
    set corner [corner_name $role]
    read_spef -corner $corner [file join $::env(FLOW_DIR) final $::env(DESIGN_NAME)_$corner.spef]
}

read_tree_constraints $source_sdc

# ----------------------------------------------------------------------------
# Budget lines of the source
# ----------------------------------------------------------------------------

# Each port delay of the source counts from the mean clock arrival through
# the sign-off command's procedures, whose file the source reads. Those
# lines are resolved or dropped here. Any other line that reads a file,
# names a machine path or calls those procedures stops the run, so that no
# hand-off file keeps one.
set lines  [split [string trimright [read_file $source_sdc] \n] \n]
set budget_lines [dict create]
set clock_lines  [dict create]
set clock ""
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*set\s+outside\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> clock]} {
        dict set clock_lines $index $clock
    } elseif {[regexp {^(set_(?:input|output)_delay)(\s+)\{\*\}\$outside\s+(.*)$} $line -> command gap rest]} {
        if {$clock eq ""} {
            error "$source_sdc line [expr {$index + 1}]: port delay before any clock arrival"
        }
        if {![regexp {^(.*?)-(max|min)\s+([-0-9.]+)(\s.*)$} $rest -> before side budget after]} {
            error "$source_sdc line [expr {$index + 1}]: no -max or -min budget"
        }
        dict set budget_lines $index [list $clock $command $gap $before $side $budget $after]
    } elseif {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        dict set budget_lines $index drop
    } elseif {[string match #* [string trim $line]]} {
        continue
    } elseif {[regexp {at_mean_arrival|mean_clock_arrival|\$outside|(^|[\s;\[])(source|exec|open)\s|env\(|(^|\s)/[A-Za-z]} $line]} {
        error "$source_sdc line [expr {$index + 1}] cannot be resolved: $line"
    }
}
if {![dict size $clock_lines]} {
    error "$source_sdc has no port budget against a clock arrival"
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Registers behind each budget clock by top unit, macros and clock gates
# aside, as the mean counts them.
proc registers_by_unit {clock} {
    set units [dict create]
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set gate 1
            }
        }
        if {$gate} continue
        set name [get_full_name $cell]
        dict incr units [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
    }
    return $units
}

# The mean comes from the sign-off command's own procedure, which the
# source file loaded, at each corner on that corner's parasitics.
set measured [dict create]
foreach clock [lsort -unique [dict values $clock_lines]] {
    set units [registers_by_unit $clock]
    set count [tcl::mathop::+ 0 {*}[dict values $units]]
    foreach role $roles {
        set corner [corner_name $role]
        set mean [mean_clock_arrival $clock $corner]
        if {$mean <= 0.0} {
            error "$clock has no propagated arrival at $corner"
        }
        dict set measured $clock $corner $mean
        puts [format "%-10s %-14s %6d registers  mean %.3f ns" $clock $corner $count $mean]
    }
    dict set measured $clock units $units
    dict set measured $clock count $count
}

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

proc unit_list {units} {
    set parts {}
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
        lappend parts "$unit~$count"
    }
    if {[llength $parts] > 4} {
        set parts [list {*}[lrange $parts 0 3] "[expr {[llength $parts] - 4}] more units"]
    }
    return [join $parts ", "]
}

# Comment lines of at most 76 columns. A tilde keeps a number and its
# unit on one line.
proc comment_lines {text} {
    set lines {}
    set line "#"
    foreach word [regexp -all -inline {\S+} $text] {
        if {[string length "$line $word"] > 76} {
            lappend lines $line
            set line "#"
        }
        append line " [string map {~ " "} $word]"
    }
    return [lappend lines $line]
}

# An input delay is the budget plus the mean arrival, and an output delay
# the budget less it.
proc resolved {command budget mean} {
    return [expr {$command eq "set_input_delay" ? $budget + $mean : $budget - $mean}]
}

proc derivation {clock corner mean entries} {
    set count [dict get $::measured $clock count]
    set units [unit_list [dict get $::measured $clock units]]
    set text [list ""]
    lappend text {*}[comment_lines "Port delays of $clock count from its mean arrival at $corner,\
        [format %.3f $mean]~ns, midway between early and late over its $count rising-edge registers\
        ($units). An input delay is the outside budget plus that mean, an output delay the budget\
        less it, in ns:"]
    foreach entry $entries {
        lassign $entry command side budget
        set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
        lappend text [format "#   %-16s -%s  %6.3f %s %.3f = %6.3f" $command $side $budget $sign $mean [resolved $command $budget $mean]]
    }
    return $text
}

set base [file tail $source_sdc]
foreach role $roles {
    set corner [corner_name $role]
    set name   $::env(DESIGN_NAME)_${mode}_$corner.sdc
    set output {}

    # Banner and origin
    lappend output "# [string repeat = 76]" \
        "# $name  Hand-off $mode constraints" \
        "# [string repeat = 76]" "" \
        "# Generated by flow/handoff_sdc.tcl from constraints/$base" \
        "# on the routed block at $corner, with the parasitics of" \
        "# $::env(DESIGN_NAME)_$corner.spef. Changes belong in the source file."
    set start [expr {[string match "# ====*" [lindex $lines 0]] && [string match "# ====*" [lindex $lines 2]] ? 3 : 0}]

    set last_clock_line [lindex [lsearch -all -glob $lines create_clock*] end]

    for {set index $start} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[dict exists $clock_lines $index]} {
            set clock [dict get $clock_lines $index]
            set entries {}
            for {set next [expr {$index + 1}]} {$next < [llength $lines] && ![dict exists $clock_lines $next]} {incr next} {
                if {[dict exists $budget_lines $next] && [dict get $budget_lines $next] ne "drop"} {
                    lassign [dict get $budget_lines $next] owner command gap before side budget after
                    lappend entries [list $command $side $budget]
                }
            }
            lappend output {*}[derivation $clock $corner [dict get $measured $clock $corner] $entries]
        } elseif {[dict exists $budget_lines $index]} {
            set entry [dict get $budget_lines $index]
            if {$entry eq "drop"} continue
            lassign $entry clock command gap before side budget after
            set value [resolved $command $budget [dict get $measured $clock $corner]]
            lappend output "$command$gap-clock $clock $before-$side [format %6.3f $value]$after"
        } else {
            lappend output $line
        }

        # The port delays hold each clock's mean insertion, so the clocks
        # must be propagated wherever the file is read.
        if {$index == $last_clock_line} {
            lappend output "" "# The block's clock trees are built and timed as propagated." \
                "set_propagated_clock \[all_clocks\]"
        }
    }

    # Blank runs left by dropped lines
    set text [regsub -all {\n{3,}} [join $output \n] "\n\n"]
    set channel [open [file join $::env(FLOW_DIR) final $name.tmp] w]
    puts $channel $text
    close $channel
    puts "wrote $name"
}
