# ============================================================================
# common.tcl  Design loading, checks and queries for every stage
# ============================================================================

# ----------------------------------------------------------------------------
# Load and save
# ----------------------------------------------------------------------------

proc load_design {} {
    read_lef $::env(KIT_TECH_LEF)
    read_lef $::env(KIT_CELL_LEF)
    foreach lef $::env(KIT_SRAM_LEFS) {
        read_lef $lef
    }

    read_liberty $::env(KIT_LIB_SLOW)
    foreach view $::env(SRAM_VIEWS) {
        read_liberty $view
    }

    if {[file extension $::env(IN_FILE)] eq ".v"} {
        read_verilog $::env(IN_FILE)
        link_design $::env(DESIGN_NAME)
    } else {
        read_def $::env(IN_FILE)
    }

    read_constraints $::env(PLACE_SDC)
    source $::env(KIT_RC)
    set_dont_use $::env(KIT_DONT_USE)

    # The root muxes and regional gates are placed cells of the clock plan.
    set_dont_touch [get_cells {u_mux_*.u_cell u_gate_*.u_cell}]
    hold_spares

    if {[file extension $::env(IN_FILE)] eq ".def"} {
        set_layers
    }
    note_names
}

# Spare cells and their tie nets wait for a metal-only change, and no repair
# may size, buffer or remove them. DEF keeps no dont_touch, so every stage
# sets it again.
proc hold_spares {} {
    set cells [get_cells -quiet $::env(SPARE_PREFIX)_*]
    set nets  [get_nets -quiet $::env(SPARE_PREFIX)_*]
    if {[llength $cells]} {
        set_dont_touch $cells
    }
    if {[llength $nets]} {
        set_dont_touch $nets
    }
}

# Tie cells beside some cells break the kit's npc.2 rule, and the inputs of
# two abutting spares on one tie net left their contacts closer than the
# mcon spacing, so both kinds keep a site free on each side. Padding is not
# kept in the database, so every stage that legalizes sets it.
proc pad_cells {} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set spares [get_cells -quiet $::env(SPARE_PREFIX)_*]
    if {[llength $spares]} {
        set_placement_padding -instances $spares -left 1 -right 1
    }
}

# Tracks must exist first, so the floorplan calls this once it made them.
proc set_layers {} {
    set_routing_layers -signal $::env(PLACE_SIGNAL_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)
}

proc save_design {} {
    plain_new_names
    write_def $::env(OUT_DEF)
}

# ----------------------------------------------------------------------------
# Names of added cells and nets
# ----------------------------------------------------------------------------

# A bracket in a name that a stage makes is written to DEF without the
# escape that the synthesized names carry, and extraction then matches
# neither form. Every cell and net that a stage adds therefore has a plain
# name of letters, digits and underscores. Only the clock plan's cells keep
# the dot of their root wrapper (u_mux_core.tap_fft), by which the trunk
# record and the dont_touch patterns find them. Tools derive some names
# from their loads (tie cells), so each save renames what the stage added
# in any other form.
proc plain_name {name} {
    return [string trim [regsub -all {[^A-Za-z0-9_]+} $name _] _]
}

proc note_names {} {
    array unset ::noted_names
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set ::noted_names(inst,[$inst getName]) 1
    }
    foreach net [$block getNets] {
        set ::noted_names(net,[$net getName]) 1
    }
}

proc plain_new_names {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach kind {inst net} objects [list [$block getInsts] [$block getNets]] {
        foreach object $objects {
            set name [$object getName]
            if {[regexp {^[A-Za-z0-9_]+$} $name] || [info exists ::noted_names($kind,$name)]} continue
            if {$kind eq "inst" && [regexp {^u_(mux|gate)_[a-z]+\.[A-Za-z0-9_]+$} $name]} continue
            set base [plain_name $name]
            set plain $base
            for {set index 1} {[$block find[string totitle $kind] $plain] ne "NULL"} {incr index} {
                set plain ${base}_$index
            }
            $object rename $plain
            set ::noted_names($kind,$plain) 1
            incr renamed
        }
    }
    puts "added cells and nets given plain names: $renamed"
}

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------

