# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location within each domain
# ============================================================================

source flow/common.tcl
load_design

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

# Gated core regions belong to clk_core, because the regional gates are
# traced back to the core root.
set domains [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set port [clock_port [clock_iterm $inst]]
    if {$port eq ""} {
        error "[$inst getName] has no clock from a port"
    }
    dict lappend domains $port $inst
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------

# Each domain gets the fewest chains that keep every chain within the length
# limit; the chains left over go to the domains with the longest chains.
set limit  $::env(SCAN_MAX_LENGTH)
set total  [llength [get_ports {scan_in[*]}]]
if {$total != $::env(SCAN_CHAINS)} {
    error "the design has $total scan inputs, the settings ask for $::env(SCAN_CHAINS) chains"
}
set counts [dict create]
dict for {port flops} $domains {
    dict set counts $port [expr {int(ceil([llength $flops] / double($limit)))}]
}
set used [tcl::mathop::+ {*}[dict values $counts]]
if {$used > $total} {
    error "$used chains of at most $limit flops are needed, the block has $total"
}
for {} {$used < $total} {incr used} {
    set longest ""
    set length 0
    dict for {port flops} $domains {
        set each [expr {[llength $flops] / double([dict get $counts $port])}]
        if {$each > $length} {
            set longest $port
            set length $each
        }
    }
    dict incr counts $longest
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# A domain is cut along the band into slices of equal size, one a chain. A
# chain runs through its slice in rows of SCAN_ROW_HEIGHT, north to south,
# turning at each end, so that neighbours in the chain are neighbours on the
# die.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set band [expr {round($::env(SCAN_ROW_HEIGHT) * $dbu)}]
set chains {}
dict for {port flops} $domains {
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
    set count [dict get $counts $port]
    set size  [expr {int(ceil([llength $by_x] / double($count)))}]
    for {set index 0} {$index < $count} {incr index} {
        set slice [lrange $by_x [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set rows [dict create]
        foreach item $slice {
            dict lappend rows [expr {[lindex $item 2] / $band}] $item
        }
        set order {}
        set eastward 1
        foreach row [lsort -integer -decreasing [dict keys $rows]] {
            set items [lsort -integer -index 1 [dict get $rows $row]]
            if {!$eastward} {
                set items [lreverse $items]
            }
            lappend order {*}[lmap item $items {lindex $item 0}]
            set eastward [expr {!$eastward}]
        }
        set xs   [lmap item $slice {lindex $item 1}]
        set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $slice])}]
        lappend chains [list $mean $port $order [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------

# Falling-edge flops shift first. A chain never ends on a synchronizer's
# first stage, whose output may be metastable at capture: the last flop that
# is no such stage moves to the end.
proc arrange {order} {
    set falling {}
    set rising {}
    foreach inst $order {
        if {[$inst findITerm CLK_N] ne "NULL"} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set order [concat $falling $rising]
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $::env(SCAN_FIRST_STAGE) [[lindex $order $index] getName]]} {
            set last [lindex $order $index]
            return [concat [lreplace $order $index $index] [list $last]]
        }
    }
    error "a chain holds only synchronizer first stages"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Chains are numbered west to east by the mean x of their slice, and the
# scan pairs by the x of their input pin, which need not follow the pins'
# indices: chain N takes the Nth pair from the west, the one nearest its
# slice in that order. Each scan port gets a buffer of its own at the pin.
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
set gate_master   [$db findMaster $::env(SCAN_OUT_GATE)]

proc new_cell {master name bterm} {
    set cell [odb::dbInst_create $::block $master $name]
    set box [$bterm getBBox]
    $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $cell setPlacementStatus PLACED
    return $cell
}

# The root of the scan_en tree: the net behind the port's own buffer.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend enable_loads $iterm
    }
}
if {[llength $enable_loads] == 1} {
    set output [[[lindex $enable_loads 0] getInst] findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set enable_net [$output getNet]
    }
}

set pins [lsort -real -index 0 [lmap port [get_ports {scan_in[*]}] {
    set bterm [$block findBTerm [get_full_name $port]]
    list [um [lindex [centre $bterm] 0]] $bterm
}]]
if {[llength $pins] != [llength $chains]} {
    error "[llength $chains] chains for [llength $pins] scan pairs"
}

set lines [list [format "%5s  %-13s %-14s %8s %8s %8s %8s  %-9s %6s  %s" \
    chain "scan input" "scan output" "pin x" "slice x0" "mean x" "slice x1" domain flops "last flop"]]
set number 0
foreach chain [lsort -real -index 0 $chains] pin $pins {
    lassign $chain mean port order slice_x0 slice_x1
    set order    [arrange $order]
    set scan_in  [lindex $pin 1]
    set scan_out [$block findBTerm [string map {scan_in scan_out} [$scan_in getName]]]
    if {$scan_out eq "NULL"} {
        error "[$scan_in getName] has no scan output of the same index"
    }
    set in_name  [plain_name [$scan_in getName]]
    set out_name [plain_name [$scan_out getName]]

    set buffer [new_cell $buffer_master port_buffer_$in_name $scan_in]
    [$buffer findITerm A] connect [$scan_in getNet]
    set net [odb::dbNet_create $block ${in_name}_chain]
    [$buffer findITerm X] connect $net

    foreach flop $order {
        [$flop findITerm SCD] disconnect
        [$flop findITerm SCD] connect $net
        set net [[$flop findITerm Q] getNet]
    }

    # The RTL ties the scan outputs low; the tie goes with its last load.
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        set tie [[$tie_net getFirstOutput] getInst]
        odb::dbNet_destroy $tie_net
        if {[llength [lmap iterm [$tie getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
            }]] == 0} {
            odb::dbInst_destroy $tie
        }
    }

    # The last flop reaches its scan output through an AND with scan_en, so
    # that the output stays low outside shift, as the RTL's tie holds it, and
    # a flop without a reset leaves no unknown on the port after reset.
    set gate [new_cell $gate_master ${out_name}_gate $scan_out]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $enable_net
    set net [odb::dbNet_create $block ${out_name}_gated]
    [$gate findITerm X] connect $net

    set buffer [new_cell $buffer_master port_buffer_$out_name $scan_out]
    [$buffer findITerm A] connect $net
    set out_net [odb::dbNet_create $block $out_name]
    [$buffer findITerm X] connect $out_net
    $scan_out connect $out_net

    lappend lines [format "%5d  %-13s %-14s %8.1f %8.1f %8.1f %8.1f  %-9s %6d  %s" \
        $number [$scan_in getName] [$scan_out getName] [lindex $pin 0] \
        [um $slice_x0] [um $mean] [um $slice_x1] $port [llength $order] [[lindex $order end] getName]]
    incr number
}
write_report scan_chains.txt [join $lines \n]

# ----------------------------------------------------------------------------
# Scan enable tree and repair
# ----------------------------------------------------------------------------

# scan_en reaches every scan flop, regional gate and scan output gate;
# repair gives that net and the new chain nets their buffer trees.
connect_supplies
estimate_parasitics -placement
repair_design
connect_supplies
check_constraints

save_design
