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
set lines {}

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
        error "no timed path ends at $name"
    }
    set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    lappend lines [format "endpoint %-44s %-5s %-14s slack %8.3f ns" \
        $name [expr {$check eq "max" ? "setup" : "hold"}] $corner $slack]
}

# ----------------------------------------------------------------------------
# Rerouted nets
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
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