# The timer only warns about a name that matches nothing and then drops the
# constraint. While the SDC is read, each query pattern must find something;
# the timer's own probes ask with -quiet and pass unchecked.
proc read_constraints {path} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::strict_$query
        proc $query {args} [string map [list QUERY $query] {
            set options {}
            set patterns {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                set word [lindex $args $index]
                if {$word in {-filter -of_objects}} {
                    lappend options $word [lindex $args [incr index]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-of_objects" ni $options && "-quiet" ni $options} {
                foreach pattern $patterns {
                    if {![llength [::strict_QUERY {*}$options $pattern]]} {
                        error "QUERY $pattern matches nothing"
                    }
                }
            }
            return [::strict_QUERY {*}$args]
        }]
    }
    set failed [catch {read_sdc $path} message]
    foreach query $queries {
        rename $query {}
        rename ::strict_$query $query
    }
    if {$failed} {
        error "$path: $message"
    }
}

# Stops the stage on an unconstrained endpoint or an unclocked register.
# The spare flops' clock pins are tied low, so the timer lists them as
# unclocked; those pins alone are passed.
proc check_constraints {} {
    set report [report_path $::env(STAGE)_constraints.txt]
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
    set lines {}
    set unclocked 0
    foreach line [split [string trim [read_file $report]] \n] {
        if {![string match " *" $line]} {
            set unclocked [string match *unclocked* $line]
        } elseif {$unclocked && [string match "  $::env(SPARE_PREFIX)_*" $line]} {
            continue
        }
        lappend lines $line
    }
    set kept {}
    foreach line $lines next [lrange $lines 1 end] {
        if {[string match *unclocked* $line] && ![string match " *" $next]} continue
        lappend kept $line
    }
    set text [join $kept \n]
    if {$text ne ""} {
        puts $text
        error "constraints leave endpoints or registers untimed, see $report"
    }
}

# One 1.8 V domain; the nets carry the SRAMs' supply names. Cells added
# or swapped by a stage are joined to them here.
proc connect_supplies {} {
    add_global_connection -net vccd1 -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
    add_global_connection -net vssd1 -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
    global_connect
    check_supplies
}

# Stops the stage on a supply pin that no supply net reaches.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, first [lrange $open 0 9]"
    }
}

# Stops the stage on a macro outside the core, off the manufacturing grid,
# not fixed, or overlapping another.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                error "macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ----------------------------------------------------------------------------
# Registers and clock domains
# ----------------------------------------------------------------------------

# A register has a clock input and no gated clock output.
proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set clocked 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] eq "GCLK"} {
            return 0
        }
        if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
            set clocked 1
        }
    }
    return $clocked
}

proc clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
            return $iterm
        }
    }
    return NULL
}

# The clock port behind a clock pin: back through buffers, inverters and the
# regional gates, and through each root mux on its functional input (A0).
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach name {A0 CLK A} {
            set input [$inst findITerm $name]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# The routing layers that a net's wire takes, paths and vias alike, read
# with odb's wire decoder; empty for an unrouted net.
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers [dict create]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
            dict set layers [$layer getName] 1
        }
    }
    return [dict keys $layers]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Cells with a signal pin, macros aside: logic and spares, the spares by
# their name.
proc cell_counts {} {
    set logic 0
    set spares 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
        if {"SIGNAL" ni $types && "CLOCK" ni $types} continue
        if {[string match $::env(SPARE_PREFIX)_* [$inst getName]]} {
            incr spares
        } else {
            incr logic
        }
    }
    return [list $logic $spares]
}

proc cell_lines {} {
    lassign [cell_counts] logic spares
    return [list [format "%-24s %8d" "logic cells" $logic] [format "%-24s %8d" "spare cells" $spares]]
}

proc report_path {name} {
    return [file join $::env(FLOW_DIR) reports $name]
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_report {name text} {
    set channel [open [report_path $name] w]
    puts $channel $text
    close $channel
    puts $text
}
