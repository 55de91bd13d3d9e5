# ============================================================================
# synthesis.tcl  Synthesis of the flat block with gatesyn
# ============================================================================

set top     $::env(DESIGN_NAME)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries and sources
# ----------------------------------------------------------------------------

# The slow cell library comes first, because it sets the units; the SRAMs' views come last.
foreach liberty $::env(SYNTH_LIBS) {
    read_liberty $liberty
}
read_lef -tech $::env(KIT_TECH_LEF)
set_dont_use $::env(KIT_DONT_USE)

read_rtl -top $top {*}$::env(RTL_FILES)

# Memories are built from registers up to the settings' size, above the
# tool's own limit of 4096 bits.
set_memory_limit $::env(SYNTH_MEMORY_MAX_BITS)

# Registers keep their source names and are never joined, so that the
# register-level checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module stays a group of its own, with logic optimised across the
# borders, so that each cell name starts with its unit's instance path.
set_keep_hierarchy -all -across

link_design $top

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The root muxes and regional gates are instantiated cells of the clock plan.
set_dont_touch [get_cells $::env(SYNTH_CLOCK_CELLS)]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -stages [file dirname $::env(SYNTH_NETLIST)]/stages

write_netlist -flat -paths $::env(SYNTH_NETLIST)

report_results > $reports/results.txt
report_cell_usage -flat > $reports/cell_usage.txt
report_checks -path_count 20 -format end > $reports/endpoints.txt
report_checks -path_count 1 > $reports/worst_path.txt
write_register_record -flat $reports/registers.tsv
