# ============================================================================
# views.tcl  Timing view, parasitics and clock report of one corner
# ============================================================================

source flow/corners.tcl

# One corner a session: with several loaded, a timing view takes the slow
# corner's delays at every corner.
set corner $::env(VIEW_CORNER)
set role   [corner_role $corner]
load_stage [list $role]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file [dict get $::corner_rules $role]
write_spef $::env(VIEW_SPEF)
read_spef $::env(VIEW_SPEF)

# The view's constraints carry no driving cell on the ports, which would
# count into every arc of the model.
read_tree_constraints $::env(VIEW_SDC)

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_LIB)

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# Insertion and skew of the core clock behind each tap, and the share of
# core registers behind a regional gate.
set taps  [core_taps]
set sinks [tap_sinks $taps]
set gated 0
set total 0
dict for {tap pins} $sinks {
    set registers [llength [lmap pin $pins {expr {[get_property [get_cells -of_objects $pin] is_macro] ? [continue] : 1}}]]
    incr total $registers
    if {"u_gate_$tap" in $::env(TRUNK_GATES)} {
        incr gated $registers
    }
}
set lines [list [latency_table [tap_latencies $taps $sinks]] "" [timing_table] ""]
lappend lines [format "%-24s %8.1f %%" "gated core registers" [expr {100.0 * $gated / $total}]]
write_report clock_$corner.txt [join $lines \n]
report_clock_latency
report_clock_skew
