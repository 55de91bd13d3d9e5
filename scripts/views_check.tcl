# ============================================================================
# views_check.tcl  One hand-off view read back in a fresh session
# ============================================================================

set part   $::env(VIEWS_CHECK_PART)
set folder $::env(VIEWS_CHECK_FROM)
set design $::env(DESIGN_NAME)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set mode   [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set label  [join [concat $part $mode $corner] " "]

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL  $::label: $message"
}
proc pass {message} {
    puts "PASS  $::label: $message"
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

# Runs a read of the block's own views and fails on any warning or error
# that the tools log meanwhile. The kit's files are read outside it, so
# their own warnings do not count.
proc reading {script} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $script} message]
    set text [utl::teeStringEnd]
    foreach line [split $text \n] {
        if {[regexp {^\[(WARNING|ERROR|CRITICAL)} $line]} {
            fail $line
        }
    }
    if {$failed} {
        fail "the read stopped: $message"
    }
    return [expr {!$failed}]
}

proc view {name} {
    set path [file join $::folder $name]
    if {![file isfile $path]} {
        fail "$path is missing"
        finish
    }
    return $path
}

proc finish {} {
    if {$::failures} {
        puts "views_check $::label: $::failures checks failed"
        exit 1
    }
    puts "views_check $::label: passed"
    exit 0
}

proc read_kit_lefs {} {
    read_lef $::env(KIT_TECH_LEF)
    read_lef $::env(KIT_CELL_LEF)
    foreach lef $::env(KIT_SRAM_LEFS) {
        read_lef $lef
    }
}

proc corner_library {} {
    set library [lsearch -inline [list $::env(KIT_LIB_SLOW) $::env(KIT_LIB_TYPICAL) $::env(KIT_LIB_FAST)] *__$::corner.lib]
    if {$library eq ""} {
        fail "the kit has no cell library for $::corner"
        finish
    }
    return $library
}

proc read_netlist {library} {
    read_kit_lefs
    read_liberty $library
    foreach view $::env(KIT_SRAM_LIBS) {
        read_liberty $view
    }
    return [reading {
        read_verilog [view $::design.v]
        link_design $::design
    }]
}

# Pins of the block's abstract by name, signal or supply.
proc lef_pins {{supply 0}} {
    set master [[ord::get_db] findMaster $::design]
    if {$master eq "NULL"} {
        return {}
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        if {([$mterm getSigType] in {POWER GROUND}) == $supply} {
            lappend pins [$mterm getName]
        }
    }
    return [lsort $pins]
}

proc listed {names} {
    set shown [lrange $names 0 9]
    return [expr {[llength $names] > 10 ? "$shown and [expr {[llength $names] - 10}] more" : $shown}]
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The spare flops' clock pins are tied low on purpose, so check_setup lists
# them as unclocked. A clock pin whose net a tie cell drives is left out of
# that list; any other unclocked pin still fails.
proc tied_clocks_left_out {report} {
    set kept {}
    set unclocked {}
    set inside 0
    foreach line [split $report \n] {
        if {[regexp {unclocked register/latch pins} $line]} {
            set inside 1
            continue
        }
        if {$inside && [string match " *" $line]} {
            set pin [string trim $line]
            set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]] -filter "direction == output"]
            if {[llength $driver] != 1 || [get_property [get_cells -of_objects $driver] ref_name] ne "sky130_fd_sc_hd__conb_1"} {
                lappend unclocked $line
            }
            continue
        }
        set inside 0
        lappend kept $line
    }
    if {[llength $unclocked]} {
        set kept [concat [list "Warning: There are [llength $unclocked] unclocked register/latch pins."] $unclocked $kept]
    }
    return [join $kept \n]
}

# check_setup counts a data pin as unconstrained when no clocked path reaches
# it, even where a set_max_delay times it. In shift the padded flag's core
# reset synchronizer takes rst_core_n straight from its pin, which only the
# reset ports' max delay times. A pin that a max-delay path reaches is left
# out of that list; any other unconstrained endpoint still fails.
proc max_delay_endpoints_left_out {report} {
    set kept {}
    set open {}
    set inside 0
    foreach line [split $report \n] {
        if {[regexp {unconstrained endpoints?\.} $line]} {
            set inside 1
            continue
        }
        if {$inside && [string match " *" $line]} {
            set pin [get_pins -quiet [string trim $line]]
            set timed 0
            if {[llength $pin]} {
                foreach end [find_timing_paths -to $pin -path_delay max] {
                    if {[string is double -strict [get_property $end slack]]} {
                        set timed 1
                    }
                }
            }
            if {$timed} {
                puts "NOTE  timed by a set_max_delay alone: [string trim $line]"
            } else {
                lappend open $line
            }
            continue
        }
        set inside 0
        lappend kept $line
    }
    if {[llength $open]} {
        set kept [concat [list "Warning: There are [llength $open] unconstrained endpoints."] $open $kept]
    }
    return [join $kept \n]
}

