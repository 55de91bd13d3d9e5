# ============================================================================
# change_report.tcl  Slack of changed endpoints and rerouted nets
# ============================================================================

source flow/corners.tcl

# One corner a session, on that corner's extracted parasitics
set corner $::env(VIEW_CORNER)
set role   [corner_role $corner]
load_stage [list $role]
read_spef $::env(CHANGE_SPEF)
read_tree_constraints $::env(CHANGE_SDC)

set check [expr {$role eq "fast" ? "min" : "max"}]
set block [ord::get_db_block]
set lines {}

# The net, driving pin and cell of a pin whose net is driven by a cell
# without signal inputs (a tie cell), or an empty list: such a pin holds a
# constant and no timed path ends at it.
proc tie_driver {block name} {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return {}
    }
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
            continue
        }
        set master [[$other getInst] getMaster]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                return {}
            }
        }
        return [list [$net getName] "[[$other getInst] getName]/[[$other getMTerm] getName]" [$master getName]]
    }
    return {}
}

# ----------------------------------------------------------------------------
# Changed endpoints
# ----------------------------------------------------------------------------

foreach name $::env(CHANGE_ENDPOINTS) {
    set pin [get_pins -quiet [list $name]]
    if {$pin eq ""} {
        error "no pin $name in [file tail $::env(IN_FILE)]"
    }
    set paths [find_timing_paths -to $pin -path_delay $check]
    if {![llength $paths]} {
        set tie [tie_driver $block $name]
        if {![llength $tie]} {
            error "no timed path ends at $name"
        }
        lassign $tie net driver cell
        lappend lines [format "endpoint %-44s %-5s %-14s tied by %s (%s) on %s, not timed" \
            $name [expr {$check eq "max" ? "setup" : "hold"}] $corner $driver $cell $net]
        continue
    }
    set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    lappend lines [format "endpoint %-44s %-5s %-14s slack %8.3f ns" \
        $name [expr {$check eq "max" ? "setup" : "hold"}] $corner $slack]
}

# ----------------------------------------------------------------------------
# Rerouted nets
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]
foreach name $::env(CHANGE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend lines [format "net      %-44s absent" $name]
        continue
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    lappend lines [format "net      %-44s %9.1f um  %s" $name $length [join [lsort [wire_layers $net]] " "]]
}

set channel [open $::env(CHANGE_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
