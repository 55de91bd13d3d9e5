# ============================================================================
# write_netlist.tcl  Verilog netlist of a placed design
# ============================================================================

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(KIT_SRAM_LEFS) {
    read_lef $lef
}
read_def $::env(NETLIST_DEF)

set block [ord::get_db_block]

# A test case edits the design here to show that a check catches it.
if {[info exists ::env(NETLIST_CASE)] && $::env(NETLIST_CASE) ne ""} {
    source $::env(NETLIST_CASE)
}

# ----------------------------------------------------------------------------
# Ports left out
# ----------------------------------------------------------------------------

# The comparison with the RTL leaves out the scan outputs, which the RTL ties
# low until the chains are stitched. Their buffers stay, driving nothing.
if {[info exists ::env(NETLIST_DROP_PORTS)]} {
    set dropped 0
    foreach bterm [$block getBTerms] {
        foreach pattern $::env(NETLIST_DROP_PORTS) {
            if {[string match $pattern [$bterm getName]]} {
                $bterm disconnect
                odb::dbBTerm_destroy $bterm
                incr dropped
                break
            }
        }
    }
    if {$dropped == 0} {
        error "no port matches $::env(NETLIST_DROP_PORTS)"
    }
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

# Taps, fill and decaps have no signal pins and no function.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} { set mterm } else continue
        }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST)
