# ============================================================================
# abstract.tcl  Abstract LEF and netlist of the routed block
# ============================================================================

source flow/corners.tcl
load_stage typical

write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# Taps and fill have no logic, so the netlist leaves them out.
write_verilog -remove_cells [list $::env(KIT_TAP_CELL) {*}$::env(KIT_FILL_CELLS)] $::env(VIEW_NETLIST)
