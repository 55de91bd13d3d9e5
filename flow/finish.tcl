# ============================================================================
# finish.tcl  Fill, final database and timing on extracted wires
# ============================================================================

source flow/corners.tcl
load_stage {slow fast}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(KIT_FILL_CELLS)
connect_supplies
check_placement -verbose
check_macros

# Extraction drops the router's patches, so the database is saved first.
check_top_layer
save_stage

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Each corner's wires come from its own rules, maximum at the slow corner
# and minimum at the fast one.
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
