# ============================================================================
# spare_finish.tcl  Final database of a spare patch, fill kept
# ============================================================================

source flow/corners.tcl
load_stage {slow fast}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The base's fill stays as it is: the spare path frees no site, and placing
# fill again could only move it.
check_placement -verbose
check_macros
check_top_layer
save_stage

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

file mkdir [file join $::env(FLOW_DIR) spef]
foreach role {slow fast} {
    set spef [file join $::env(FLOW_DIR) spef finish_[corner_name $role].spef]
    extract_parasitics -ext_model_file [dict get $::corner_rules $role]
    write_spef $spef
    read_spef -corner [corner_name $role] $spef
}
read_tree_constraints

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set lines [list [timing_table] ""]
lappend lines [format "%-24s %8.1f %%" utilization [utilization]] {*}[cell_lines]
write_report finish.txt [join $lines \n]

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
