# ============================================================================
# antenna_check.tcl  Sign-off's antenna check of a routed DEF
# ============================================================================

read_lef $::env(KIT_SIGNOFF_TECH_LEF)
read_lef $::env(KIT_SIGNOFF_CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)

puts "antenna nets: [check_antennas -report_file $::env(ANTENNA_REPORT)]"
