# ============================================================================
# scan_swap.tcl  Every flip-flop swapped for its scan twin
# ============================================================================

source flow/common.tcl
load_design

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The twin of sky130_fd_sc_hd__dfrtp_2 is sky130_fd_sc_hd__sdfrtp_2, or the
# twin's size 1 where the size has none. The twin has two more pins, so the
# flop is made anew under its own name, with its nets and group. SCE goes to
# scan_en now. SCD reads the flop's own Q until the chains are stitched, so
# that no pin is left untimed in between.
proc scan_twin {master} {
    set name [$master getName]
    if {![regsub {__(df)} $name {__s\1} twin_name]} {
        return NULL
    }
    set twin [$::db findMaster $twin_name]
    if {$twin eq "NULL"} {
        set twin [$::db findMaster [regsub {_[0-9]+$} $twin_name _1]]
    }
    return $twin
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
set missing {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq "NULL"} {
        lappend missing "[$inst getName] ([$master getName])"
        continue
    }

    set name   [$inst getName]
    set group  [$inst getGroup]
    set nets   {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [plain_name $name]_scan_q]
    }
    [$flop findITerm SCD] connect [$output getNet]
    [$flop findITerm SCE] connect $scan_enable
    dict incr swapped "[$master getName] -> [$twin getName]"
}
if {[llength $missing]} {
    error "[llength $missing] registers have no scan twin: [lrange $missing 0 9]"
}

connect_supplies

# ----------------------------------------------------------------------------
# Record and save
# ----------------------------------------------------------------------------

set lines [list [format "%-60s %8s" swap count]]
dict for {swap count} $swapped {
    lappend lines [format "%-60s %8d" $swap $count]
}
lappend lines [format "%-60s %8d" total [tcl::mathop::+ {*}[dict values $swapped]]]
write_report scan_swap.txt [join $lines \n]

save_design
