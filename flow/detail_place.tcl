# ============================================================================
# detail_place.tcl  Legal placement and timing at the slow corner
# ============================================================================

source flow/common.tcl
load_design

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Tie cells and spares keep one site free on each side.
pad_cells
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# The FFT outputs fan out over the power lanes' squarers, so a few such
# paths miss after buffering alone. Sizing and buffering take them back
# before the tree. Pins and logic stay as synthesized, which keeps the
# register-level proofs simple; hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
check_macros

connect_supplies
check_constraints

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Slow corner, estimated wires, ideal clocks: setup per path group, with
# OCV and uncertainty from the constraints. Crossings and port bounds form
# the path delay group, reset recovery the asynchronous group.
estimate_parasitics -placement

set groups [concat [lmap clock [all_clocks] {get_name $clock}] {{path delay} asynchronous}]
set lines [list [format "%-12s %10s %10s %10s %10s" group period "WNS ns" "TNS ns" failing]]
foreach group $groups {
    set ends [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} continue
    set slacks [lmap end $ends {get_property $end slack}]
    set failing [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]
    set period -
    if {[llength [get_clocks -quiet $group]]} {
        set period [format %.3f [get_property [get_clocks $group] period]]
    }
    lappend lines [format "%-12s %10s %10.3f %10.3f %10d" $group $period \
        [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ 0.0 {*}$failing] [llength $failing]]
}
lappend lines "" {*}[cell_lines]
write_report timing.txt [join $lines \n]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    > [report_path detail_place_paths.txt]
report_design_area

save_design