if {$part eq "lef"} {
    read_kit_lefs
    if {[reading {read_lef [view $design.lef]}]} {
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            fail "the LEF has no macro $design"
            finish
        }
        if {[$master getType] ne "BLOCK"} {
            fail "macro $design is of class [$master getType], not BLOCK"
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set width  [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        if {$width <= 0 || $height <= 0} {
            fail "macro $design has no size"
        }
        set bare {}
        foreach mterm [$master getMTerms] {
            set shapes 0
            foreach mpin [$mterm getMPins] {
                incr shapes [llength [$mpin getGeometry]]
            }
            if {!$shapes} {
                lappend bare [$mterm getName]
            }
        }
        if {[llength $bare]} {
            fail "[llength $bare] pins have no shape: [listed $bare]"
        }
        if {[llength [$master getObstructions]] == 0} {
            fail "macro $design has no obstruction"
        }
        pass [format "macro %s, %.2f x %.2f um, %d signal pins, %d pins in all" \
            $design $width $height [llength [lef_pins]] [llength [$master getMTerms]]]
    }
    finish
}

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

if {$part eq "liberty"} {
    read_kit_lefs
    read_lef [view $design.lef]
    set expected [lef_pins]
    set supplies [lef_pins 1]
    if {![llength $expected]} {
        fail "the LEF gives the block no signal pin"
        finish
    }
    if {[reading {read_liberty [view ${design}_$corner.lib]}]} {
        set cells [get_lib_cells -quiet */$design]
        if {[llength $cells] != 1} {
            fail "the view holds [llength $cells] cells named $design, not one"
            finish
        }
        set cell [lindex $cells 0]
        set ports {}
        foreach pin [get_lib_pins -of_objects $cell] {
            if {![$pin is_bus] && ![$pin is_bundle]} {
                lappend ports [get_name $pin]
            }
        }
        set missing [lmap pin $expected {expr {$pin in $ports ? [continue] : $pin}}]
        set extra   [lmap port $ports {expr {$port in $expected || $port in $supplies ? [continue] : $port}}]
        if {[llength $missing]} {
            fail "[llength $missing] LEF pins have no port: [listed $missing]"
        }
        if {[llength $extra]} {
            fail "[llength $extra] ports have no LEF pin: [listed $extra]"
        }
        set library [get_name [$cell liberty_library]]
        if {[string first $corner $library] < 0} {
            fail "the library is named $library, not for $corner"
        }
        pass "library $library, cell $design with all [llength $expected] signal pins of the LEF"
    }
    finish
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if {$part eq "netlist"} {
    if {[read_netlist $::env(KIT_LIB_TYPICAL)]} {
        set unlinked {}
        set count 0
        foreach cell [get_cells *] {
            incr count
            if {[get_property $cell is_hierarchical] || [$cell liberty_cell] eq "NULL"} {
                lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
            }
        }
        if {[llength $unlinked]} {
            fail "[llength $unlinked] instances have no library cell: [listed $unlinked]"
        }
        pass "$count instances linked to the cell and SRAM libraries, [llength [get_ports *]] ports"
    }
    finish
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

if {$part eq "sdc"} {
    set sdc [view ${design}_${mode}_$corner.sdc]

    # Standalone: no file read, no machine path, no variable of the shell
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set number 0
    foreach line [split $text \n] {
        incr number
        if {[string match #* [string trim $line]]} continue
        if {[regexp {(^|[\s;\[])(source|exec|open|package)\s|env\(|(^|\s)/[A-Za-z]|mean_clock_arrival|at_mean_arrival} $line]} {
            fail "line $number is not standalone: [string trim $line]"
        }
    }

    if {![read_netlist [corner_library]]} {
        fail "the netlist does not link, so the constraints were not read"
        finish
    }
    if {[reading {read_sdc $sdc}]} {
        with_output_to_variable report {
            check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
        }
        set report [string trim [max_delay_endpoints_left_out [tied_clocks_left_out $report]]]
        if {$report ne ""} {
            foreach line [lrange [split $report \n] 0 19] {
                fail "check_setup: $line"
            }
        }
        set clocks [lmap clock [all_clocks] {get_name $clock}]
        if {![llength $clocks]} {
            fail "no clock is defined"
        }
        pass "read on the netlist, clocks $clocks, no unmatched name, no unconstrained endpoint"
    }
    finish
}

fail "no such part: $part"
finish
