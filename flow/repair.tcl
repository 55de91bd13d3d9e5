# ============================================================================
# repair.tcl  Electrical, setup and hold repair behind the tree
# ============================================================================

source flow/corners.tcl
load_stage {slow fast}

# The port budgets follow the tree, so the constraints are read again with
# it in place and parasitics estimated.
estimate_parasitics -placement
read_tree_constraints
guard_port_hold
check_constraints

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port meets a buffer of its own. Placement left many inputs bare;
# each gets one by its pin here. Ports into the clock plan's cells (clocks
# and test_mode) stay as they are.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    set bare 0
    set planned 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
            set planned 1
        } elseif {![string match *buf_* [[$inst getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare || $planned} continue
    set box [$bterm getBBox]
    set name [plain_name [$bterm getName]]
    set buffer [insert_buffer -buffer_cell $::env(REPAIR_PORT_BUFFER) -net [$net getName] \
        -buffer_name port_buffer_$name -net_name port_buffered_$name \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]]

    # The tool numbers the names it is given; buffer and net keep the port's.
    set inst [$block findInst [get_full_name $buffer]]
    if {[$block findInst port_buffer_$name] eq "NULL"} {
        $inst rename port_buffer_$name
    }
    set buffered [[$inst findITerm X] getNet]
    if {[$block findNet port_buffered_$name] eq "NULL"} {
        $buffered rename port_buffered_$name
    }
    incr port_buffers
}
puts "port buffers added: $port_buffers"

# Each port's own buffer stands at its pin, so that the wire from the pin,
# which no cell drives and no diffusion protects, stays short.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[$buffer isDoNotTouch] || ![string match *buf_* [[$buffer getMaster] getName]]} continue
    set box  [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
detailed_placement
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[string match *buf_* [[$buffer getMaster] getName]] && ![$buffer isDoNotTouch]} {
        $buffer setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Pins and logic stay as synthesized, as at placement. Setup is judged at
# the slow corner and hold at the fast one.
pad_cells
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -skip_pin_swap -setup_margin $::env(REPAIR_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
detailed_placement
check_placement -verbose
check_macros
connect_supplies

# ----------------------------------------------------------------------------
# Record and save
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set lines [list [timing_table] "" [format "%-24s %8.1f %%" utilization [utilization]] {*}[cell_lines]]
write_report repair.txt [join $lines \n]
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage
