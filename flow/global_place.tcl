# ============================================================================
# global_place.tcl  Port buffers, global placement and electrical repair
# ============================================================================

source flow/common.tcl
load_design
check_constraints

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The scan ports drive nothing or carry a constant until the stitch, so they
# get no buffer here; the stitch gives them their own.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
connect_supplies

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design
connect_supplies

# ----------------------------------------------------------------------------
# Record and save
# ----------------------------------------------------------------------------

report_design_area
report_worst_slack -max -digits 3

save_design
